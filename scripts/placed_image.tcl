# Picture of a placed or routed block, cells coloured by unit and the macros labelled: a bank's
# macros with the bank number, the others with their instance's name (SPOOF, COUNTER 0, ...).
# PLACE_DB=... IMAGE=runs/placed.png [IMAGE_WIDTH=800] [IMAGE_CAPTION=TEXT] openroad -exit scripts/placed_image.tcl
# The PNG is written by this script itself; fill and tap cells are left out.
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
set scale [expr {double($width) / [$die dx]}]
set caption [expr {[info exists ::env(IMAGE_CAPTION)] ? [string toupper $::env(IMAGE_CAPTION)] : ""}]
# a caption takes a strip below the die
set caption_height [expr {$caption eq "" ? 0 : 24}]
set height [expr {$width + $caption_height}]

# unit colours, first match wins
set units {
  *u_tx_ingress*  {40 90 200}
  *u_rx_ingress*  {30 150 60}
  *u_xbar_req*    {230 140 20}
  *u_xbar_rsp*    {200 30 30}
  *gen_bank*      {200 170 0}
  *u_cmp*         {140 60 180}
  *u_learn*       {120 80 40}
  *decide*        {0 160 170}
  *u_counters*    {110 120 20}
  *u_regs*        {210 60 150}
  *u_ahb*         {210 60 150}
  *               {150 150 150}
}

set background [binary format c3 {255 255 255}]
set row [string repeat $background $width]
for {set y 0} {$y < $height} {incr y} {
  lappend pixels $row
}

# pixels from left to right and bottom to top, inclusive, y counted up from the die's bottom edge
# (the caption strip lies below it, at negative y)
proc fill_pixels {left bottom right top colour} {
  global pixels width height caption_height
  set left [expr {max(0, $left)}]
  set right [expr {min($width - 1, $right)}]
  set bottom [expr {max(-$caption_height, $bottom)}]
  set top [expr {min($width - 1, $top)}]
  if {$right < $left || $top < $bottom} return
  set span [string repeat [binary format c3 $colour] [expr {$right - $left + 1}]]
  for {set y $bottom} {$y <= $top} {incr y} {
    set line [expr {$width - 1 - $y}]
    lset pixels $line [string replace [lindex $pixels $line] [expr {3 * $left}] [expr {3 * $right + 2}] $span]
  }
}

# a box in database units
proc fill {x0 y0 x1 y1 colour} {
  global scale die
  set left [expr {int(($x0 - [$die xMin]) * $scale)}]
  set right [expr {max($left, int(($x1 - [$die xMin]) * $scale) - 1)}]
  set bottom [expr {int(($y0 - [$die yMin]) * $scale)}]
  set top [expr {max($bottom, int(($y1 - [$die yMin]) * $scale) - 1)}]
  fill_pixels $left $bottom $right $top $colour
}

# 5x7 glyphs, a row of five bits each, top row first
set glyphs {
  0 {14 17 19 21 25 17 14} 1 {4 12 4 4 4 4 14} 2 {14 17 1 2 4 8 31} 3 {31 2 4 2 1 17 14}
  4 {2 6 10 18 31 2 2} 5 {31 16 30 1 1 17 14} 6 {6 8 16 30 17 17 14} 7 {31 1 2 4 8 8 8}
  8 {14 17 17 14 17 17 14} 9 {14 17 17 15 1 2 12} A {14 17 17 31 17 17 17} B {30 17 17 30 17 17 30}
  C {14 17 16 16 16 17 14} D {28 18 17 17 17 18 28} E {31 16 16 30 16 16 31}
  F {31 16 16 30 16 16 16} G {14 17 16 23 17 17 15} H {17 17 17 31 17 17 17} I {14 4 4 4 4 4 14}
  J {7 2 2 2 2 18 12} K {17 18 20 24 20 18 17} L {16 16 16 16 16 16 31} M {17 27 21 21 17 17 17}
  N {17 17 25 21 19 17 17} O {14 17 17 17 17 17 14} P {30 17 17 30 16 16 16}
  Q {14 17 17 17 21 18 13} R {30 17 17 30 20 18 17} S {15 16 16 14 1 1 30} T {31 4 4 4 4 4 4}
  U {17 17 17 17 17 17 14} V {17 17 17 17 17 10 4} W {17 17 17 21 21 21 10} X {17 17 10 4 10 17 17}
  Y {17 17 17 10 4 4 4} Z {31 1 2 4 8 16 31} - {0 0 0 31 0 0 0} . {0 0 0 0 0 12 12}
  , {0 0 0 0 12 4 8} ( {2 4 8 8 8 4 2} ) {8 4 2 2 2 4 8} / {0 1 2 4 8 16 0} _ {0 0 0 0 0 0 31}
  : {0 12 12 0 12 12 0} \[ {14 8 8 8 8 8 14} \] {14 2 2 2 2 2 14} { } {0 0 0 0 0 0 0}
}

