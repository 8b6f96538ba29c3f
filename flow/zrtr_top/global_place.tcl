source flow/zrtr_top/port_buffers.tcl
source flow/zrtr_top/place_groups.tcl

# scan chains on the top's own flip-flops, by the locations that the groups left
set ::scan_trees {clk_core clk_core_gated clk_link clk_link clk_bin clk_bin}
set ::scan_upward {clk_link}
set ::scan_first_stage {^u_sync_\w+\.stage_n}
source flow/common/scan_stitch.tcl
