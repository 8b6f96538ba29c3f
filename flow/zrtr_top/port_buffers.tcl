# buffer_ports leaves out inputs under case analysis (test_mode, scan_enable), so each
# input that still reaches anything but a single buffer gets one here; the clocks are
# buffered by the tree. insert_buffer crashes unless both names are given.
set block [ord::get_db_block]
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_scan}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {max([$box xMin], [[$block getCoreArea] xMin])}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name "port_buffer_[$bterm getName]" -net_name "[$bterm getName]_buffered"
  incr inserted
}
puts "port buffers: $inserted inserted for inputs that buffer_ports left out"
