# ECO routing: detailed route of the repaired block, then extraction and the report after
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set start_time [clock seconds]
read_db $::env(ECO_PLACED_DB)
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::env(REPORT_DIR)
set build [file dirname $::env(ECO_DB)]
set top $::env(DESIGN_TOP)
set block [ord::get_db_block]

# nets of earlier attempts
# On a routed block the router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. Run again in the same session, the router started from the wiring that it had left and
# ended with 737 violations in full-5. Each attempt therefore starts from the placed database in a
# new session, with the wires of every net named so far destroyed.
set retry_file $build/6_eco_retry_nets.txt
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  set retry_nets [read -nonewline $handle]
  close $handle
  foreach name [split $retry_nets \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wires of $name destroyed before routing"
    }
  }
}

# detailed route
if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
utl::teeStringBegin
if {[catch {
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log -verbose 1
} message]} {
  set router_log [utl::teeStringEnd]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
  if {$message ne "DRT-1231" || $pins eq ""} {
    error "eco: detailed route stopped ($message)"
  }
  set handle [open $retry_file a]
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    puts $handle [$net getName]
    puts "eco: DRT-1231 at $pin, net [$net getName] for the next attempt"
  }
  close $handle
  error "eco: detailed route stopped (DRT-1231), to be run again"
}
utl::teeStringEnd
set_thread_count $::env(THREADS)

set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations violations left by the detailed router"

# The database goes out before extraction, which drops the router's patches. One that the
# router left with violations is kept under another name for inspection.
if {$violations == 0} {
  write_db $::env(ECO_DB)
} else {
  write_db $build/6_eco_drc_failed.odb
}

# parasitics after
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
file delete $top.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco.spef
}
read_sdc $::env(SDC_FUNC)
report_stage "eco after" $reports/eco_timing.txt
set runtime [format "eco: %d violations left by the detailed router; routing and extraction %.1f minutes" \
  $violations [expr {([clock seconds] - $start_time) / 60.0}]]
puts $runtime
set handle [open $reports/eco_timing.txt a]
puts $handle $runtime
close $handle

if {$violations > 0} {
  error "eco: $violations violations left by the detailed router"
}
