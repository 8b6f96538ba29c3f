# congestion map after global routing, or the final layout, as a PNG; run with
# openroad -gui under an offscreen display
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::fit

if {$::env(PICTURE) eq "congestion"} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
} else {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Misc/*" visible false
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
