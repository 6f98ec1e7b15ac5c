# Hand-off views of the routed block, one corner loaded a session
# With both corners loaded, the fast model took the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set final $::env(FINAL_BASE)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
file mkdir $views

# The first line of a view names the target that makes it, in the view's own comment syntax.
proc write_first_line {file line} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  puts -nonewline $handle "$line\n$text"
  close $handle
}

read_db $final.odb
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $vt_flavors {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $final.spef
set ::clock_tree_built 1

# a mode's SDC, as sign-off reads it: its port budgets name the reference registers picked on this layout
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set sdc $::env(VIEW_SDC)
  read_sdc $sdc
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  write_first_line $views/${top}_$mode.sdc \
    "# make views: $sdc on the final layout of $top, reference registers picked at the $corner corner"
  puts "views: $mode SDC written to $views"
  exit
}

# The model is written from the functional SDC without its driving cells, which would otherwise be
# counted into every arc from an input.
set handle [open $::env(SDC_FUNC)]
set constraints [read $handle]
close $handle
set undriven [file dirname $views]/views_${corner}_undriven.sdc
set handle [open $undriven w]
puts $handle [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell}] \n]
close $handle
read_sdc $undriven

# The port budgets count from the clock at a reference register near the mean arrival, whose early and
# late arrival the model's arcs hold but do not show: the library's comment gives them, for timing the
# ports against the budgets at a top.
set arrivals {}
foreach clock {clk hclk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  lappend arrivals [format "%s %.1f to %.1f ps" $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set liberty $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
set handle [open $liberty]
set text [read $handle]
close $handle
if {![regsub {comment\s*: "";} $text \
  "comment : \"port budgets of $::env(SDC_FUNC) count from the clock at a reference register, early to late: [join $arrivals {, }]\";" text]} {
  error "views: $liberty has no empty comment to hold the reference arrival"
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
write_first_line $liberty "/* make views: timing model of $top at the $corner corner ($process) alone */"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_first_line $views/$top.lef "# make views: abstract of $top"
}
puts "views: $corner written to $views ([join $arrivals {, }])"
