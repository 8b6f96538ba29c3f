# partition flow: OpenROAD-flow-scripts on the project's own config and hooks

LINK_WORK := build/zrtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/zrtr_link/base
LINK_STAMPS := $(LINK_WORK)/stamps
LINK_CONFIG := flow/zrtr_link/config.mk
LINK_CORES ?= 4
LINK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LINK_CONFIG) \
  WORK_HOME=$(LINK_WORK) FLOW_VARIANT=base NUM_CORES=$(LINK_CORES)

# the RTL files that the design file lists (its bench entries are no input of the layout)
LINK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/zrtr_link.json)
LINK_SDC := constraints/zrtr_link.func.sdc
LINK_SYNTH_INPUTS := $(LINK_CONFIG) $(LINK_RTL) $(LINK_SDC) flow/common/strict_sdc.tcl
LINK_FLOORPLAN_INPUTS := $(LINK_CONFIG) flow/zrtr_link/floorplan.tcl flow/zrtr_link/pdn.tcl \
  flow/common/tracks.tcl flow/common/fastroute.tcl flow/zrtr_link/fastroute.tcl flow/common/scan_swap.tcl flow/common/checks.tcl flow/common/supply_checks.tcl
LINK_PLACE_INPUTS := $(LINK_CONFIG) flow/zrtr_link/pins.tcl flow/zrtr_link/global_place.tcl flow/zrtr_link/bin_fanout.tcl flow/common/scan_stitch.tcl flow/common/repair_setup.tcl \
  flow/common/place_checks.tcl flow/common/checks.tcl flow/common/layer_rc.tcl
LINK_CTS_INPUTS := $(LINK_CONFIG) $(LINK_SDC) flow/zrtr_link/cts_detach.tcl flow/zrtr_link/cts_taps.tcl flow/zrtr_link/post_cts.tcl flow/common/post_cts.tcl
LINK_GRT_INPUTS := $(LINK_CONFIG) flow/common/fastroute.tcl flow/zrtr_link/fastroute.tcl flow/zrtr_link/global_route.tcl
LINK_ROUTE_INPUTS := $(LINK_CONFIG)
LINK_FINISH_INPUTS := $(LINK_CONFIG)

.PHONY: link-synth link-floorplan link-gpl link-place link-cts link-grt link-route link-final FORCE

link-synth: $(LINK_RESULTS)/1_synth.odb
link-floorplan: $(LINK_RESULTS)/2_floorplan.odb
link-gpl: $(LINK_RESULTS)/3_3_place_gp.odb
link-place: $(LINK_RESULTS)/3_place.odb
link-cts: $(LINK_RESULTS)/4_cts.odb
link-grt: $(LINK_RESULTS)/5_1_grt.odb
link-route: $(LINK_RESULTS)/5_route.odb
link-final: $(LINK_RESULTS)/6_final.gds

# a stamp is rewritten only when the content of its stage's inputs changes, so editing
# without a change, or touching a file, redoes nothing
$(LINK_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@md5sum $(LINK_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LINK_RESULTS)/1_synth.odb: $(LINK_STAMPS)/synth
	$(LINK_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LINK_RESULTS)/2_floorplan.odb: $(LINK_RESULTS)/1_synth.odb $(LINK_STAMPS)/floorplan
	$(LINK_ORFS) do-floorplan

$(LINK_RESULTS)/3_3_place_gp.odb: $(LINK_RESULTS)/2_floorplan.odb $(LINK_STAMPS)/place
	$(LINK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LINK_RESULTS)/3_place.odb: $(LINK_RESULTS)/3_3_place_gp.odb
	$(LINK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LINK_RESULTS)/4_cts.odb: $(LINK_RESULTS)/3_place.odb $(LINK_STAMPS)/cts
	$(LINK_ORFS) do-4_1_cts do-4_cts

$(LINK_RESULTS)/5_1_grt.odb: $(LINK_RESULTS)/4_cts.odb $(LINK_STAMPS)/grt
	$(LINK_ORFS) do-5_1_grt

$(LINK_RESULTS)/5_route.odb: $(LINK_RESULTS)/5_1_grt.odb $(LINK_STAMPS)/route
	$(LINK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LINK_RESULTS)/6_final.gds: $(LINK_RESULTS)/5_route.odb $(LINK_STAMPS)/finish
	$(LINK_ORFS) do-finish do-gds

# the routing layers' resistance and capacitance per um, fitted to the kit's extraction of the
# base flow's routed partition (scripts/rc_fit.py); flow/common/layer_rc.tcl lists the output
# of release trial R10's base route
LINK_RC_FIT := $(LINK_WORK)/rc_fit

.PHONY: link-rc-fit

link-rc-fit: $(LINK_RESULTS)/6_final.gds
	@mkdir -p $(LINK_RC_FIT)
	ECO_EXTRACT_DB=$(abspath $(LINK_RESULTS)/6_final.odb) ECO_EXTRACT_SPEF=$(abspath $(LINK_RC_FIT)/6_final.spef) \
	  $(LINK_ORFS) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=rc_fit_extract > $(LINK_RC_FIT)/extract.log 2>&1
	python3 scripts/rc_fit.py $(LINK_RESULTS)/6_final.def $(LINK_RC_FIT)/6_final.spef --nets $(LINK_RC_FIT)/nets.txt | tee $(LINK_RC_FIT)/fit.txt

# pictures of the congestion after global routing and of the final layout
LINK_PICTURES := $(LINK_WORK)/pictures
LINK_PICTURE = PICTURE=$(1) PICTURE_ODB=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -gui -threads 4 flow/zrtr_link/pictures.tcl > $(3:.png=.log) 2>&1

.PHONY: link-pictures

link-pictures: $(LINK_PICTURES)/zrtr_link_congestion.png $(LINK_PICTURES)/zrtr_link_layout.png

$(LINK_PICTURES)/zrtr_link_congestion.png: $(LINK_RESULTS)/5_1_grt.odb flow/zrtr_link/pictures.tcl
	@mkdir -p $(@D)
	$(call LINK_PICTURE,congestion,$<,$@)

$(LINK_PICTURES)/zrtr_link_layout.png: $(LINK_RESULTS)/6_final.gds flow/zrtr_link/pictures.tcl
	@mkdir -p $(@D)
	$(call LINK_PICTURE,layout,$(LINK_RESULTS)/6_final.odb,$@)

# checks on the placed database; a global placement overlaps the halos until legalized
LINK_CHECK_ODB ?= $(LINK_RESULTS)/3_place.odb

.PHONY: floorplan-check early early-link early-top link-times

floorplan-check: $(LINK_CHECK_ODB)
	python3 scripts/check_floorplan.py $(LINK_CHECK_ODB) --config $(LINK_CONFIG)

early: early-link

early-link: $(LINK_CHECK_ODB)
	signoff run signoff/zrtr_link.toml -j 4 --early $(LINK_CHECK_ODB) --out build/flow/early_link

# the top's synthesized netlist comes from the top's own flow
TOP_NETLIST ?= build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/1_2_yosys.v

early-top: $(TOP_NETLIST)
	signoff run signoff/zrtr_top.toml -j 4 --early $(TOP_NETLIST) --out build/flow/early_top

link-times:
	@grep -H "Elapsed time" $(LINK_WORK)/logs/ihp-sg13g2/zrtr_link/base/*.log | sed 's#.*/##'
