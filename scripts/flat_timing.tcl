# sta -no_init -exit scripts/flat_timing.tcl, with CORNER (slow or fast), MODE (func or shift), TOP_V, LINK_V and,
# once routed, TOP_SPEF and LINK_SPEF in the environment
# times the top and its four partitions flat, from both levels' netlists, which the sign-off of each level can't
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_verilog $::env(LINK_V)
read_verilog $::env(TOP_V)
link_design zrtr_top

if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  foreach instance {u_link0 u_link1 u_link2 u_link3} {
    read_spef -path $instance $::env(LINK_SPEF)
  }
} else {
  puts "note: no parasitics read, wires count as ideal"
}

set clock_tree_built 1
source constraints/zrtr_top.$::env(MODE).sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
