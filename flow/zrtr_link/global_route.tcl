# Metal3 and Metal5 carry the horizontal runs between the channels and the interface band,
# whose ends were still 109 over. Metal5 has no cell pins and Metal3 only the vias up from
# Metal2, so both keep more of their tracks than the common derating leaves. With the
# fitted wire parasitics (flow/common/layer_rc.tcl) the repair after the global route
# buffers about 90 long nets, and at 0.15 on Metal5 the incremental route then stopped on
# GRT-0232: four cells of the grid, one track over each, at the interface band's east end
# (x 741 to 749 um, y 410 to 482 um). Metal5 keeps 90% of its tracks.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.1

# The bin counter's distribution was held through placement and the tree. The resizer's
# pin swapping does not honour a held net (ODB-0372 in run L15's global-route repair), so
# the nets are released here and the structure stands as built.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
