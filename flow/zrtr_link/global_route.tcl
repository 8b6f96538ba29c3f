# Metal3 and Metal5 carry the horizontal runs between the channels and the interface band,
# whose ends were still 109 over. Metal5 has no cell pins and Metal3 only the vias up from
# Metal2, so both keep more of their tracks than the common derating leaves.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.15

# The bin counter's distribution was held through placement and the tree. The resizer's
# pin swapping does not honour a held net (ODB-0372 in run L15's global-route repair), so
# the nets are released here and the structure stands as built.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
