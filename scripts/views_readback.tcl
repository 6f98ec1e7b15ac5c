# Read-back of the hand-off abstracts in a fresh session: the kit's technology and cells, the veb LEF
# and one Liberty model. An empty top holds veb as its only instance, every signal pin on a top port of
# its own name, and the ports are timed against the port budgets of the functional SDC. Prints the
# worst slack of each interface group; fails if the model cannot be read, if its pins and the LEF's
# differ, or if a port is unconstrained.
#   VIEWS_LEF=veb.lef VIEWS_LIB=veb_CORNER.lib VIEWS_SDC=the functional SDC
#   VIEWS_ALLOW=the sign-off configuration, whose [[allow]] lists the ports without function
#   VIEWS_WORK=folder for the top netlist and its SDC, PLATFORM_DIR=the kit
#   openroad -no_init -no_splash -exit scripts/views_readback.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "views_readback: FAIL $message"
  exit 1
}

set lef $::env(VIEWS_LEF)
set liberty $::env(VIEWS_LIB)
set work $::env(VIEWS_WORK)
set platform $::env(PLATFORM_DIR)
file mkdir $work

# interface groups of the functional SDC, by port name: the first that matches takes the port
set interface_groups {
  "transmit header" {tx_hdr_*}
  "receive header"  {rx_hdr_*}
  "decisions"       {tx_dec_* rx_dec_*}
  "scan"            {scan_in* scan_out*}
  "AHB-Lite"        {h*}
  "core reset"      {rst_n}
}

proc interface_group {name} {
  foreach {group patterns} $::interface_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

# the kit's technology and cells, the abstract and one model
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef
if {[catch {read_liberty $liberty} message]} {
  fail "$liberty cannot be read: $message"
}
set master [[ord::get_db] findMaster veb]
if {$master eq "NULL"} { fail "$lef has no macro veb" }
set lib_cell [get_lib_cells -quiet */veb]
if {[llength $lib_cell] != 1} { fail "$liberty has no cell veb" }

# the model's pins against the LEF's signal pins; the supply pins are the LEF's alone
set problems {}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  set name [get_property $port name]
  # a bus stands for its bits, which are listed too
  if {$name ni $supplies && ![llength [get_lib_pins -quiet [get_full_name $lib_cell]/$name\[*\]]]} {
    lappend lib_pins $name
  }
}
foreach name [dict keys $lef_pins] {
  if {$name ni $lib_pins} { lappend problems "$name is a pin of the LEF and not of the model" }
}
foreach name $lib_pins {
  if {![dict exists $lef_pins $name]} { lappend problems "$name is a pin of the model and not of the LEF" }
}

# the top: a port for each pin, buses kept whole
set widths {}
dict for {name direction} $lef_pins {
  set base [regsub {\[\d+\]$} $name {}]
  dict set directions $base $direction
  if {$base ne $name} {
    dict lappend widths $base [regsub {^.*\[(\d+)\]$} $name {\1}]
  } else {
    dict set widths $base {}
  }
}
set declarations {}
set connections {}
dict for {name bits} $widths {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set handle [open $work/veb_top.v w]
puts $handle "// top for the read-back of the veb views, written by scripts/[file tail [info script]]"
puts $handle "module veb_top ([join [dict keys $widths] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  veb u_veb (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $work/veb_top.v
link_design veb_top

# The port budgets count from the clock at a reference register of the block, which the chip's
# registers at the other end of a link see at the same time: its early arrival for hold, its late one
# for setup, as the model's comment gives them. Here the ports keep the clock's edge and the block's
# pin gets it that much earlier, as a negative source latency that the port delays leave out; the
# clocks propagate from the pin through the model's arcs, which hold the block's own tree.
set handle [open $liberty]
set head [read $handle 4000]
close $handle
if {![regexp {comment\s*:\s*"[^"]*reference register, early to late: ([^"]*)"} $head -> arrivals]} {
  fail "$liberty gives no reference arrival in its comment"
}
proc at_mean_arrival {clock} {
  return [list -clock $clock -source_latency_included]
}

# The functional SDC without what needs the kit's Liberty or the block's netlist: the port drivers,
# which the model was written without, the derates of the SRAM cells inside the block, and the
# sign-off procedures that find the mean clock arrival among the registers. The model was written
# without derates; the SDC's global derate applies here to its delay arcs, not to its checks.
set handle [open $::env(VIEWS_SDC)]
set constraints [split [read $handle] \n]
close $handle
set handle [open $work/veb_top_func.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell|get_lib_cells|^\s*source }] \n]
close $handle
set ::clock_tree_built 1
read_sdc $work/veb_top_func.sdc
proc reference_arrival {side} {
  foreach {clock early to late unit} [string map {, {}} $::arrivals] {
    set_clock_latency -source [expr {$side eq "max" ? -$late : -$early}] [get_clocks $clock]
  }
}