# Text with its lower-left corner at pixel x y, each glyph pixel a square of size pixels, one
# glyph column of space between characters; rotated, it reads from bottom to top.
proc draw_text {text x y size colour rotated} {
  global glyphs
  foreach char [split $text ""] {
    set rows [expr {[dict exists $glyphs $char] ? [dict get $glyphs $char] : [dict get $glyphs -]}]
    for {set r 0} {$r < 7} {incr r} {
      for {set c 0} {$c < 5} {incr c} {
        if {!([lindex $rows $r] >> (4 - $c) & 1)} continue
        if {$rotated} {
          set px [expr {$x + $r * $size}]
          set py [expr {$y + $c * $size}]
        } else {
          set px [expr {$x + $c * $size}]
          set py [expr {$y + (6 - $r) * $size}]
        }
        fill_pixels $px $py [expr {$px + $size - 1}] [expr {$py + $size - 1}] $colour
      }
    }
    if {$rotated} {
      incr y [expr {6 * $size}]
    } else {
      incr x [expr {6 * $size}]
    }
  }
}

# The largest text that fits a box of database units, across or rotated, centred in it.
proc label {box text colour} {
  global scale die
  set left [expr {([$box xMin] - [$die xMin]) * $scale}]
  set bottom [expr {([$box yMin] - [$die yMin]) * $scale}]
  set box_width [expr {[$box getDX] * $scale - 4}]
  set box_height [expr {[$box getDY] * $scale - 4}]
  set length [expr {6 * [string length $text] - 1}]
  foreach size {4 3 2 1} {
    foreach rotated {0 1} {
      set along [expr {$length * $size}]
      set across [expr {7 * $size}]
      lassign [expr {$rotated ? [list $across $along] : [list $along $across]}] text_width text_height
      if {$text_width <= $box_width && $text_height <= $box_height} {
        draw_text $text [expr {int($left + ([$box getDX] * $scale - $text_width) / 2)}] \
          [expr {int($bottom + ([$box getDY] * $scale - $text_height) / 2)}] $size $colour $rotated
        return
      }
    }
  }
}

# core, pin channels, macros, cells
set core [$block getCoreArea]
fill [$core xMin] [$core yMin] [$core xMax] [$core yMax] {235 235 235}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] {250 240 190}
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] {60 70 90}
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  foreach {pattern colour} $units {
    if {[string match $pattern $name]} break
  }
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}

# Macro labels: the bank number from the gen_bank[N] part of the name, else the last part of the
# name that not every macro shares, without its u_ (u_counter_0 gives COUNTER 0).
set names [lmap inst $macros {split [string map {\\ {}} [$inst getName]] .}]
set shared 0
while {[llength $names] > 1 && $shared < [llength [lindex $names 0]] - 1 &&
       [llength [lsort -unique [lmap parts $names {lindex $parts end-$shared}]]] == 1} {
  incr shared
}
foreach inst $macros parts $names {
  if {[regexp {gen_bank\[(\d+)\]} [join $parts .] -> bank]} {
    set text $bank
  } else {
    set text [string toupper [string map {_ " "} [regsub {^u_} [lindex $parts end-$shared] {}]]]
  }
  label [$inst getBBox] $text {255 255 255}
}

if {$caption ne ""} {
  draw_text $caption 6 [expr {-$caption_height + 5}] 2 {40 40 40} 0
}

# PNG: 8-bit RGB rows, each with filter byte 0
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach line $pixels {
  append raw \x00 $line
}
set handle [open $::env(IMAGE) wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $handle [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [chunk IEND ""]
close $handle
