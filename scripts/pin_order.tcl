# signal pins of each die side in order along the edge, west and east from south to north, north and south from
# west to east; a pin with no shape is listed as unplaced and one off every edge as inside
proc pin_order {block} {
  set die [$block getDieArea]
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    if {![llength [$bterm getBPins]]} {
      lappend placed [list unplaced 0 $name]
      continue
    }
    set box [$bterm getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
      : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    set position [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    lappend placed [list $side $position $name]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -dictionary -index 2 $placed]] {
    dict lappend order [lindex $entry 0] [lindex $entry 2]
  }
  return $order
}

# a table of lines "side pin", in order; any other line is an error
proc read_pin_order {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set order {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || [lindex $line 0] ni {west east north south inside unplaced}} {
      error "$path line $number is not a side and a pin: $line"
    }
    dict lappend order {*}$line
  }
  if {![dict size $order]} {
    error "$path lists no pins"
  }
  return $order
}

# the first difference between two orders, or an empty string
proc pin_order_difference {order reference} {
  foreach side [lsort -unique [concat [dict keys $order] [dict keys $reference]]] {
    set pins [expr {[dict exists $order $side] ? [dict get $order $side] : {}}]
    set expected [expr {[dict exists $reference $side] ? [dict get $reference $side] : {}}]
    if {$pins eq $expected} {
      continue
    }
    for {set index 0} {$index < max([llength $pins], [llength $expected])} {incr index} {
      if {[lindex $pins $index] ne [lindex $expected $index]} {
        break
      }
    }
    return [format "%s side, pin %d of %d: %s where the reference has %s (%d pins there)" $side [expr {$index + 1}] \
      [llength $pins] [expr {[llength $pins] > $index ? [lindex $pins $index] : "none"}] \
      [expr {[llength $expected] > $index ? [lindex $expected $index] : "none"}] [llength $expected]]
  }
  return ""
}
