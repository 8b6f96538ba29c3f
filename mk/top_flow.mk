# top flow: OpenROAD-flow-scripts on zrtr_top with the partition as a macro from its views

TOP_WORK := build/zrtr_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := flow/zrtr_top/config.mk
TOP_CORES ?= 4
LINK_VIEWS ?= build/zrtr_link_views
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) LINK_VIEWS=$(LINK_VIEWS)

TOP_VIEW_FILES := $(LINK_VIEWS)/zrtr_link.lef $(foreach corner,slow typ fast,$(LINK_VIEWS)/zrtr_link_$(corner).lib)
TOP_JSON_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# the top's own RTL files (the design files' bench entries are no input of the layout)
TOP_RTL := rtl/zrtr_pkg.sv \
  $(filter-out $(call TOP_JSON_FILES,designs/zrtr_link.json),$(call TOP_JSON_FILES,designs/zrtr_top.json))
TOP_SDC := constraints/zrtr_top.func.sdc
TOP_SYNTH_INPUTS := $(TOP_CONFIG) $(TOP_RTL) $(TOP_SDC) $(TOP_VIEW_FILES) flow/common/strict_sdc.tcl
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) flow/zrtr_top/floorplan.tcl flow/zrtr_top/rows.tcl flow/zrtr_top/pdn.tcl flow/zrtr_top/checks.tcl flow/common/tracks.tcl \
  flow/zrtr_top/fastroute.tcl flow/common/scan_swap.tcl flow/common/checks.tcl flow/common/supply_checks.tcl
TOP_CTS_INPUTS := $(TOP_CONFIG) flow/zrtr_top/cts_trunk.tcl flow/zrtr_top/post_cts.tcl flow/zrtr_top/clock_pins.tcl flow/zrtr_top/corner_timing.tcl $(TOP_SDC) \
  constraints/zrtr_top.shift.sdc
TOP_GRT_INPUTS := $(TOP_CONFIG) flow/zrtr_top/fastroute.tcl flow/zrtr_top/antenna_diodes.tcl flow/zrtr_top/grt_repair.tcl
TOP_ROUTE_INPUTS := $(TOP_CONFIG)
TOP_PLACE_INPUTS := $(TOP_CONFIG) flow/zrtr_top/global_place.tcl flow/zrtr_top/reset_tree.tcl flow/zrtr_top/port_buffers.tcl flow/zrtr_top/place_groups.tcl \
  flow/common/scan_stitch.tcl flow/common/layer_rc.tcl \
  flow/zrtr_top/place_checks.tcl \
  flow/zrtr_top/checks.tcl flow/zrtr_top/repair_setup.tcl flow/common/checks.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final link-abstract link-stub TOP_FORCE

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# as in the partition's flow, a stamp changes only with the content of its stage's inputs
$(TOP_STAMPS)/%: TOP_FORCE
	@mkdir -p $(@D)
	@md5sum $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/synth: $(TOP_VIEW_FILES)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/zrtr_top/cell_count.py $(TOP_RESULTS)/1_2_yosys.v | tee $(TOP_WORK)/reports/ihp-sg13g2/zrtr_top/base/cell_count.txt

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The top's GDS merges the partition's final GDS, so the views that the top was built on
# must come from that same database: with run L13's views and run L14's GDS, the pins had
# moved and LVS failed at the partition's edge (run T10).
.PHONY: check-link-views
check-link-views:
	@test -f build/zrtr_link_views/stamp || { echo "no partition views: run make link-abstract"; exit 1; }
	@final=$$(md5sum < build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_final.odb | cut -d' ' -f1); \
	  grep -q "^$$final " build/zrtr_link_views/stamp || \
	  { echo "the partition's views were not made from its final database (eco/6_final.odb): run make link-abstract and the top again"; exit 1; }

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb | check-link-views
	$(TOP_ORFS) do-finish do-gds

# shift through the top's own chains; the partitions' chains are left to their own run
TOP_SCAN_ODB ?= $(TOP_ECO)/6_final.odb

.PHONY: scan-shift-top
scan-shift-top:
	python3 scripts/scan_shift/run.py $(TOP_SCAN_ODB) build/scan_shift/zrtr_top

# partition abstract from its final (after the ECO), routed, tree or placed database, so
# that the views carry the partition's own clock latency for the top's tree; one corner a
# session so that each view keeps its own clock-to-output. The SDC loses its driving
# cells, which the timing model would otherwise count into every arc. A final database
# brings its extracted parasitics, with the capacitance scaled for each corner as in the
# ECO (flow/common/eco.tcl). The timing model is written without the SDC's derates, so
# each view's setup and hold values then move by the derates of the sign-off SDC, in a
# session of their own (flow/common/model_derates.tcl; without parasitics, as from a placed
# database, wires count as ideal there). LINK_SOURCE is the latest that exists, whichever
# make target asks for the views, or may be given.
LINK_BUILT := build/zrtr_link/results/ihp-sg13g2/zrtr_link
LINK_SOURCE ?= $(basename $(firstword $(wildcard $(LINK_BUILT)/eco/6_final.odb $(LINK_BUILT)/base/6_final.odb \
  $(LINK_BUILT)/base/4_cts.odb) $(LINK_BUILT)/base/3_place.odb))
