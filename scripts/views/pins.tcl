read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

proc edge_of {box} {
  global die
  set edges {}
  if {[$box yMin] <= [$die yMin]} { lappend edges S }
  if {[$box yMax] >= [$die yMax]} { lappend edges N }
  if {[$box xMin] <= [$die xMin]} { lappend edges W }
  if {[$box xMax] >= [$die xMax]} { lappend edges E }
  return [expr {[llength $edges] ? [join $edges ""] : "inside"}]
}

# signal ports grouped by bus, each group's edge, layer, pin size and span along its edge
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name "" bus
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set along [expr {$edge in {N S} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set key [list $bus [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"]
      dict lappend groups $key $along
    }
  }
}

set out [open $::env(VIEWS_PINS) w]
puts $out "Pins of [$block getName], die [um [$die xMax]] by [um [$die yMax]] um\n"
puts $out [format "%-16s %-7s %5s %-5s %-8s %-14s %10s %10s" port dir count edge layer "size (um)" from to]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key bus direction edge layer size
  set places [lsort -real [dict get $groups $key]]
  puts $out [format "%-16s %-7s %5d %-5s %-8s %-14s %10s %10s" $bus $direction [llength $places] $edge $layer $size \
    [um [lindex $places 0]] [um [lindex $places end]]]
}
puts $out "\nThe span is the x of the first and last pin on the north and south edges, and the y on the west edge."

# supply pins: straps by layer and direction, with their width, pitch and extent
puts $out "\n[format "%-5s %-10s %6s %9s %9s %10s %10s %21s" net layer straps width pitch first last extent]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width <= 2 * $height && $height <= 2 * $width} continue
      set horizontal [expr {$width > $height}]
      dict set straps [list [[$box getTechLayer] getName] $horizontal] \
        [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] \
        [list [expr {$horizontal ? $height : $width}] \
          [expr {$horizontal ? "x [um [$box xMin]] to [um [$box xMax]]" : "y [um [$box yMin]] to [um [$box yMax]]"}]]
    }
  }
  dict for {key centres} $straps {
    lassign $key layer horizontal
    set places [lsort -integer [dict keys $centres]]
    set pitch [expr {[llength $places] > 1 ? [um [expr {[lindex $places 1] - [lindex $places 0]}]] : "-"}]
    lassign [dict get $centres [lindex $places 0]] width extent
    puts $out [format "%-5s %-10s %6d %9s %9s %10s %10s %21s" [$bterm getName] "$layer [expr {$horizontal ? "H" : "V"}]" \
      [llength $places] [um $width] $pitch [um [lindex $places 0]] [um [lindex $places end]] $extent]
  }
}
puts $out "\nFirst and last are the centre lines of the outer straps (y for horizontal straps)."
close $out
