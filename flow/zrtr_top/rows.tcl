set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows: none in the channels, beside the outer partitions or under the partitions; the
# strip below the partitions and the band above them run the whole width. Nothing needs
# a cell in a channel, since no net crosses one.
set links [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set boxes [lsort -integer -index 0 [lmap inst $links { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
set gaps [list [expr {[lindex $boxes 0 0] - [$core xMin]}] [expr {[$core xMax] - [lindex $boxes end 1]}]]
for {set i 1} {$i < [llength $boxes]} {incr i} { lappend gaps [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 1]}] }
set halo [expr {[tcl::mathfunc::max {*}$gaps] / double($dbu) / 2 + 0.01}]
cut_rows -halo_width_x $halo -halo_width_y 0

set strip_top [tcl::mathfunc::min {*}[lmap inst $links { [$inst getBBox] yMin }]]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $links { [$inst getBBox] yMax }]]
set band [expr {([$core yMax] - $band_bottom) / double($dbu)}]

# The supply grid's TopMetal1 straps stop short of the partitions, so the band's first
# row, whose lower rail lies 2.94 um above them, got no via down to its rail and was fed
# along Metal1 from the channels: run T11's static drop on VDD, 1.10% against the top's
# 1.0% share, was all in that row (every other row 0.1% or less). A row whose lower edge
# is closer to a partition than one strap via stack and its spacing (4 um) is taken out.
set rail_keepout [expr {int(4.0 * $dbu)}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $band_bottom && $y - $band_bottom < $rail_keepout} {
    puts [format "row %s at y %.2f um taken out: its rail is %.2f um above the partitions" \
      [$row getName] [expr {$y / double($dbu)}] [expr {($y - $band_bottom) / double($dbu)}]]
    odb::dbRow_destroy $row
  }
}
puts [format "top band %.2f um tall, strip %.2f um" $band [expr {($strip_top - [$core yMin]) / double($dbu)}]]
if {$band < 150} {
  utl::error FLW 942 [format "the band above the partitions is %.1f um tall, too little for the top's logic" $band]
}

# starting utilization of the rows left after the partitions
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "utilization: %.0f um2 of cells over %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
