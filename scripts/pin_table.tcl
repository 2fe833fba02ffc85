read_db $::env(INPUT)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# SIGNAL PINS
# Each bit goes to its edge with the layer, size and centre of its first shape. A pin that touches
# no edge of the die stops the script, because the chip could not reach it.
set groups [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    error "port $name has no pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  } else {
    error "port $name touches no edge of the die"
  }
  set size [format "%.2f x %.2f" [expr {([$box xMax] - [$box xMin]) / $units}] [expr {([$box yMax] - [$box yMin]) / $units}]]
  set direction [string map {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
  set bit {}
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
  }
  dict lappend groups [list $edge $base $direction $layer $size] [list $bit $along]
}

# ONE ROW A BUS AND EDGE
set rows {}
dict for {key bits} $groups {
  lassign $key edge base direction layer size
  set indices {}
  set places {}
  foreach entry $bits {
    if {[lindex $entry 0] ne ""} { lappend indices [lindex $entry 0] }
    lappend places [lindex $entry 1]
  }
  set port $base
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high == $low} {
      set port "$base\[$low\]"
    } elseif {$high - $low + 1 == [llength $indices]} {
      set port "$base\[$high:$low\]"
    } else {
      set port "$base ([llength $indices] bits)"
    }
  }
  set places [lsort -real $places]
  set order [lsearch -exact {west east south north} $edge]
  lappend rows [list $order $edge $port $direction [llength $bits] $layer $size \
    [format %.2f [lindex $places 0]] [format %.2f [lindex $places end]]]
}
set rows [lsort -real -index 7 $rows]
set rows [lsort -integer -index 0 $rows]

# RST TABLE
set columns {edge port dir pins layer {pin (um)} {from (um)} {to (um)}}
set widths {}
foreach column $columns {
  lappend widths [string length $column]
}
foreach row $rows {
  set index 0
  foreach cell [lrange $row 1 end] {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-*s" $width $cell]
  }
  return [string trimright [join $padded " "]]
}
set out [open $::env(OUTPUT) w]
puts $out [join $rule " "]
puts $out [table_line $columns $widths]
puts $out [join $rule " "]
foreach row $rows {
  puts $out [table_line [lrange $row 1 end] $widths]
}
puts $out [join $rule " "]
close $out
puts [format "PIN TABLE %d groups, die %.2f x %.2f um, written to %s" [llength $rows] \
  [expr {([$die xMax] - [$die xMin]) / $units}] [expr {([$die yMax] - [$die yMin]) / $units}] $::env(OUTPUT)]
