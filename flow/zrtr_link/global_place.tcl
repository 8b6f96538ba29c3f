# the channel's soft blockages have kept the logic in the bands; they go now, so that
# legalization, the clock tree and the repairs can still use the channel
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

source flow/zrtr_link/scan_stitch.tcl
