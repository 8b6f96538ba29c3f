source flow/common/fastroute.tcl

# Metal2 and Metal4 carry the nets that pass the SRAM pairs in the channels, which hold
# neither cells nor rails, so they keep more of their tracks
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal4 0
