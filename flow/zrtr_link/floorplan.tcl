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

# two back-to-back pairs, pins on the long edge that faces a band: front-end band 130 um,
# SRAM 0 R0 and SRAM 1 MX, interface band 80 um, SRAM 2 R0 and SRAM 3 MX, and the merge
# band above. The lower bands' heights follow their cell area (front end 63,700 um2,
# interface 23,800 at depth 2), and the merge band, which holds the prefetch buffers,
# takes the rest of the core; with a 190 um front-end band the merge band was 79% full
# and spilled its prefetch cells below the upper pair.
set height [[[lindex $srams 0] getMaster] getHeight]
set front_band [expr {round(130 * $dbu)}]
set interface_band [expr {round(80 * $dbu)}]
# The two SRAMs of a pair stand SRAM_PAIR_GAP apart: abutted, the kit's layout broke NW.b
# (wells 0.01 um apart) and M2.b (tap-row Metal2 0.06 um apart) across the shared edge, as
# the top's DRC of run T7 showed, where the partition's own sign-off reads them as black
# boxes; 0.84 um apart, NW.b1 (1.8 um of p-well between wells of different nets, run L13).
# The gap is a whole number of Metal3 pitches, so the upper SRAM's pins keep their phase
# to the tracks.
set gap [expr {round($::env(SRAM_PAIR_GAP) * $dbu)}]
set pair_0 [expr {[$core yMin] + $front_band}]
set pair_1 [expr {$pair_0 + 2 * $height + $gap + $interface_band}]

# the SRAM pins are 0.26 um deep: the upper pair keeps the lower pair's phase to the
# Metal3 tracks, so that a track runs along every pin edge (80.12 um band, not 80)
set track [expr {round(0.42 * $dbu)}]
set pair_1 [expr {$pair_1 + (($pair_0 - $pair_1) % $track + $track) % $track}]
# pairs centred across the core on the Metal2 and Metal4 track grid, with a channel on each
# side, so that the nets that pass a pair enter the bands from both ends
set width [[[lindex $srams 0] getMaster] getWidth]
set track_x [expr {round(0.48 * $dbu)}]
set x [expr {[$core xMin] + ([$core dx] - $width) / 2 / $track_x * $track_x}]
foreach inst $srams y [list $pair_0 [expr {$pair_0 + $height + $gap}] $pair_1 [expr {$pair_1 + $height + $gap}]] orient {R0 MX R0 MX} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] $orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# halos: no rows within MACRO_PLACE_HALO of an SRAM, which also keeps the pin edge open
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# channels beside each SRAM pair: no cells, so that their Metal2 and Metal4 carry only the
# nets that cross the pair
set halo_um [lindex $::env(MACRO_PLACE_HALO) 0]
foreach {lower upper} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
  set west [expr {[[$lower getBBox] xMin] - round($halo_um * $dbu)}]
  set east [expr {[[$lower getBBox] xMax] + round($halo_um * $dbu)}]
  odb::dbBlockage_create $block [$core xMin] [[$lower getBBox] yMin] $west [[$upper getBBox] yMax]
  odb::dbBlockage_create $block $east [[$lower getBBox] yMin] [$core xMax] [[$upper getBBox] yMax]
}

# no rows under the channels, whose rails would only bring supply vias that take Metal2 and
# Metal4 tracks from the nets passing the pairs. The pairs' edges are off the row grid, so
# a row that reaches into a channel goes too.
set channels [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMin] < [$channel yMax] && [$box yMax] > [$channel yMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# The east channel carries the clock trunk and meets the merge band just above the upper
# pair, where the placer packed the rows to 77%: run L15's detailed route kept all of its
# last 91 violations in that corner (x 740 to 820 um, y 760 to 800 um) and stalled. A soft
# blockage over the channel's mouth keeps the placer's cells out of it.
set upper [lindex $srams 3]
set mouth [odb::dbBlockage_create $block [expr {[[$upper getBBox] xMax] - round(30 * $dbu)}] [[$upper getBBox] yMax] \
  [$core xMax] [expr {[[$upper getBBox] yMax] + round(($halo_y + 30) * $dbu)}]]
$mouth setSoft

# clocks and reset side by side in the middle of the north edge, where the top's tree
# comes down from the clock centre
set x [expr {round((([$die xMin] + [$die xMax]) / 2.0 / $dbu - 7.2) / 0.48) * 0.48}]
set north [expr {[$die yMax] / double($dbu)}]
foreach name {clk_core clk_link clk_bin rst_n} {
  place_pin -pin_name $name -layer Metal2 -location [list $x $north] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + 4.8}]
}

source flow/common/scan_swap.tcl

# starting utilization: standard-cell area over the core left after the SRAM pairs and halos
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach {lower upper} $srams {
  set x_min [expr {max([$core xMin], [[$lower getBBox] xMin] - round($halo_x * $dbu))}]
  set x_max [expr {min([$core xMax], [[$lower getBBox] xMax] + round($halo_x * $dbu))}]
  set y_min [expr {max([$core yMin], [[$lower getBBox] yMin] - round($halo_y * $dbu))}]
  set y_max [expr {min([$core yMax], [[$upper getBBox] yMax] + round($halo_y * $dbu))}]
  set free_area [expr {$free_area - double($x_max - $x_min) * ($y_max - $y_min)}]
}
odb::dbDoubleProperty_create $block starting_cell_area [expr {$cell_area / double($dbu * $dbu)}]
puts [format "utilization: %.0f um2 of cells over %.0f um2 of free core, %.1f%%" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$free_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $free_area}]]

source flow/common/checks.tcl
check_macros
check_constrained
