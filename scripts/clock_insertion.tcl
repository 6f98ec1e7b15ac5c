# Clock insertion delay of a finished database at one corner: arrival at the flops and at the
# macros' clock pins, for each clock. It only reports; scripts/clock_report.tcl judges the tree.
# CLOCK_DB=6_final.odb CLOCK_SPEF=6_final.spef CLOCK_CORNER=slow|typical|fast CLOCK_FIGURES=FILE \
#   openroad -no_init -no_splash -exit scripts/clock_insertion.tcl
# Each line of CLOCK_FIGURES: corner clock kind count min mean max (ps), kind flops or macros.

proc fail {message} {
  puts "clock_insertion: FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_CORNER CLOCK_FIGURES FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach name {CLOCK_DB CLOCK_SPEF} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]

# the design, one corner's views and the extracted parasitics, as scripts/clock_report.tcl loads them
read_db $::env(CLOCK_DB)
set lib_dir $platform/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macro_masters] {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $root/constraints/veb_func.sdc
read_spef $::env(CLOCK_SPEF)

# arrival of a clock pin: midway between the early and late arrival of its rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# flops by their CLK pin, macros by every input that a clock reaches (clk, rclk, wclk)
set arrivals {}
set missing {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind flops
    set pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  } elseif {$master in $macro_masters} {
    set kind macros
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      lappend missing [get_full_name $inst]
    }
  } else {
    continue
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict lappend arrivals [list [get_name $clocks] $kind] $time
  }
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins with no single clock or no arrival, first [lindex $missing 0]"
}

set handle [open $::env(CLOCK_FIGURES) w]
puts "clock_insertion: $corner corner, extracted parasitics, $::env(CLOCK_DB)"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set times [dict get $arrivals $key]
  set line [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
  puts $handle $line
  puts "clock_insertion: $line"
}
close $handle
