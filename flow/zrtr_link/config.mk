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

# floorplan
# The outline gives 54% starting utilization, standard-cell area over the core left after
# the SRAMs and their halos. The starting netlist (scan flip-flops swapped in, synthesis
# buffers removed) has 261,658 um2 of cells, which needs 261,658 / 0.54 = 484,552 um2 of
# free core. The SRAMs with their 10 um halos take 2 x 712.83 x 293.94 = 419,060 um2, so
# the core is 903,612 um2. The SRAM width, the east channel and the margins fix the core
# width at 824.16 um, which gives a core height of 1,096.4 um, or 290 rows of 3.78 um
# (1,096.2 um, 54.0%), in a die of 830 by 1,103.76 um.
export DIE_AREA = 0 0 830 1103.76
export CORE_AREA = 2.88 3.78 827.04 1099.98
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/zrtr_link/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/zrtr_link/floorplan.tcl
export PDN_TCL = flow/zrtr_link/pdn.tcl
export POST_PDN_TCL = flow/common/supply_checks.tcl

# placement
# The blockages over the east channel take 61,000 um2 from the rows, which leaves the
# rest 69% full before the tree, so the target density sits above that.
export PLACE_DENSITY = 0.72
export PRE_IO_PLACEMENT_TCL = flow/zrtr_link/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/zrtr_link/global_place.tcl
export POST_RESIZE_TCL = flow/common/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_checks.tcl
export TNS_END_PERCENT = 100

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = flow/zrtr_link/cts_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/zrtr_link/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# routing and finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
