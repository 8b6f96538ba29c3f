# every flip-flop becomes its scan twin before the grid is built, since scan_replace
# crashes on IHP once the power grid exists; the scan pins stay open until stitching
scan_replace

set plain [lmap cell [all_registers -cells] {
  if {[string match sg13g2_sdf* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  get_full_name $cell
}]
if {[llength $plain]} {
  utl::error FLW 921 "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]] scan flip-flops, no plain ones"
