# ECO: repair the routed block on its extracted parasitics, then place and route the changes
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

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
# Where sizing leaves setup misses, the missed registers get their clock later through a delay
# cell on their leaf net, when every path that they launch has room for it and their hold at FF
# stays met. Registers within the margin of a miss go with them: on full-4's database one at
# +0.1 ps was left out and missed by 0.8 ps once routed. In full-4b the six endpoints left after sizing were receive control registers whose
# own paths had 224 ps or more to spare, with their clock 46 ps behind the launch's under the 5%
# OCV. Their gate's whole group could not move, since other registers in it launch paths with
# 15 ps to spare. The delays at SS of each cell come from the balancing step of the tree.
set skew_cells {
  BUFx2_ASAP7_75t_L 22
  HB1xp67_ASAP7_75t_L 38
  HB2xp67_ASAP7_75t_L 50
}
set skew_margin 5.0

proc worst_slack_ps {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# missed registers by leaf net
set misses {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $skew_margin] {
  lappend misses [sta::get_full_name [$end pin]] [sta::sta_to_db_inst [[$end pin] instance]] \
    [sta::time_sta_ui [$end slack]]
}
set leaves [dict create]
foreach {pin inst slack} $misses {
  set clock_pin NULL
  if {$inst ne "NULL"} {
    set clock_pin [$inst findITerm CLK]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    puts [format "eco: useful skew: %s (%.1f ps) is no register input" $pin $slack]
    continue
  }
  dict lappend leaves [[$clock_pin getNet] getName] $inst $slack
}

set skew_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {leaf registers} $leaves {
  set candidates {}
  foreach {inst slack} $registers {
    set name [$inst getName]
    set launch [worst_slack_ps -path_delay max -scenes slow -from [get_pins $name/CLK]]
    set hold [worst_slack_ps -path_delay min -scenes fast -to [get_pins $name/D]]
    lappend candidates [list $inst $slack $launch $hold]
  }

  # The smallest cell that leaves the best worst slack on the leaf, up to the margin. A register whose
  # own paths or hold lack room for a cell stays on the leaf with it. At FF a delay cell gives
  # about half its delay at SS. In full-5 the largest cell with any register that had room won,
  # and the worst register, which had room only for the smallest, was left behind.
  # Hold room counts at the data input alone. The scan input is fed straight from the previous
  # register of its chain, with almost a whole cycle of setup to spare, so the hold repair below
  # pads it. In full-5c that scan input, at 14.6 ps of hold, kept the last missed register
  # (dst_waiting[2], -14.3 ps) off the delay cell.
  set choice ""
  set best -1e6
  dict for {cell delay} $skew_cells {
    set moved {}
    set result 1e6
    foreach candidate $candidates {
      lassign $candidate inst slack launch hold
      if {$launch - $delay >= $skew_margin && $hold - $delay / 2.0 >= $skew_margin} {
        lappend moved $candidate
        set slack [expr {$slack + $delay}]
      }
      set result [expr {min($result, $slack)}]
    }
    set result [expr {min($result, $skew_margin)}]
    if {[llength $moved] && $result > $best + 0.5} {
      set choice $cell
      set choice_moved $moved
      set best $result
    }
  }
  set worst [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
  set summary [format "eco: useful skew on %s: %d registers, worst capture %.1f ps" \
    $leaf [llength $candidates] $worst]
  if {$choice eq ""} {
    puts "$summary; no register has room, left as it is"
    continue
  }

  set pins {}
  set x 0.0
  set y 0.0
  foreach candidate $choice_moved {
    set inst [lindex $candidate 0]
    lappend pins [get_pins [$inst getName]/CLK]
    lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $choice_moved]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $choice_moved]}]
  }
  set name useful_skew_$skew_buffers
  insert_buffer -buffer_cell $choice -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  [[[lindex $choice_moved 0 0] findITerm CLK] getNet] setSigType CLOCK
  set_dont_touch [get_cells $name]
  lappend clock_cells $name
  incr skew_buffers
  puts "$summary; $choice inserted for [llength $choice_moved] of them"
}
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
