set ::scan_trees {clk_core clk_core clk_link clk_link clk_bin clk_bin}
set ::scan_upward {clk_link}
set ::scan_first_stage {^reset_(core|link)}
source flow/common/scan_stitch.tcl
