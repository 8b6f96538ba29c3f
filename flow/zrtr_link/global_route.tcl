# Metal3 and Metal5 carry the horizontal runs between the channels and the interface band,
# whose ends were still 109 over. Metal5 has no cell pins and Metal3 only the vias up from
# Metal2, so both keep more of their tracks than the common derating leaves.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.15

# The east channel carries the clock trunk and meets the merge band just above the upper
# pair, where the rows are full of the read-side logic: run L15's detailed route kept all
# of its last 91 violations there (x 740 to 820 um, y 760 to 800 um) and did not converge.
# Global routing sends fewer nets through that corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_pair [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMax
}]]
set east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] xMax
}]]
set corner [list [expr {($east - 40 * $dbu) / double($dbu)}] [expr {($top_pair - 10 * $dbu) / double($dbu)}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {($top_pair + 45 * $dbu) / double($dbu)}]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_region_adjustment $corner -layer $layer -adjustment 0.5
}
