# Macros and pin sides of a finished database, as reStructuredText for doc/floorplan.rst
# MACRO_DB=6_final.odb MACRO_RUN=full-4b MACRO_RST=doc/floorplan_macros.rst openroad -exit scripts/macro_table.tcl
# Every macro is found by its master being a block, its bank by the gen_bank[N] part of its name;
# every port by the block's terminals and the edge its pin touches.
source [file join [file dirname [info script]] rst_table.tcl]

proc fail {message} {
  puts "macro_table: FAIL $message"
  exit 1
}

foreach name {MACRO_DB MACRO_RUN MACRO_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(MACRO_DB)]} {
  fail "cannot read $::env(MACRO_DB)"
}
read_db $::env(MACRO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Compass place of a box: each axis split into thirds of the die.
proc place_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set third_x [expr {($die_x1 - $die_x0) / 3.0}]
  set third_y [expr {($die_y1 - $die_y0) / 3.0}]
  set ns [expr {$y > $die_y1 - $third_y ? "north" : ($y < $die_y0 + $third_y ? "south" : "")}]
  set ew [expr {$x > $die_x1 - $third_x ? "east" : ($x < $die_x0 + $third_x ? "west" : "")}]
  if {$ns ne "" && $ew ne ""} {
    return "$ns-$ew"
  }
  if {$ns eq "" && $ew eq ""} {
    return "centre"
  }
  return "$ns$ew"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set bank ""
  regexp {gen_bank\[(\d+)\]} $name -> bank
  set box [$inst getBBox]
  # banks in order, the larger macro of a bank first, the others after the banks by name
  set key [list [expr {$bank eq "" ? 1 : 0}] [expr {$bank eq "" ? 0 : $bank}] \
    [expr {-double([$master getWidth]) * [$master getHeight]}] $name]
  lappend macros [list $key [list "``$name``" [$master getName] [expr {$bank eq "" ? "none" : $bank}] \
    [place_of $box] [um [$box xMin]] [um [$box yMin]] \
    "[um [$master getWidth]] x [um [$master getHeight]]" [$inst getOrient]]]
}
if {![llength $macros]} {
  fail "no macro in $::env(MACRO_DB)"
}
proc by_key {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    set order [expr {[string is double -strict $x] && [string is double -strict $y] ?
      ($x < $y ? -1 : ($x > $y ? 1 : 0)) : [string compare $x $y]}]
    if {$order} {
      return $order
    }
  }
  return 0
}
set macro_rows [lmap macro [lsort -command by_key $macros] {lindex $macro 1}]
set banks [lsort -unique [lmap row $macro_rows {lindex $row 2}]]

# Ports by interface: a header or decision link by its prefix (tx_hdr_, rx_dec_, ...), scan by
# scan_, AHB-Lite by its leading h; any other port stands alone. Bus bits count one each.
proc interface_of {name} {
  set base [regsub {\[\d+\]$} $name {}]
  if {[regexp {^((tx|rx)_(hdr|dec))_} $base -> prefix]} {
    return "``${prefix}_*``"
  }
  if {[string match scan_* $base]} {
    return "``scan_*``"
  }
  if {[string match h* $base]} {
    return "AHB-Lite, ``h*``"
  }
  return "``$base``"
}

set edges {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict lappend supplies [list $name [[$box getTechLayer] getName]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] <= $die_x0} {
    set edge west
    set along [list [$box yMin] [$box yMax]]
  } elseif {[$box xMax] >= $die_x1} {
    set edge east
    set along [list [$box yMin] [$box yMax]]
  } elseif {[$box yMax] >= $die_y1} {
    set edge north
    set along [list [$box xMin] [$box xMax]]
  } elseif {[$box yMin] <= $die_y0} {
    set edge south
    set along [list [$box xMin] [$box xMax]]
  } else {
    fail "port $name is on no edge of the die"
  }
  set key [list $edge [interface_of $name]]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  dict lappend edges $key [list $along $direction [[$box getTechLayer] getName]]
}

set pin_rows {}
set order {west 0 east 1 north 2 south 3}
foreach key [lsort -command {apply {{a b} {
  set order {west 0 east 1 north 2 south 3}
  set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  expr {$by_edge ? $by_edge : [string compare [lindex $a 1] [lindex $b 1]]}
}}} [dict keys $edges]] {
  set pins [dict get $edges $key]
  set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0 0}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0 1}]]
  set counts {}
  foreach pin $pins {
    dict incr counts [lindex $pin 1]
  }
  set directions [join [lmap {direction count} $counts {format "%d %s" $count $direction}] ", "]
  set layers [join [lsort -unique [lmap pin $pins {lindex $pin 2}]] ", "]
  lappend pin_rows [list [lindex $key 0] [lindex $key 1] [llength $pins] $directions $layers \
    "[um $low] to [um $high]"]
}
set supply_rows {}
foreach key [lsort [dict keys $supplies]] {
  set shapes [dict get $supplies $key]
  set xs [lsort -integer [lmap shape $shapes {lindex $shape 0}]]
  set width [expr {[lindex $shapes 0 2] - [lindex $shapes 0 0]}]
  set pitch [expr {[llength $xs] > 1 ? ([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1) : 0}]
  lappend supply_rows [list "``[lindex $key 0]``" [lindex $key 1] [llength $shapes] [um $width] [um $pitch] \
    "[um [lindex $xs 0]] to [um [expr {[lindex $xs end] + $width}]]" \
    "[um [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]] to [um [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]]"]
}

# document
set run $::env(MACRO_RUN)
set source [file tail $::env(MACRO_DB)]
set command [expr {[info exists ::env(MACRO_COMMAND)] && $::env(MACRO_COMMAND) ne "" ? $::env(MACRO_COMMAND) :
  "make floorplan-macros RUN=$run"}]
set text ".. Generated by '$command' (scripts/macro_table.tcl) from $::env(MACRO_DB); do not edit.\n\n"
append text [rst_paragraph "Macros of run ``$run`` as placed in its ``$source``, found by their master. The bank is\
  the ``gen_bank\[N\]`` part of the instance name, the location is the lower-left corner in um\
  from the die's, and the place is the third of the die, each way, that holds the macro's centre."]
append text [rst_table {instance master bank place "x (um)" "y (um)" "size (um)" orientation} $macro_rows]
append text \n[rst_paragraph "Ports of run ``$run`` by the edge that their pin touches, from the block's terminals. The\
  span runs along the edge, in um from the die's south-west corner."]
append text [rst_table {edge interface ports directions layer span} $pin_rows]
append text \n[rst_paragraph "Supply pins of run ``$run``: straps across the whole die on the top layer, not on an edge."]
append text [rst_table {net layer straps "width (um)" "pitch (um)" "x span (um)" "y span (um)"} $supply_rows]

set handle [open $::env(MACRO_RST) w]
puts -nonewline $handle $text
close $handle
puts "macro_table: [llength $macro_rows] macros in banks [join [lsearch -all -inline -not $banks none] {, }]; [llength $pin_rows] edge groups of ports, [llength $supply_rows] supply nets; wrote $::env(MACRO_RST)"
