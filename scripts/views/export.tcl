set level $::env(VIEWS_LEVEL)
set out $::env(VIEWS_OUT)

# the flow's corners, each with its own parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} { read_spef -corner $corner $out/${level}_$corner.spef }

# Netlists. The one without supplies leaves out the cells without signal pins (fill and
# decap) but keeps the antenna diodes, whose pins load the nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v

if {$level eq "zrtr_top"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Shift mode is read as the flow's tree sessions read it, so that its budgets count from
# the mean arrival of clk_scan, and written out with that reference resolved. A name
# that matches nothing would be dropped from the written file without a trace, so it
# stops the session here.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $::env(VIEWS_SHIFT_SDC) } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "$::env(VIEWS_SHIFT_SDC): $message" }
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
if {[llength $unmatched]} {
  error "$::env(VIEWS_SHIFT_SDC): [llength $unmatched] names match nothing, such as [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $out/$level.shift.sdc
