source flow/common/fastroute.tcl

# Metal4 serves almost only the nets that pass the SRAM rows in the east channel, which
# holds no cells, so it keeps more of its tracks
set_global_routing_layer_adjustment Metal4 0.1
