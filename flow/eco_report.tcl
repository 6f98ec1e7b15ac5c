# Slack, electrical violators and worst paths, appended to the ECO report
proc report_stage {stage file} {
  timing_summary $stage $file

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  array set violators {slew 0 capacitance 0 fanout 0}
  set check ""
  foreach line [split $text \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> check
    if {$check ne "" && [string match *VIOLATED* $line]} {
      incr violators($check)
    }
  }
  set summary [format "%s: %d slew, %d capacitance, %d fanout violators" \
    $stage $violators(slew) $violators(capacitance) $violators(fanout)]
  puts $summary

  set handle [open $file a]
  puts $handle $summary
  puts $handle $text
  close $handle
  sta::redirect_file_append_begin $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -digits 1
  report_design_area
  sta::redirect_file_end
}
