# Insertion delay and skew of each clock after the tree is built, one corner a session
# CLOCK_DB=5_cts.odb CLOCK_CORNER=slow|typical|fast [CLOCK_SPEF=FILE] openroad -no_init -no_splash -exit scripts/clock_report.tcl
set limit_pct 5.0
set limit_floor_ps 30.0

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
if {![file readable $::env(CLOCK_DB)]} {
  fail "cannot read $::env(CLOCK_DB)"
}

# design and one corner's views
read_db $::env(CLOCK_DB)
set lib_dir $platform/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# parasitics: extracted if given, else estimated from placement like the flow does (clock on M5)
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_sdc $root/constraints/veb_func.sdc
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
  read_sdc $root/constraints/veb_func.sdc
  estimate_parasitics -placement
  set parasitics "estimated"
}

# Arrival of a flop's clock pin: midway between the early and late arrival of its rising edge.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set arrivals {}
set db_insts {}
set unclocked 0
foreach inst [get_cells *] {
  if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  set clocks [get_property $pin clocks]
  set time [arrival $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    incr unclocked
    continue
  }
  dict set arrivals [get_name $clocks] [get_full_name $inst] $time
  dict set db_insts [get_full_name $inst] [sta::sta_to_db_inst $inst]
}
if {$unclocked} {
  fail "$unclocked flops have no single clock or no arrival"
}
if {![dict exists $arrivals clk] || ![dict exists $arrivals hclk]} {
  fail "no flops found on clk and hclk"
}

# Port registers: flops that capture from an input or launch to an output, on paths timed
# against the clock. A path to an output also lists its clock tree, which holds no flop. Inputs held by case analysis, the clocks and the paths under set_max_delay
# (the resets and crossings, whose clock latency is ignored) are left out.
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_name $port}] {^(clk|hclk|rst_n|test_mode|scan_en)$}]
set port_registers {}
foreach {side ports} [list -from $inputs -to [lmap port [get_ports -filter "direction == output"] {get_name $port}]] {
  set ends [find_timing_paths $side [get_ports $ports] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set inst [get_full_name $inst]
      dict for {clock registers} $arrivals {
        if {[dict exists $registers $inst]} {
          dict set port_registers $clock $inst 1
        }
      }
    }
  }
}

# Mean arrival of each gate's group: a flop belongs to the first clock gate found upstream of
# its clock pin through buffers and inverters, or to the ungated tree
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return ungated
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ungated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

dict for {clock registers} $arrivals {
  set groups {}
  dict for {inst time} $registers {
    dict lappend groups [clock_group [dict get $db_insts $inst]] $time
  }
  set means {}
  dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    puts [format "clock_report: group %-5s %-58s %5d flops, mean %7.1f ps" $clock $group [llength $times] $mean]
  }
  puts [format "clock_report: %s has %d groups, means from %.1f to %.1f ps (%.1f ps apart)" $clock \
    [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# table
set misses 0
puts "clock_report: $corner corner, $parasitics parasitics, $::env(CLOCK_DB)"
puts [format "clock_report: %-5s %6s %9s %9s %9s %8s %6s %11s %7s" clock flops "min ps" "mean ps" "max ps" "skew ps" ports "worst ps" "limit"]
dict for {clock registers} $arrivals {
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($limit_pct / 100.0 * $period, $limit_floor_ps)}]
  set worst 0.0
  set worst_name ""
  set ports 0
  if {[dict exists $port_registers $clock]} {
    foreach inst [dict keys [dict get $port_registers $clock]] {
      set offset [expr {[dict get $registers $inst] - $mean}]
      incr ports
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $inst
      }
    }
  }
  puts [format "clock_report: %-5s %6d %9.1f %9.1f %9.1f %8.1f %6d %+11.1f %7.1f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $ports $worst $limit]
  if {$ports == 0} {
    puts "clock_report: no port register found on $clock"
    incr misses
  } elseif {abs($worst) > $limit} {
    puts "clock_report: $worst_name is [format %+.1f $worst] ps from the mean of $clock"
    incr misses
  }
}
if {$misses} {
  fail "$misses clocks with port registers beyond the limit, $corner corner"
}
puts "clock_report: PASS every port register within its limit of the mean arrival, $corner corner"
