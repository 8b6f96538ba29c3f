# uplinks spread evenly along the south edge under the front-end band, link 0 at the
# west end: left to the pin placer, they crowded into the western 200 um and the port
# registers behind them filled that corner of the band
set south {}
for {set link 0} {$link < 4} {incr link} {
  for {set bit 0} {$bit < 32} {incr bit} { lappend south "up_data\[[expr {32 * $link + $bit}]\]" }
  for {set bit 0} {$bit < 2} {incr bit} { lappend south "up_marker\[[expr {2 * $link + $bit}]\]" }
}
set x 12.96
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr {$x + 5.76}]
}

# all other signals on the north edge; clocks and reset are fixed by the floorplan
set north [lmap port [get_ports {cand_* time_bin* window_* link_enable* stat_event* scan_* test_mode}] { get_full_name $port }]
set_io_pin_constraint -pin_names $north -region top:*
