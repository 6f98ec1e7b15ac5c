# Scan links of a stitched database: chain lengths, links between clock groups, link length
# SCAN_DB=build/veb/4_place.odb [SCAN_FIGURES=FILE] openroad -exit scripts/scan_links.tcl
# Each line of SCAN_FIGURES: chain scan_in scan_out clock flops groups links_across length_um
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Back from a clock net through buffers and inverters to a clock gate's output or a port, and on
# through the gate's CLK pin when through_gates is set.
proc clock_source {net through_gates} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} break
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

if {[info exists ::env(SCAN_FIGURES)] && $::env(SCAN_FIGURES) ne ""} {
  set figures [open $::env(SCAN_FIGURES) w]
}
puts "scan_links: chain  domain  flops  links across groups  link length (um)"
set totals {0 0 0}
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set start [$scan_in getNet]
  set net [$port getNet]
  set flops {}
  while {$net ne $start && [llength $flops] < 100000} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_links: chain $chain stops at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }

  # flops run from scan_out back to scan_in
  set across 0
  set length 0
  set previous ""
  set groups {}
  foreach flop $flops {
    set group [clock_source [[$flop findITerm CLK] getNet] 0]
    dict set groups $group 1
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      incr across [expr {$group ne $previous_group}]
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $flop
    set previous_group $group
    set previous_x $x
    set previous_y $y
  }
  set domain [[clock_source [[$previous findITerm CLK] getNet] 1] getName]
  puts [format "scan_links: %5d  %6s  %5d  %19d  %16.1f" $chain $domain [llength $flops] $across \
    [expr {double($length) / $dbu}]]
  set totals [lmap total $totals value [list [llength $flops] $across $length] {expr {$total + $value}}]
  if {[info exists figures]} {
    puts $figures [format "%d %s %s %s %d %d %d %.1f" $chain [$scan_in getName] [$port getName] $domain \
      [llength $flops] [dict size $groups] $across [expr {double($length) / $dbu}]]
  }
}
if {[info exists figures]} {
  close $figures
}
lassign $totals flops across length
puts [format "scan_links: total %d flops, %d links across groups, %.1f um" $flops $across \
  [expr {double($length) / $dbu}]]
