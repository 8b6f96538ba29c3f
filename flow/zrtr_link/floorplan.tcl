set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs, in the order of their links
set srams [lmap name [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] { get_full_name $cell }]] {
  sta::sta_to_db_inst [get_cells $name]
}]
if {[llength $srams] != 4} {
  utl::error FLW 931 "expected four SRAMs, found [llength $srams]"
}

# flush west in two back-to-back pairs, pins on the long edge that faces a band:
# front-end band 190 um, SRAM 0 R0 and SRAM 1 MX, interface band 80 um, SRAM 2 R0 and
# SRAM 3 MX, and the merge band above
set height [[[lindex $srams 0] getMaster] getHeight]
set front_band [expr {round(190 * $dbu)}]
set interface_band [expr {round(80 * $dbu)}]
set pair_0 [expr {[$core yMin] + $front_band}]
set pair_1 [expr {$pair_0 + 2 * $height + $interface_band}]

# the SRAM pins are 0.26 um deep: the upper pair keeps the lower pair's phase to the
# Metal3 tracks, so that a track runs along every pin edge (80.12 um band, not 80)
set track [expr {round(0.42 * $dbu)}]
set pair_1 [expr {$pair_1 + (($pair_0 - $pair_1) % $track + $track) % $track}]
foreach inst $srams y [list $pair_0 [expr {$pair_0 + $height}] $pair_1 [expr {$pair_1 + $height}]] orient {R0 MX R0 MX} {
  $inst setOrient $orient
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] $orient at [expr {[$core xMin] / double($dbu)}] [expr {$y / double($dbu)}]"
}

# halos: no rows within MACRO_PLACE_HALO of an SRAM, which also keeps the pin edge open
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# East channel beside each SRAM pair: no cells, so that its Metal2 and Metal4 carry only
# the nets that cross the pair. Left open after global placement, it filled again with
# repair and tree buffers.
set halo_um [lindex $::env(MACRO_PLACE_HALO) 0]
foreach {lower upper} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
  set east [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax]) + round($halo_um * $dbu)}]
  odb::dbBlockage_create $block $east [[$lower getBBox] yMin] [$core xMax] [[$upper getBBox] yMax]
}

# clocks and reset side by side in the middle of the north edge, where the top's tree
# comes down from the clock centre
set x [expr {round((([$die xMin] + [$die xMax]) / 2.0 / $dbu - 7.2) / 0.48) * 0.48}]
set north [expr {[$die yMax] / double($dbu)}]
foreach name {clk_core clk_link clk_bin rst_n} {
  place_pin -pin_name $name -layer Metal2 -location [list $x $north] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + 4.8}]
}

source flow/common/scan_swap.tcl

# starting utilization: standard-cell area over the rows left after the macros and halos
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
odb::dbDoubleProperty_create $block starting_cell_area [expr {$cell_area / double($dbu * $dbu)}]
puts [format "utilization: %.0f um2 of cells over %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]

source flow/common/checks.tcl
check_macros
check_constrained
