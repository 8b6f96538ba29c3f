# uplinks on the south edge under the front-end band, all other signals on the north edge;
# clocks and reset are fixed by the floorplan
set south [lmap port [get_ports {up_data* up_marker*}] { get_full_name $port }]
set north [lmap port [get_ports {cand_* time_bin* window_* link_enable* stat_event* scan_* test_mode}] { get_full_name $port }]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
