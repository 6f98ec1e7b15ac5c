# ECO: repair the routed block on its extracted parasitics, then place and route the changes
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_report.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]

set start_time [clock seconds]
read_db $::env(ROUTE_DB)
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::env(REPORT_DIR)
set build [file dirname $::env(ECO_DB)]
set top $::env(DESIGN_TOP)
set block [ord::get_db_block]
file delete $reports/eco_timing.txt

# parasitics before
# The resizer keeps the SPEF of each net that it leaves alone and estimates every net that it
# changes from its own source. With SPEF alone it has none (EST-0027), and new nets would get
# no wire at all, since the kit has no wire-load model. Placement estimates therefore come
# first, and the SPEF replaces them.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
# The port budgets take their reference register from the clock arrival when the SDC is read.
read_sdc $::env(SDC_FUNC)
report_stage "eco before" $reports/eco_timing.txt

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

# clock network untouched
# In full-4 the first version of this stage swapped six clock buffers on the way to one gate to
# SLVT, and the worst path's capture clock then came 86 ps before its launch clock at SS.
set clock_cells [hold_clock_network]

# setup at SS
# Only sizing and threshold-voltage swaps are used. They leave every connection as it is, so
# the SPEF stays valid, and each pass starts from it again. With all moves, setup read 28 ps
# better than the extraction afterwards: a swapped pin's net keeps its old pins in the SPEF
# (one swap cost 4 ps unseen), and repair_timing estimates other changed nets from global
# routes that, read back from a routed block's guides, miss pins (EST-0026). Buffer removal
# and rebuffering also stop on those routes (GRT-0703, RSZ-0074). The margin covers the 8 ps
# that the detailed router's moves around the changes cost.
set route_layers "[lindex $signal_layers 0]-[lindex $signal_layers 1]"
set_global_routing_layer_adjustment $route_layers 0.25
global_route -start_incremental
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
  }
  timing_summary "eco setup pass $pass" $reports/eco_timing.txt
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] >= 0} {
    break
  }
}

# useful skew
# Where sizing leaves setup misses, the missed registers get a later clock through a delay cell
# on their leaf net (useful_skew.tcl), with hold at FF kept at the margin. Registers within the
# margin of a miss go with them: on full-4's database one at +0.1 ps was left out and missed by
# 0.8 ps once routed. The delays at SS of each cell come from the balancing step of the tree.
set skew_cells {
  BUFx2_ASAP7_75t_L 22
  HB1xp67_ASAP7_75t_L 38
  HB2xp67_ASAP7_75t_L 50
}
set skew_margin 5.0
set skew_inserted [useful_skew useful_skew $skew_cells $skew_margin $skew_margin $skew_margin]
lappend clock_cells {*}$skew_inserted
set skew_buffers [llength $skew_inserted]
timing_summary "eco useful skew, $skew_buffers delay cells" $reports/eco_timing.txt

# The delay cells move slack from the captures to the paths that the moved registers launch, so
# sizing gets one more pass on what is left.
if {$skew_buffers > 0 && [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
  timing_summary "eco setup pass after useful skew" $reports/eco_timing.txt
}

# slew, load and fanout, then hold at FF
# repair_design follows the setup passes, since the SPEF that they read again has none of its
# new nets. It builds its buffer trees on the estimates' own source, so it goes back to
# placement estimates. The hold buffers' nets are estimated from their new global routes.
est::set_parasitics_src placement
# Upsized scan flops load the scan enable nets, which the SDC holds constant, so repair_design
# would leave those nets alone: in full-4 the stage's first version left 24 scan enable pins
# over the slew limit at FF. The holds are lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
# The clock gates' test enable pins hang on those nets too, and a held gate makes repair_design
# stop with RSZ-3006 when it buffers in front of one (full-11). The gates are released for this
# repair alone, which may drive their test enable through a new buffer but must leave the gates
# themselves as they are.
set gate_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend gate_masters $inst [[$inst getMaster] getName] [$inst getLocation]
  }
}
repair_design -slew_margin 10 -cap_margin 10
foreach {inst master location} $gate_masters {
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    error "eco: repair_design changed the clock gate [$inst getName]"
  }
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
timing_summary "eco repaired, new nets estimated" $reports/eco_timing.txt

# The hold on the clock cells is stored in the database, and global_connect skips such cells:
# in full-4b the finish stage left 1,877 of them without supply nets. It ends with the repair.
release_clock_network $clock_cells

# cells the repair added or resized
# A swap between threshold-voltage flavours keeps the outline and pins, so such a cell stays.
set movable [dict create]
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set movable $name 1
    incr added
  } elseif {[dict get $masters $name] ne $master} {
    if {[regsub {_[A-Z]+$} [dict get $masters $name] ""] eq [regsub {_[A-Z]+$} $master ""]} {
      incr swapped
    } else {
      dict set movable $name 1
      incr resized
    }
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

# legalize
# Every unchanged cell is locked while the placer runs, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# nets whose pins changed or moved
# The repair itself leaves the nets around each cell that it changed without wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[dict exists $movable $inst_name]
        || [dict get $locations $inst_name] ne [$inst getLocation]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    incr unrouted
  }
}
set changes [format "eco: %d cells added, %d resized, %d swapped in threshold voltage, %d removed" \
  $added $resized $swapped $removed]
append changes [format "; %d nets without wires, %d of them destroyed here" $unrouted $destroyed]
puts $changes
set handle [open $reports/eco_timing.txt a]
puts $handle $changes
close $handle

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The placed and globally routed database goes out before detailed routing, so that a retry of
# the router starts from it in a session of its own.
write_db $::env(ECO_PLACED_DB)
set handle [open $reports/eco_timing.txt a]
puts $handle [format "eco: repair and placement %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
close $handle
