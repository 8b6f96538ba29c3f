source flow/zrtr_top/port_buffers.tcl
source flow/zrtr_top/place_groups.tcl
