# Clock tree: SRAM clocks on the register tree, gated subtrees balanced, repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]

read_db $::env(PLACE_DB)
design_settings
read_sdc $::env(SDC_FUNC)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
file delete $reports/cts_timing.txt

# SRAM clock pins off the tree
# The tree builder would put the memories on the ungated clock on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off here and joined to the
# register tree below. Memories behind their own gate keep it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net ne $root_net} continue
    lappend memory_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree"

# tree
# The tree builder's own latency balancing is off. It pads the gated subtrees towards the
# slowest one with chains of BUFx16f, from estimates made before the tree is finished, and in
# full-3 the group means still spread from 368 to 436 ps at SS. clock_balance.tcl measures the
# finished tree instead. The builder places each clock gate at the centre of its registers.
# Its dummy loads are left out: on release 1.1's tree the 617 of them and the wire they added
# cost 0.24 mW of the 2.47 mW that the clock took at TT under the workload.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay -dont_use_dummy_load

# SRAM clock pins back on
# Each memory on the ungated clock joins the nearest leaf net of the ungated register tree: a
# leaf that feeds only clock gates arrives a gate and a subtree earlier than the registers, which
# took 60 ps of setup at the counters.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set root_leaves [register_leaves $root_net]
foreach {iterm name} $memory_clocks {
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf $root_leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $iterm connect $nearest
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

# Long clock wires to the memories get buffers, to hold the clock slew at their pins. The wire
# from the clk port to the root gets two as well, and the command takes them from every flavour
# (two SLVT buffers, wire15705 and wire15706, in full-7).
repair_clock_nets -max_wire_length 50
detailed_placement
correlated_placement_estimate

# port registers on a late leaf
# The builder clusters a gate's registers by position, and a leaf that spans two clusters gets a
# wire buffer above. In full-11 four registers of the receive decision sat behind such a buffer,
# 40 ps after the rest of their gate's registers, and the port skew went over its limit. A port
# register more than 5 ps after the median of its gate's port registers moves to the nearest
# leaf of the same gate that arrives within 3 ps of that median. This estimate puts less delay
# on such a buffer than extraction does: the four registers read 10 to 30 ps late here and 40 to
# 50 ps after extraction. A buffer left without loads is removed.
source [file join [file dirname [info script]] useful_skew.tcl]
proc subtree_leaves {net} {
  set leaves [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend leaves [$net getName] $iterm
      }
    }
  }
  return $leaves
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
}

estimate_parasitics -placement
set port_regs [port_registers]
set moved_registers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set leaves [subtree_leaves [[$gate findITerm GCLK] getNet]]
  set port_pins {}
  dict for {leaf pins} $leaves {
    foreach iterm $pins {
      if {[dict exists $port_regs [[$iterm getInst] getName]]} {
        lappend port_pins $iterm
      }
    }
  }
  if {[llength $port_pins] < 2 || [dict size $leaves] < 2} continue
  set times [lsort -real [lmap iterm $port_pins {clock_arrival $iterm}]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set leaf_means [dict create]
  dict for {leaf pins} $leaves {
    set sum 0.0
    foreach iterm $pins {
      set sum [expr {$sum + [clock_arrival $iterm]}]
    }
    dict set leaf_means $leaf [expr {$sum / [llength $pins]}]
  }
  foreach iterm $port_pins {
    set arrival [clock_arrival $iterm]
    if {$arrival <= $median + 5.0} continue
    lassign [[$iterm getInst] getLocation] x y
    set own [[$iterm getNet] getName]
    set nearest ""
    set best 1e30
    dict for {leaf mean} $leaf_means {
      if {$leaf eq $own || $mean > $median + 3.0} continue
      set net [$block findNet $leaf]
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    if {$nearest eq ""} continue
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $nearest
    incr moved_registers
    puts [format "cts: %s (%.1f ps, median %.1f ps) moved to %s" [[$iterm getInst] getName] $arrival \
      $median [$nearest getName]]
    set loads [lsearch -all -inline -not [lmap other [$old_net getITerms] {$other isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      set buffer [[$old_net getFirstOutput] getInst]
      puts "cts: [$buffer getName] drives nothing now, removed"
      dict unset leaf_means [$old_net getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
    }
  }
}
puts "cts: $moved_registers late port registers moved to another leaf"

source [file join [file dirname [info script]] clock_balance.tcl]

# constraints with the tree
# The port budgets count from the registers' mean clock arrival, so the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
timing_summary "cts before repair" $reports/cts_timing.txt

# repair: setup at the slow corner, hold at the fast one
# On full-2's final database, 95% of the endpoints read a hold slack at most 9.7 ps worse on the
# extracted wires than on placement estimates (scripts/slack_correlation.tcl), so the margin is
# 10 ps and the ECO stage takes the rest. With 20 ps, a trial of this stage on chains stitched by
# clock group still put hold buffers on 4,880 scan inputs.
set clock_cells [hold_clock_network]
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
timing_summary "cts repaired" $reports/cts_timing.txt

# useful skew, then a second repair
# In full-11 this stage's repair stopped at -91.7 ps on paths into the learn engine's job clock
# registers, captured at SS some 78 ps before their launch clock under the OCV derates. Leaves
# with a register that misses by more than 30 ps get a later clock where their own paths have
# room, before global routing, so that the route stage's repair works on the rest. Hold may
# drop to -20 ps at FF here, since the repair that follows pads it. Taking every leaf within
# 10 ps of a miss put 99 delay cells on the tree in a trial of this stage.
set tree_skew_cells {
  BUFx2_ASAP7_75t_L 22
  HB1xp67_ASAP7_75t_L 38
  HB2xp67_ASAP7_75t_L 50
  HB3xp67_ASAP7_75t_L 68
  HB4xp67_ASAP7_75t_L 81
}
set skew_inserted [useful_skew tree_skew $tree_skew_cells 10.0 -20.0 -30.0]
lappend clock_cells {*}$skew_inserted
timing_summary "cts useful skew, [llength $skew_inserted] delay cells" $reports/cts_timing.txt
if {[llength $skew_inserted]} {
  repair_timing -setup -hold -hold_margin 10 -repair_tns 100
}
release_clock_network $clock_cells
detailed_placement
check_placement -verbose

# reports
# The reference register of the port budgets is picked when the SDC is read, from the clock arrival
# of that moment: the SDC is read once more on the repaired tree, as a fresh session reads it.
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
timing_summary "cts" $reports/cts_timing.txt
tree_summary "cts" $reports/cts_timing.txt
sta::redirect_file_append_begin $reports/cts_timing.txt
report_clock_latency -clocks {clk hclk}
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_cts -out_file $reports/cts.txt

write_db $::env(CTS_DB)
