# reStructuredText helpers of the scripts that write tables for doc/

# A simple table: header is a list of column titles, rows a list of lists of cells. Cells hold
# no line breaks; the last column may be as wide as it needs.
proc rst_table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      error "rst_table: row '$row' has [llength $row] cells, the header [llength $header]"
    }
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text "$rule\n"
  append text [rst_line $header $widths] "\n$rule\n"
  foreach row $rows {
    append text [rst_line $row $widths] "\n"
  }
  append text "$rule\n"
  return $text
}

proc rst_line {cells widths} {
  set line ""
  foreach cell $cells width $widths {
    append line [format "%-*s  " $width $cell]
  }
  return [string trimright $line]
}

# a number with thousands separators
proc rst_count {value} {
  set digits [format %d $value]
  while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

# a paragraph wrapped at width characters, with a blank line after it
proc rst_paragraph {text {width 100}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length $line] + 1 + [string length $word] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  if {$line ne ""} {
    lappend lines $line
  }
  return "[join $lines \n]\n\n"
}

# a section title
proc rst_section {title {mark -}} {
  return "$title\n[string repeat $mark [string length $title]]\n\n"
}
