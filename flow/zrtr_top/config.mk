export PLATFORM = ihp-sg13g2
export DESIGN_NAME = zrtr_top
export DESIGN_NICKNAME = zrtr_top

# partition views, from the placed partition or the stand-in
LINK_VIEWS ?= build/zrtr_link_views
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(LINK_VIEWS)/zrtr_link.lef $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(LINK_VIEWS)/zrtr_link_typ.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(LINK_VIEWS)/zrtr_link_slow.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
# the partition's own layout, SRAMs included, for the GDS merge
export ADDITIONAL_GDS = build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_final.gds
export ADDITIONAL_FAST_LIBS = $(LINK_VIEWS)/zrtr_link_fast.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# synthesis: the top's own files, with the partition as a macro from its views
LINK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zrtr_link.json"))["files"]))')
TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zrtr_top.json"))["files"]))')
export VERILOG_FILES = rtl/zrtr_pkg.sv $(filter-out $(LINK_FILES),$(TOP_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/zrtr_top.func.sdc
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export FLOW_SDC = $(SDC_FILE)
export PLATFORM_TCL = flow/common/strict_sdc.tcl
# estimates with the technology LEF's cut resistances and sign-off's corner scaling
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# floorplan
# The die follows the row of partitions: four of 830 um at a pitch of 869.76 um (39.76 um
# channels, on the Metal2 track grid and no wider than LINK_CHANNEL) span 3,439.28 um,
# which leaves about 20 um each side of a 3,480 um die. Three rows under the partitions hold
# the uplink input buffers, and the top's logic fills the rows between the partitions and
# the north edge.
export DIE_AREA = 0 0 3480 1600
export CORE_AREA = 2.88 3.78 3477.12 1595.16
export LINK_CHANNEL = 40
export LINK_STRIP_ROWS = 3
# The partitions stand 0.84 um (two Metal3 pitches) above the strip: flush on its top row
# boundary, that row's Metal1 supply rail overlapped the partitions' Metal1 obstruction
# (4 shorts in run T7's sign-off), and the row above them, whose rail did the same at their
# north edge, is now cut with the rows under them.
export LINK_STRIP_GAP = 0.84
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/zrtr_top/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/zrtr_top/floorplan.tcl
export TAPCELL_TCL = flow/zrtr_top/rows.tcl
export PDN_TCL = flow/zrtr_top/pdn.tcl
export POST_PDN_TCL = flow/common/supply_checks.tcl

# placement, with ideal clocks
export PLACE_DENSITY = 0.6
export POST_GLOBAL_PLACE_TCL = flow/zrtr_top/global_place.tcl
export POST_RESIZE_TCL = flow/zrtr_top/repair_setup.tcl
# Margins on the liberty's 2.5 ns slew and the capacitance limits: the configuration
# nets run 2 to 3 mm to the four partitions, and with none the routed top came out with 19
# pins over the slew limit and 43 over capacitance (run T10). They also serve the ECO.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
# the repeaters on the pop loop's long wires are placed by script; buffer removal would
# take them out again and leave each wire on the partition's weak pin driver
export SKIP_BUFFER_REMOVAL = 1
export POST_DETAIL_PLACE_TCL = flow/zrtr_top/place_checks.tcl
export TNS_END_PERCENT = 100

# clock tree: the trunk, the partitions' branches and a tap for each clock's own registers
# are built by hand ahead of the tree builder, which then adds only the trees below the
# taps; the post-tree hook pads the root and the taps, and repairs. CTS_ARGS repeats the
# stock flags, since it replaces them. Clusters are held to 150 um: the clk_bin registers
# are few and far apart, and one leaf of run T10 spanned 1,542 um (183.7 ps of clock slew
# at the typical corner).
export PRE_CTS_TCL = flow/zrtr_top/cts_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 150 -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 -clk_nets {clk_core_tap_net clk_link_tap_net clk_bin_tap_net}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/zrtr_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# ECO held route (flow/common/eco_held.py): each pass also routes again every net within
# 4 um of the last passes' violations, twice that in each pass after the second. Run
# T12's held route, which took only the nets that the violations named, went from 183 to
# 82 violations in two passes at about 20 minutes a pass, and run T13's at 1 um from 93
# to 80 and 62.
export ECO_HELD_NEAR = 4
# and keeps what the earlier passes routed, so that a later pass routes only the nets at
# the last pass's violations (run T14's first pass left 34, spread over the band)
export ECO_HELD_CARRY = 1
# and checks antennas only on a pass without violations (4 minutes a check at the top)
export ECO_HELD_ANTENNA_LAST = 1
# and runs the router for 16 iterations a pass, not 8: run T12's passes still fell from
# 79 to 61 violations over their last four iterations
export ECO_HELD_ITERATIONS = 16

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = flow/zrtr_top/antenna_diodes.tcl
# Repair after the global route, on its parasitics. It runs after the flow's own steps,
# whose antenna repair leaves the route's parasitics unreadable for it (EST-0104), so the
# antennas are left to the repair after the detailed route (run T15x: 135, 6, 1, 0).
export POST_GLOBAL_ROUTE_TCL = flow/zrtr_top/grt_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
# The stock repair after the global route loads both corners in one session, where the
# divided clocks take the slow corner's latency at the fast one too, and it chased hold
# misses of -1.2 ns at the downlink inputs that each corner alone does not have (+0.057
# ns at the fast corner after the tree). Timing is judged and repaired one corner at a time.
export SKIP_INCREMENTAL_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
