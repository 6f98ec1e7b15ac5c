# Gated subtree balancing: delay the early gates of the core clock until every group's mean
# arrival at SS is within the tolerance of the latest group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# clock sinks below a net, through buffers, inverters and nested gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master]} {
        if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
          lappend sinks $iterm
        }
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Each group has a handle: a gate's clock pin, or the sinks that a root-tree net drives directly.
# Walking the ungated tree from the port finds the gates and the ungated sinks.
proc root_groups {root_net} {
  set groups {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set direct {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
          lappend groups [list $iterm] $sinks
        }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
        lappend direct $iterm
      }
    }
    if {[llength $direct]} {
      lappend groups $direct $direct
    }
  }
  return $groups
}

# Delay cells and their delay at SS when one drives a clock gate, measured on the full-3
# placement. The hold buffers give the most delay for their power.
set delay_cells {
  BUFx2_ASAP7_75t_L 22
  HB1xp67_ASAP7_75t_L 38
  HB2xp67_ASAP7_75t_L 50
  HB3xp67_ASAP7_75t_L 68
  HB4xp67_ASAP7_75t_L 81
}
set balance_tolerance 8.0
set delay_buffers 0

proc delay_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Each round adds to every early group the largest cell that does not pass the target, and
# steps the last cell of a group that passed it down by one size. Returns the nets that the
# inserted cells drive, a list for each group.
proc balance {groups target {inserted {}}} {
  global delay_cells balance_tolerance delay_buffers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
  if {![llength $inserted]} {
    set inserted [lrepeat [expr {[llength $groups] / 2}] {}]
  }
  for {set round 1} {$round <= 5} {incr round} {
    set changes 0
    set index 0
    set steps {}
    foreach {handle sinks} $groups mean $means {
      set lack [expr {$target - $mean}]
      set cells [lindex $inserted $index]
      if {$lack > $balance_tolerance} {
        set choice BUFx2_ASAP7_75t_L
        dict for {cell delay} $delay_cells {
          if {$delay <= $lack + $balance_tolerance / 2} {
            set choice $cell
          }
        }
        lassign [[lindex $handle 0] getAvgXY] found x y
        set pins [lmap iterm $handle {get_pins [pin_name $iterm]}]
        set name clock_balance_$delay_buffers
        insert_buffer -buffer_cell $choice -load_pins $pins \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        [[lindex $handle 0] getNet] setSigType CLOCK
        lappend cells [[lindex $handle 0] getNet]
        incr delay_buffers
        incr changes
      } elseif {$lack < -$balance_tolerance && [llength $cells]} {
        set net [lindex $cells end]
        set driver [[$net getFirstOutput] getInst]
        set names [dict keys $delay_cells]
        set position [lsearch $names [[$driver getMaster] getName]]
        if {$position > 0} {
          lappend steps $driver [lindex $names [expr {$position - 1}]]
          incr changes
        }
      }
      lset inserted $index $cells
      incr index
    }

    # The size steps come after the round's insertions: a cell replaced first leaves parasitics
    # marked invalid, and the next insert_buffer then stops with EST-0104.
    foreach {driver size} $steps {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $size] 0]
    }
    puts "clock balance: round $round changes $changes cells"
    if {$changes == 0} break
    detailed_placement
    estimate_parasitics -placement
    set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
  }
  return $inserted
}

# clock buffers of a subtree, with their depth below its root net
proc subtree_buffers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [list $depth $inst]
    lappend found {*}[subtree_buffers [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
  }
  return $found
}

estimate_parasitics -placement
set groups [root_groups $root_net]
set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
set target [tcl::mathfunc::max {*}$means]
puts [format "clock balance: %d groups, target %.1f ps, means from %.1f ps before" \
  [expr {[llength $groups] / 2}] $target [tcl::mathfunc::min {*}$means]]

