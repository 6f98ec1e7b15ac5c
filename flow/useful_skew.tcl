# Useful skew on leaf nets of the core clock, used by the tree stage and the ECO stage
#
# Each register that misses setup at SS, or lies within the margin of a miss, may get its clock
# later through a delay cell on its leaf net. A register moves only when every path that it
# launches keeps the margin after the delay and its data input keeps hold_floor at SS and FF. Port registers never move, since the port
# budgets count from their mean clock arrival and the limit on their skew is 42 ps.

proc worst_slack_ps {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# registers that capture from an input or launch to an output, found through the logic between
# them and the ports
proc port_registers {} {
  set block [ord::get_db_block]
  set skip {clk hclk rst_n hresetn test_mode scan_en}
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $skip || [regexp {^scan_(in|out)} $name] || [$bterm getNet] eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[$net isSpecial] || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $output} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {$output || [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && ![$other isClocked]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Returns the names of the delay cells inserted. cells is a dict of delay cell and its delay at SS.
# Only leaves whose worst register misses by more than -threshold are taken.
proc useful_skew {prefix cells margin hold_floor threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [port_registers]

  # missed registers by leaf net
  set leaves [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    set inst [sta::sta_to_db_inst [[$end pin] instance]]
    set slack [sta::time_sta_ui [$end slack]]
    set clock_pin NULL
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      puts [format "%s: %s (%.1f ps) is no register input" $prefix [sta::get_full_name [$end pin]] $slack]
      continue
    }
    if {[dict exists $ports [$inst getName]]} {
      puts [format "%s: %s (%.1f ps) is a port register, left as it is" $prefix [$inst getName] $slack]
      continue
    }
    dict lappend leaves [[$clock_pin getNet] getName] $inst $slack
  }

  # Every moved group of registers hangs on a BUFx4 of its own, with the delay cell, if any,
  # ahead of it. The hold buffers are weak drivers: in a trial of the tree stage a HB4xp67 that
  # drove 15 registers gave their clock pins a slew of 194 ps at SS.
  set driver_cell BUFx4_ASAP7_75t_L
  set driver_delay 20.0
  set options [dict create none 0.0 {*}$cells]

  set inserted {}
  dict for {leaf registers} $leaves {
    if {[tcl::mathfunc::min {*}[lmap {inst slack} $registers {set slack}]] >= $threshold} continue
    set candidates {}
    foreach {inst slack} $registers {
      set name [$inst getName]
      set launch [worst_slack_ps -path_delay max -scenes slow -from [get_pins $name/CLK]]
      set hold_fast [worst_slack_ps -path_delay min -scenes fast -to [get_pins $name/D]]
      set hold_slow [worst_slack_ps -path_delay min -scenes slow -to [get_pins $name/D]]
      lappend candidates [list $inst $slack $launch $hold_fast $hold_slow]
    }

    # The smallest delay that leaves the best worst slack on the leaf, up to the margin. A
    # register whose own paths or hold lack room for it stays on the leaf. In full-5 the largest
    # cell with any register that had room won, and the worst register, which had room only for
    # the smallest, was left behind. At FF a delay cell gives about half its delay at SS. Hold
    # room counts at the data input alone: the scan input is fed straight from the previous
    # register of its chain, with almost a whole cycle of setup to spare, so hold repair pads it.
    set choice ""
    set best -1e6
    dict for {cell delay} $options {
      set delay [expr {$delay + $driver_delay}]
      set moved {}
      set result 1e6
      foreach candidate $candidates {
        lassign $candidate inst slack launch hold_fast hold_slow
        if {$launch - $delay >= $margin && $hold_fast - $delay / 2.0 >= $hold_floor
            && $hold_slow - $delay >= $hold_floor} {
          lappend moved $candidate
          set slack [expr {$slack + $delay}]
        }
        set result [expr {min($result, $slack)}]
      }
      set result [expr {min($result, $margin)}]
      if {[llength $moved] && $result > $best + 0.5} {
        set choice $cell
        set choice_moved $moved
        set best $result
      }
    }
    set worst [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
    set summary [format "%s on %s: %d registers, worst capture %.1f ps" $prefix $leaf \
      [llength $candidates] $worst]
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

    # insert_buffer appends a number to the names it is given: each cell is found from its net.
    set name ${prefix}_[llength $inserted]
    insert_buffer -buffer_cell $driver_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set net [[[lindex $choice_moved 0 0] findITerm CLK] getNet]
    $net setSigType CLOCK
    set driver [[$net getFirstOutput] getInst]
    set new_cells [list [$driver getName]]
    if {$choice ne "none"} {
      insert_buffer -buffer_cell $choice -load_pins [get_pins [$driver getName]/A] -location [list $x $y] \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
      set net [[$driver findITerm A] getNet]
      $net setSigType CLOCK
      lappend new_cells [[[$net getFirstOutput] getInst] getName]
    }
    # held only now: insert_buffer refuses the pins of a held cell (RSZ-3017)
    foreach cell $new_cells {
      set_dont_touch [get_cells $cell]
    }
    lappend inserted {*}$new_cells
    puts "$summary; $choice ahead of a $driver_cell for [llength $choice_moved] of them"
  }
  return $inserted
}