LINK_STAGE := $(notdir $(LINK_SOURCE))
ABSTRACT_WORK := build/zrtr_link_views/work
ABSTRACT_RESULTS := $(ABSTRACT_WORK)/results/ihp-sg13g2/zrtr_link/base
ABSTRACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/zrtr_link/config.mk \
  WORK_HOME=$(ABSTRACT_WORK) FLOW_VARIANT=base NUM_CORES=4 ABSTRACT_SOURCE=$(LINK_STAGE)
ABSTRACT_PVT_slow := slow_1p08V_125C
ABSTRACT_PVT_typ := typ_1p20V_25C
ABSTRACT_PVT_fast := fast_1p32V_m40C
ABSTRACT_SRAM_PVT_slow := slow_1p08V_125C
ABSTRACT_SRAM_PVT_typ := typ_1p20V_25C
ABSTRACT_SRAM_PVT_fast := fast_1p32V_m55C
ABSTRACT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(ABSTRACT_PVT_$(1)).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(ABSTRACT_SRAM_PVT_$(1)).lib
ABSTRACT_DERATES = MODEL_LIB=$(ABSTRACT_RESULTS)/zrtr_link_$(1).lib MODEL_LIBS="$(call ABSTRACT_LIBS,$(1))" \
  MODEL_ODB=$(ABSTRACT_RESULTS)/$(LINK_STAGE).odb MODEL_SDC=$(ABSTRACT_WORK)/model_derates.sdc \
  MODEL_SPEF=$(if $(wildcard $(LINK_SOURCE).spef),$(ABSTRACT_RESULTS)/$(LINK_STAGE).spef) \
  MODEL_DERATES_SDC=constraints/zrtr_link.func.sdc \
  openroad -no_init -no_splash -exit -threads 4 flow/common/model_derates.tcl > $(ABSTRACT_WORK)/model_derates_$(1).log 2>&1 \
  && ! grep -E '^(\[ERROR|Error|FAIL)' $(ABSTRACT_WORK)/model_derates_$(1).log \
  || { tail -20 $(ABSTRACT_WORK)/model_derates_$(1).log; echo "failed: see $(ABSTRACT_WORK)/model_derates_$(1).log"; exit 1; }

link-abstract: build/zrtr_link_views/zrtr_link.lef

build/zrtr_link_views/stamp: TOP_FORCE
	@test -f $(LINK_SOURCE).odb || { echo "$(LINK_SOURCE).odb is missing: run the partition's flow that far first"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(LINK_SOURCE).odb $(LINK_SOURCE).sdc $(wildcard $(LINK_SOURCE).spef) mk/top_flow.mk \
	  flow/common/model_derates.tcl constraints/zrtr_link.func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/zrtr_link_views/zrtr_link.lef: build/zrtr_link_views/stamp
	rm -rf $(ABSTRACT_WORK)
	mkdir -p $(ABSTRACT_RESULTS)
	cp $(LINK_SOURCE).odb $(ABSTRACT_RESULTS)/$(LINK_STAGE).odb
	grep -v '^set_driving_cell' $(LINK_SOURCE).sdc > $(ABSTRACT_RESULTS)/$(LINK_STAGE).sdc
	grep -v '^set_driving_cell\|^set_input_delay\|^set_output_delay' $(LINK_SOURCE).sdc > $(ABSTRACT_WORK)/model_derates.sdc
	for corner in fast typ slow; do \
	  if [ -f $(LINK_SOURCE).spef ]; then \
	    scale=$$(case $$corner in slow) echo 1.12;; fast) echo 0.88;; *) echo 1;; esac); \
	    sed "s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(LINK_SOURCE).spef > $(ABSTRACT_RESULTS)/$(LINK_STAGE).spef; \
	  fi; \
	  $(ABSTRACT_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  case $$corner in \
	    slow) $(call ABSTRACT_DERATES,slow);; \
	    typ) $(call ABSTRACT_DERATES,typ);; \
	    fast) $(call ABSTRACT_DERATES,fast);; \
	  esac; \
	  grep '^model_check_derates' $(ABSTRACT_WORK)/model_derates_$$corner.log; \
	  cp $(ABSTRACT_RESULTS)/zrtr_link_$$corner.lib build/zrtr_link_views/; \
	done
	cp $(ABSTRACT_RESULTS)/zrtr_link.lef $@

$(foreach corner,slow typ fast,build/zrtr_link_views/zrtr_link_$(corner).lib): build/zrtr_link_views/zrtr_link.lef

# stand-in views for work on the top before the partition is placed
link-stub: build/topflow_stub/zrtr_link.lef

build/topflow_stub/zrtr_link.lef: flow/zrtr_top/link_stub.py rtl/zrtr_link.sv
	python3 flow/zrtr_top/link_stub.py build/topflow_stub

$(foreach corner,slow typ fast,build/topflow_stub/zrtr_link_$(corner).lib): build/topflow_stub/zrtr_link.lef
