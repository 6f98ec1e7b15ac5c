# ECO electrical round: slew, capacitance and fanout on the routed ECO database's own extraction
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set start_time [clock seconds]
read_db $::env(ECO_DB)
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::env(REPORT_DIR)
set build [file dirname $::env(ECO_DB)]
set top $::env(DESIGN_TOP)
set block [ord::get_db_block]

# The ECO's router rebuilds every net of a resized cell. In full-5's ECO with the rule of d9b29f1,
# a scan enable net of 56 loads, 294 ps at its far pins before, came back at 327 ps after
# rerouting, and 17 scan enable pins broke the 320 ps limit at FF. The repair before routing
# cannot see that, so the routed result is checked here and repaired once more.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(SDC_FUNC)

# Scan enable nets are held constant by the SDC, so the check and the repair lift the hold.
unset_case_analysis [get_ports {scan_en test_mode}]
set violators [electrical_violators]
if {$violators == 0} {
  puts "eco electrical: no slew, capacitance or fanout violators, nothing to do"
  exit
}
puts "eco electrical: $violators violators after routing"

# state before the repair
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# far loads on a buffer of their own
# repair_design, run here on the SPEF, reported both nets repaired and changed nothing, since
# their drivers are the largest buffers already. Each net with a pin over its slew limit instead
# gets one more buffer, placed among its loads that are within 90% of the limit, which it then
# drives alone.
lassign [electrical_check] text
set over {}
set check ""
foreach line [split $text \n] {
  regexp {^max (slew|capacitance|fanout)} $line -> check
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit]} {
    if {$check ne "slew"} {
      error "eco electrical: $check violator $pin, which this round does not repair"
    }
    dict set over [get_full_name [get_nets -of_objects [get_pins $pin]]] $limit
  }
}

set route_layers "[lindex $signal_layers 0]-[lindex $signal_layers 1]"
set_global_routing_layer_adjustment $route_layers 0.25
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
dict for {name limit} $over {
  set loads {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew >= 0.9 * $limit} {
      lappend loads $pin
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu)}]
      set y [expr {$y + $pin_y / double($dbu)}]
    }
  }
  set count [llength $loads]
  set buffer eco_slew_$split_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $buffer -net_name ${buffer}_net
  incr split_buffers
  puts "eco electrical: $count far loads of $name on $buffer"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed or moved lose their wires
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $locations $inst_name] || [dict get $locations $inst_name] ne [$inst getLocation]
        || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco electrical: $added cells added, $destroyed nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_electrical.rpt

# detailed route of the changed nets
if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
detailed_route -output_drc $reports/eco_electrical_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
set handle [open $reports/eco_electrical_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  write_db $build/6_eco_drc_failed.odb
  error "eco electrical: $violations violations left by the detailed router"
}
write_db $::env(ECO_DB)

# parasitics after
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
file delete $top.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(SDC_FUNC)
report_stage "eco electrical after" $reports/eco_timing.txt
set runtime [format "eco electrical: %d cells added, %d nets rerouted, 0 router violations; %.1f minutes" \
  $added $destroyed [expr {([clock seconds] - $start_time) / 60.0}]]
puts $runtime
set handle [open $reports/eco_timing.txt a]
puts $handle $runtime
close $handle
