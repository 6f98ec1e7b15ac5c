# Setup and hold at each corner, printed and appended to a stage's report
proc timing_summary {stage file} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%s: %s %s wns %.1f ps, tns %.1f ps" $stage $corner $check $worst $total]
    }
  }
  set handle [open $file a]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Clock tree figures of a stage: cells, delay cells and hold buffers, and the registers' clock
# arrival at SS
proc tree_summary {stage file} {
  set delay_cells 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_balance_* $name] || [string match useful_skew_* $name]
        || [string match tree_skew_* $name]} {
      incr delay_cells
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      incr hold_buffers
    }
  }
  set sum 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  set scene [sta::find_scene slow]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set line [format "%s: %d clock network cells, %d delay cells, %d hold buffers, clk registers at SS %.1f ps mean, %.1f to %.1f ps" \
    $stage [llength [clock_network_cells]] $delay_cells $hold_buffers [expr {$sum / $count}] $earliest $latest]
  puts $line
  set handle [open $file a]
  puts $handle $line
  close $handle
}