# Ports that carry no timing: the clocks, the inputs that case analysis holds, and the ports that the
# specification leaves without function, which the sign-off configuration lists under [[allow]].
set free [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    allow = tomllib.load(handle).get("allow", [])
print(" ".join(name for entry in allow if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]))
} $::env(VIEWS_ALLOW)]

# the worst slack of some path ends, and whether a set_max_delay bounds that path
proc worst_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [$end is_path_delay]] }
  }
  return $worst
}

# Ports first, at the late reference arrival: a port without a setup path is unconstrained.
reference_arrival max
set counts {clocks 0 held 0 free 0 timed 0}
set unconstrained {}
set timed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} { dict incr counts clocks; continue }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict incr counts held; continue }
  set direction [dict get {input in output out} [get_property $port direction]]
  set side [dict get {in -from out -to} $direction]
  set setup [worst_slack [find_timing_paths $side $port -path_delay max -group_path_count 1]]
  if {$setup eq ""} {
    if {$name in $free || [regsub {\[\d+\]$} $name {}] in $free} {
      dict incr counts free
    } else {
      lappend unconstrained $name
    }
    continue
  }
  dict incr counts timed
  set group [interface_group $name]
  if {$group eq ""} {
    lappend problems "$name belongs to no interface group"
    continue
  }
  dict set timed $name [list $port $group $direction $side $setup]
}

# the worst slack of each group and side, hold at the early reference arrival
proc keep_worst {key worst name} {
  if {$worst ne "" && (![dict exists $::figures $key] || [lindex $worst 0] < [lindex [dict get $::figures $key] 0])} {
    dict set ::figures $key [list {*}$worst $name]
  }
}
reference_arrival min
set figures {}
dict for {name found} $timed {
  lassign $found port group direction side setup
  set hold [worst_slack [find_timing_paths $side $port -path_delay min -group_path_count 1]]
  keep_worst [list $group $direction setup] $setup $name
  keep_worst [list $group $direction hold] $hold $name
}

puts "views_readback: $liberty with $lef, budgets of $::env(VIEWS_SDC) from the reference arrival, early to late: $arrivals"
puts "views_readback: [dict get $counts timed] ports timed, [dict get $counts clocks] clocks,\
  [dict get $counts held] held by case analysis, [dict get $counts free] without function"
set row_format "views_readback: %-16s %-4s %10s  %-18s %10s  %s"
puts [format $row_format group side "setup ps" "worst port" "hold ps" "worst port"]
set bounded 0
foreach {group patterns} $interface_groups {
  foreach direction {in out} {
    if {![dict exists $figures [list $group $direction setup]]} continue
    set row [list $group $direction]
    foreach check {setup hold} {
      if {[dict exists $figures [list $group $direction $check]]} {
        lassign [dict get $figures [list $group $direction $check]] slack path_delay name
        lappend row [format %.1f $slack] [expr {$path_delay ? "$name *" : $name}]
        incr bounded $path_delay
      } else {
        lappend row - -
      }
    }
    puts [format $row_format {*}$row]
  }
}
if {$bounded} {
  puts "views_readback: * bounded by set_max_delay -ignore_clock_latency, which a timing model cannot carry: the\
    model's arc takes off the register's clock latency and the top drops the reference register's, so the\
    figure reads about two clock arrivals high"
}

foreach name $unconstrained {
  lappend problems "$name is unconstrained"
}
foreach problem $problems {
  puts "views_readback: $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems with $liberty, [llength $unconstrained] of them unconstrained ports"
}
puts "views_readback: PASS the model reads back, its pins are the LEF's and every port is constrained"