# early subtrees sized down
# The builder gives most subtree buffers the root's BUFx16f, down to leaves with two registers:
# in release 1.1 the 601 of them behind gates took 0.83 mW of the clock's 2.49 mW under the
# workload. A gated group that arrives early needs delay anyway, so its buffers, from the leaves
# up, take the smallest size that keeps their output slew at SS within the bound. The latest
# groups keep their sizes and with them the target.
set subtree_slew_ps 45.0
set subtree_lack_ps 30.0
set subtree_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized 0
set sized_groups 0
foreach {handle sinks} $groups mean $means {
  if {$target - $mean < $subtree_lack_ps || [llength $handle] != 1} continue
  set gate [[lindex $handle 0] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  incr sized_groups
  foreach entry [lsort -integer -decreasing -index 0 [subtree_buffers [[$gate findITerm GCLK] getNet] 0]] {
    set inst [lindex $entry 1]
    set original [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    set output [get_pins [$inst getName]/Y]
    foreach size $subtree_sizes {
      if {$size eq $original} break
      replace_cell $cell [lindex [get_lib_cells $size] 0]
      if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) <= $subtree_slew_ps} {
        incr resized
        break
      }
      replace_cell $cell [lindex [get_lib_cells $original] 0]
    }
  }
}
detailed_placement
estimate_parasitics -placement
set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
set target [tcl::mathfunc::max {*}$means]
puts [format "clock balance: %d buffers sized down in %d early groups, target %.1f ps, means from %.1f ps" \
  $resized $sized_groups $target [tcl::mathfunc::min {*}$means]]

# drivers for groups of direct sinks
# The delay cells of a group that a root-tree net drives directly would drive all its sinks: in
# full-11 a HB2xp67 drove six registers of the register handshake, whose clock slew at TT was
# 137 ps against a limit of 60. Such a group gets a buffer of its own first, and its delay cells
# go ahead of that buffer.
set drivers 0
set index 0
foreach {handle sinks} $groups mean $means {
  if {[llength $handle] > 1 && $target - $mean > $balance_tolerance} {
    set x 0.0
    set y 0.0
    foreach iterm $handle {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $handle]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $handle]}]
    }
    set name clock_balance_driver_$drivers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $handle {get_pins [pin_name $iterm]}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set net [[lindex $handle 0] getNet]
    $net setSigType CLOCK
    lset groups [expr {2 * $index}] [list [[[$net getFirstOutput] getInst] findITerm A]]
    incr drivers
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
puts "clock balance: $drivers groups of direct sinks given a driver"

# first pass: delay cells ahead of the gates
set inserted [balance $groups $target]
estimate_parasitics -placement
set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
puts [format "clock balance: %d delay cells, means %.1f to %.1f ps after" [delay_cell_count] \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# second pass: delay cells behind the gates
# A delay cell ahead of a gate toggles with the ungated clock. Behind the gate it toggles only
# while the gate is open, about a tenth of the cycles in the workload. The gate's clock then
# arrives earlier by the chain's delay, which its enable path must afford: a gate whose enable
# keeps the margin at SS gets the chain behind it, between its output and the root buffers of
# its subtree, and the group is balanced again there. A gate that drives registers or a memory
# directly keeps its chain ahead: a delay cell behind it would drive the whole group.
# The port budgets follow the balanced tree, so the SDC is read again before the enables are timed.
set enable_margin 50.0
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set behind {}
set behind_cells {}
foreach {handle sinks} $groups cells $inserted {
  if {![llength $cells] || [llength $handle] != 1} continue
  set clock_pin [lindex $handle 0]
  set gate [$clock_pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gate_name [$gate getName]
  set first [[[lindex $cells 0] getFirstOutput] getInst]
  set chain_delay [expr {[get_property [get_pins $gate_name/CLK] arrival_max_rise] - \
    [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
  if {$enable_slack - $chain_delay < $enable_margin} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set subtree {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend subtree $iterm
    }
  }
  if {[lsearch -not -regexp [lmap iterm $subtree {[[$iterm getInst] getMaster] getName}] {^BUF}] >= 0} continue

  set input_pin [$first findITerm A]
  set input_net [$input_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $input_net
  $input_pin disconnect
  $input_pin connect $gated_net
  foreach iterm $subtree {
    $iterm disconnect
    $iterm connect [lindex $cells end]
  }
  lappend behind $subtree $sinks
  lappend behind_cells $cells
}
puts "clock balance: delay chains of [llength $behind_cells] gates moved behind them"
balance $behind $target $behind_cells
estimate_parasitics -placement
set means [lmap {handle sinks} $groups {mean_arrival $sinks}]
puts [format "clock balance: %d delay cells, means %.1f to %.1f ps after" [delay_cell_count] \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
