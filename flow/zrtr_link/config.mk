export PLATFORM = ihp-sg13g2
export DESIGN_NAME = zrtr_link
export DESIGN_NICKNAME = zrtr_link
export NUM_CORES = 4

# macros
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# synthesis
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/zrtr_link.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/zrtr_link.func.sdc
# ABC maps against the slow corner, where the design has to close
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# own copy of the mode constraints, which the flow re-sources after the tree
export FLOW_SDC = $(SDC_FILE)
export PLATFORM_TCL = flow/common/strict_sdc.tcl
# estimates with the technology LEF's cut resistances and sign-off's corner scaling
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# floorplan
# The outline gives 54% starting utilization, standard-cell area over the core left after
# the SRAMs and their halos. The starting netlist (scan flip-flops swapped in, synthesis
# buffers removed) has 314,668 um2 of cells, which needs 314,668 / 0.54 = 582,719 um2 of
# free core. The two SRAM pairs, 2.1 um apart within a pair, take 427,973 um2 with their
# 10 um halos and the gap. The SRAM width, the channels and the margins fix the core width
# at 824.16 um, which gives 325 rows of 3.78 um (1,228.5 um, 584,507 um2 free, 53.83%), in
# a die of 830 by 1,236.06 um.
export DIE_AREA = 0 0 830 1236.06
export CORE_AREA = 2.88 3.78 827.04 1232.28
export MACRO_PLACE_HALO = 10 10
# between the two SRAMs of a pair, for the wells and Metal2 of their shared edge (floorplan.tcl)
export SRAM_PAIR_GAP = 2.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/zrtr_link/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/zrtr_link/floorplan.tcl
export PDN_TCL = flow/zrtr_link/pdn.tcl
export POST_PDN_TCL = flow/common/supply_checks.tcl

# placement
# The channels beside the SRAM pairs hold no rows, which leaves the bands about 63% full
# before the tree, so the target density sits above that.
export PLACE_DENSITY = 0.72
export PRE_IO_PLACEMENT_TCL = flow/zrtr_link/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/zrtr_link/global_place.tcl
export POST_RESIZE_TCL = flow/zrtr_link/bin_fanout.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_checks.tcl
export TNS_END_PERCENT = 100

# clock tree
# CTS_ARGS replaces the stock flags, so they are repeated. The tree's non-default rule
# doubled the width and spacing of its upper nets, and those that pass an SRAM pair were
# then routed over it, where no vertical track is free (1,850 of overflow after the tree,
# 123 with the rule taken off).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -apply_ndr none
export PRE_CTS_TCL = flow/zrtr_link/cts_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/zrtr_link/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = flow/zrtr_link/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database (flow/common/eco.tcl): the layer settings of the global route
export ECO_GRT_TCL = flow/zrtr_link/global_route.tcl
