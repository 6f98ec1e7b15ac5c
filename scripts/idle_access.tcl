# Macro accesses in the idle windows of one bench run: tclsh scripts/idle_access.tcl -work DIR [-rtl DIR] [-run PLUSARGS] [-jobs N]
proc fail {message} {
  puts "idle_access: FAIL $message"
  exit 1
}

set options [dict create -rtl "" -run "+test=aging" -jobs 2]
if {[llength $argv] % 2} {
  fail "options come in pairs"
}
foreach {key value} $argv {
  if {$key ni {-work -rtl -run -jobs}} {
    fail "unknown option $key"
  }
  dict set options $key $value
}
if {![dict exists $options -work]} {
  fail "-work is required"
}
set work [file normalize [dict get $options -work]]
set rtl [dict get $options -rtl]
if {$rtl ne ""} {
  set rtl [file normalize $rtl]
}
set run [dict get $options -run]
set root [file normalize [file join [file dirname [info script]] ..]]
foreach tool {verilator jq timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
cd $root

# sources
proc design {query} {
  if {[catch {exec jq -r $query design.json} output]} {
    fail "cannot read $query from design.json: $output"
  }
  return [split [string trim $output] \n]
}

set design_files {}
foreach file [design {.files[]}] {
  if {$rtl ne ""} {
    set file [file join $rtl [file tail $file]]
  }
  lappend design_files $file
}
set bench_files [design {.bench.files[]}]
set bench_top [design {.bench.top}]
set timescale [design {.bench.timescale}]
set period [design {.clocks[0].period_ns}]
set cells [lsort [glob -nocomplain tb/cells/*.v]]
set macros [lsort [glob -nocomplain model/macros/*.v]]
if {[llength $macros] != 4 || [llength $cells] == 0} {
  fail "expected 4 macro models and the clock gate model in tb/cells"
}
foreach file [list {*}$design_files {*}$bench_files tests/idle_access.sv] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# build
# The checker is bound to the macro models and to veb from its own file, so the bench stays as
# sign-off runs it.
file delete -force $work/obj
file mkdir $work
set build [list verilator --binary --timing --timescale $timescale -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j [dict get $options -jobs] --top-module $bench_top --Mdir $work/obj -o idle_access \
  {*}$cells {*}$macros {*}$design_files {*}$bench_files tests/idle_access.sv]
set status [catch {exec timeout 1800 {*}$build >& $work/build.log} output]
if {$status || ![file executable $work/obj/idle_access]} {
  fail "Verilator could not build the bench with the checker, log $work/build.log"
}

# run
set status [catch {exec timeout 600 $work/obj/idle_access {*}$run +period_ns=$period >& $work/run.log} output]
set handle [open $work/run.log]
set lines [split [read $handle] \n]
close $handle

set bench ""
set ended -1
set windows {}
set first_stray ""
foreach line $lines {
  if {[string match "BENCH FAIL*" $line] || $line eq "BENCH PASS"} {
    set bench $line
  }
  if {![string match "IDLE_*" $line]} {
    continue
  }
  if {[regexp {^IDLE_WINDOW from (\d+) cycles (\d+) age ([01]) interval (\d+) wide (\d+) (\d+) narrow (\d+) (\d+) spoof (\d+) (\d+) counter (\d+) (\d+) visits (\d+) closest (\d+) span (\d+) strays (\d+) changed ([01])$} \
      $line -> from cycles age interval wide_reads wide_writes narrow_reads narrow_writes spoof_reads spoof_writes \
      counter_reads counter_writes visits closest span strays changed]} {
    lappend windows [dict create from $from cycles $cycles age $age interval $interval wide_reads $wide_reads \
      wide_writes $wide_writes narrow_reads $narrow_reads narrow_writes $narrow_writes \
      spoof [expr {$spoof_reads + $spoof_writes}] counter_reads $counter_reads counter_writes $counter_writes \
      visits $visits closest $closest span $span strays $strays changed $changed]
  } elseif {[regexp {^IDLE_STRAY (.*)$} $line -> stray]} {
    if {$first_stray eq ""} {
      set first_stray $stray
    }
  } elseif {[regexp {^IDLE_END windows (\d+) settle (\d+)$} $line -> ended settle]} {
  } else {
    fail "unparsed line in $work/run.log: $line"
  }
}
if {$bench ne "BENCH PASS"} {
  fail "the bench run $run did not pass ([expr {$bench eq "" ? "no verdict, exit status $status" : $bench}]), log $work/run.log"
}
if {$ended < 0} {
  fail "the checker printed no summary, log $work/run.log"
}
if {$ended != [llength $windows]} {
  fail "the checker closed $ended windows but printed [llength $windows], log $work/run.log"
}
if {$ended == 0} {
  fail "no idle window in $run (a window opens after $settle quiet cycles)"
}

# judgement of each window
# With the sweep on, visits start at least SWEEP_INTERVAL cycles apart (0 acts as 1). One more
# write is allowed for a visit that read its row before the window opened.
set totals [dict create windows 0 sweeping 0 cycles 0 wide_reads 0 wide_writes 0 narrow_reads 0 narrow_writes 0 \
  spoof 0 counter_reads 0 counter_writes 0 visits 0 strays 0]
set closest_all 0
set intervals {}
set faults {}
foreach window $windows {
  dict with window {}
  foreach key {cycles wide_reads wide_writes narrow_reads narrow_writes spoof counter_reads counter_writes visits strays} {
    dict incr totals $key [set $key]
  }
  dict incr totals windows
  set step [expr {max($interval, 1)}]
  set allowed [expr {$age ? $cycles / $step + 1 : 0}]
  if {$age} {
    dict incr totals sweeping
    if {$interval ni $intervals} {
      lappend intervals $interval
    }
  }
  if {$closest > 0 && ($closest_all == 0 || $closest < $closest_all)} {
    set closest_all $closest
  }
  if {$spoof > 0} {
    lappend faults "anti-spoof macro accessed in idle"
  }
  if {$counter_reads + $counter_writes > 0} {
    lappend faults "counter macros accessed in idle"
  }
  if {$strays > 0} {
    lappend faults "bank accesses outside sweep visits"
  }
  if {max($wide_reads, $narrow_reads) > $allowed || max($wide_writes, $narrow_writes) > $allowed + ($age ? 1 : 0)} {
    lappend faults "more bank accesses than the sweep makes"
  }
  if {$age && $closest > 0 && $closest < $step} {
    lappend faults "sweep visits closer than SWEEP_INTERVAL"
  }
  if {$changed} {
    lappend faults "CTRL.age or SWEEP_INTERVAL changed inside a window"
  }
}
if {[dict get $totals sweeping] == 0} {
  lappend faults "no idle window with the sweep running"
}

set counts [format "%d idle windows of %d cycles in %s, %d with the sweep running (SWEEP_INTERVAL %s); 256x128 %d reads %d writes, 256x32 %d reads %d writes, anti-spoof %d, counter %d reads %d writes; %d sweep visits, closest %d cycles apart, %d stray bank accesses; settle %d cycles, RTL %s" \
  [dict get $totals windows] [dict get $totals cycles] $run [dict get $totals sweeping] [join $intervals ", "] \
  [dict get $totals wide_reads] [dict get $totals wide_writes] [dict get $totals narrow_reads] \
  [dict get $totals narrow_writes] [dict get $totals spoof] [dict get $totals counter_reads] \
  [dict get $totals counter_writes] [dict get $totals visits] $closest_all [dict get $totals strays] $settle \
  [expr {$rtl eq "" ? "rtl/" : $rtl}]]
if {[llength $faults] > 0} {
  set summary {}
  foreach fault [lsort -unique $faults] {
    lappend summary "$fault ([llength [lsearch -all -exact $faults $fault]] windows)"
  }
  if {$first_stray ne ""} {
    lappend summary "first stray: $first_stray"
  }
  fail "[join $summary {; }]; $counts"
}
puts "idle_access: PASS $counts"
