# hand-off views and reports of both levels, from their final databases

VIEWS_TOP_RESULTS ?= $(TOP_ECO)
VIEWS_LINK_RESULTS ?= $(LINK_ECO)
VIEWS_LINK_VIEWS ?= $(LINK_VIEWS)
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3

VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CORNERS := slow typ fast
VIEWS_PVT_slow := slow_1p08V_125C
VIEWS_PVT_typ := typ_1p20V_25C
VIEWS_PVT_fast := fast_1p32V_m40C
VIEWS_SRAM_PVT_slow := slow_1p08V_125C
VIEWS_SRAM_PVT_typ := typ_1p20V_25C
VIEWS_SRAM_PVT_fast := fast_1p32V_m55C
# capacitance per corner, as the ECO and the sign-off scale their extraction
VIEWS_SCALE_slow := 1.12
VIEWS_SCALE_typ := 1
VIEWS_SCALE_fast := 0.88

VIEWS_LINK_LIBS = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(VIEWS_PVT_$(1)).lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/$(VIEWS_SRAM)_$(VIEWS_SRAM_PVT_$(1)).lib
VIEWS_TOP_LIBS = $(call VIEWS_LINK_LIBS,$(1)) $(VIEWS_LINK_VIEWS)/zrtr_link_$(1).lib

VIEWS_TOP_OUT := $(VIEWS_DIR)/zrtr_top
VIEWS_LINK_OUT := $(VIEWS_DIR)/zrtr_link
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_REPORTS := $(VIEWS_DIR)/reports

VIEWS_KINDS := .gds .lef .v .pg.v .func.sdc .shift.sdc $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP_OUT)/zrtr_top,$(VIEWS_KINDS))
VIEWS_LINK_FILES := $(addprefix $(VIEWS_LINK_OUT)/zrtr_link,$(VIEWS_KINDS))
VIEWS_LINK_COPIES := $(VIEWS_LINK_OUT)/zrtr_link.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LINK_OUT)/zrtr_link_$(corner).lib)
VIEWS_CHECKS := $(foreach level,zrtr_top zrtr_link,$(foreach mode,func shift,$(VIEWS_LOGS)/$(level).$(mode).sdc_check))

# A failed step takes the manifest away, so that a folder with a missing or stale view
# never looks complete.
VIEWS_FAIL = { $(1) rm -f $(VIEWS_DIR)/MD5SUMS; exit 1; }

# a session fails on its exit status and on any error it reports without stopping
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(1) > $(2) 2>&1 \
  && ! grep -E '^(\[ERROR|Error)' $(2) || $(call VIEWS_FAIL,tail -20 $(2); echo "failed: see $(2)";)

.PHONY: views handoff-reports

views: $(VIEWS_DIR)/MD5SUMS

$(VIEWS_DIR)/MD5SUMS: $(VIEWS_TOP_FILES) $(VIEWS_LINK_FILES) $(VIEWS_CHECKS)
	cd $(VIEWS_DIR) && md5sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_TOP_FILES) $(VIEWS_LINK_FILES)) > MD5SUMS
	@echo "views of zrtr_top and zrtr_link in $(VIEWS_DIR)"

# a level's views are written again only when the content of their sources changes
$(VIEWS_STAMPS)/zrtr_top: FORCE
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@md5sum $(addprefix $(VIEWS_TOP_RESULTS)/6_final,.odb .gds .sdc .spef) constraints/zrtr_top.shift.sdc \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LINK_VIEWS)/zrtr_link_$(corner).lib) \
	  scripts/views/export.tcl scripts/views/timing_model.tcl flow/common/model_derates.tcl \
	  constraints/zrtr_top.func.sdc mk/views.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(VIEWS_DIR)/MD5SUMS; fi

$(VIEWS_STAMPS)/zrtr_link: FORCE
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@md5sum $(addprefix $(VIEWS_LINK_RESULTS)/6_final,.odb .gds .sdc .spef) constraints/zrtr_link.shift.sdc \
	  $(VIEWS_LINK_VIEWS)/stamp $(VIEWS_LINK_VIEWS)/zrtr_link.lef \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LINK_VIEWS)/zrtr_link_$(corner).lib) \
	  scripts/views/export.tcl mk/views.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(VIEWS_DIR)/MD5SUMS; fi

# layout, as streamed by the flow with the partitions and SRAMs merged in
$(VIEWS_TOP_OUT)/zrtr_top.gds: $(VIEWS_STAMPS)/zrtr_top
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $@

$(VIEWS_LINK_OUT)/zrtr_link.gds: $(VIEWS_STAMPS)/zrtr_link
	@mkdir -p $(@D)
	cp $(VIEWS_LINK_RESULTS)/6_final.gds $@

# functional mode as the flow carried it to the final database, budgets resolved
$(VIEWS_TOP_OUT)/zrtr_top.func.sdc: $(VIEWS_STAMPS)/zrtr_top
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_RESULTS)/6_final.sdc $@

$(VIEWS_LINK_OUT)/zrtr_link.func.sdc: $(VIEWS_STAMPS)/zrtr_link
	@mkdir -p $(@D)
	cp $(VIEWS_LINK_RESULTS)/6_final.sdc $@

# parasitics per corner
VIEWS_SCALE = @mkdir -p $(dir $(3)); \
  test "$$(grep -c '^\*C_UNIT 1 PF$$' $(1))" = 1 || $(call VIEWS_FAIL,echo "$(1): no single '*C_UNIT 1 PF' line";); \
  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_SCALE_$(2)) PF/' $(1) > $(3)

$(VIEWS_TOP_OUT)/zrtr_top_%.spef: $(VIEWS_STAMPS)/zrtr_top
	$(call VIEWS_SCALE,$(VIEWS_TOP_RESULTS)/6_final.spef,$*,$@)

$(VIEWS_LINK_OUT)/zrtr_link_%.spef: $(VIEWS_STAMPS)/zrtr_link
	$(call VIEWS_SCALE,$(VIEWS_LINK_RESULTS)/6_final.spef,$*,$@)

# netlists, the top's abstract and the shift mode
$(addprefix $(VIEWS_TOP_OUT)/zrtr_top,.v .pg.v .lef .shift.sdc) &: \
  $(VIEWS_STAMPS)/zrtr_top $(VIEWS_TOP_OUT)/zrtr_top_slow.spef $(VIEWS_TOP_OUT)/zrtr_top_fast.spef
	VIEWS_LEVEL=zrtr_top VIEWS_OUT=$(VIEWS_TOP_OUT) VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  VIEWS_SLOW_LIBS="$(call VIEWS_TOP_LIBS,slow)" VIEWS_FAST_LIBS="$(call VIEWS_TOP_LIBS,fast)" \
	  VIEWS_SHIFT_SDC=constraints/zrtr_top.shift.sdc \
	  $(call VIEWS_OPENROAD,scripts/views/export.tcl,$(VIEWS_LOGS)/zrtr_top.export.log)

$(addprefix $(VIEWS_LINK_OUT)/zrtr_link,.v .pg.v .shift.sdc) &: \
  $(VIEWS_STAMPS)/zrtr_link $(VIEWS_LINK_OUT)/zrtr_link_slow.spef $(VIEWS_LINK_OUT)/zrtr_link_fast.spef
	VIEWS_LEVEL=zrtr_link VIEWS_OUT=$(VIEWS_LINK_OUT) VIEWS_ODB=$(VIEWS_LINK_RESULTS)/6_final.odb \
	  VIEWS_SLOW_LIBS="$(call VIEWS_LINK_LIBS,slow)" VIEWS_FAST_LIBS="$(call VIEWS_LINK_LIBS,fast)" \
	  VIEWS_SHIFT_SDC=constraints/zrtr_link.shift.sdc \
	  $(call VIEWS_OPENROAD,scripts/views/export.tcl,$(VIEWS_LOGS)/zrtr_link.export.log)

# the top's timing model, one corner a session, on the functional mode without its
# driving cells, which the model would otherwise count into every arc, and without its
# port delays, which the model writer sets aside; its setup and hold values then move by
# the derates of the sign-off SDC
$(VIEWS_TOP_OUT)/zrtr_top_%.lib: $(VIEWS_STAMPS)/zrtr_top $(VIEWS_TOP_OUT)/zrtr_top_%.spef \
  $(VIEWS_TOP_OUT)/zrtr_top.func.sdc
	grep -v '^set_driving_cell\|^set_input_delay\|^set_output_delay' $(VIEWS_TOP_OUT)/zrtr_top.func.sdc \
	  > $(VIEWS_LOGS)/zrtr_top_$*.model.sdc
	VIEWS_LIB=$@ VIEWS_LIBS="$(call VIEWS_TOP_LIBS,$*)" VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(VIEWS_TOP_OUT)/zrtr_top_$*.spef VIEWS_SDC=$(VIEWS_LOGS)/zrtr_top_$*.model.sdc \
	  VIEWS_DERATES_SDC=constraints/zrtr_top.func.sdc \
	  $(call VIEWS_OPENROAD,scripts/views/timing_model.tcl,$(VIEWS_LOGS)/zrtr_top_$*.model.log)

# The partition's abstract and timing views are the ones the top was built on. Their
# stamp holds the checksums of the database they were made from, which must be this
# final database, so a top built on older views can't be handed off with a newer
# partition.
$(VIEWS_LINK_COPIES) &: $(VIEWS_STAMPS)/zrtr_link
	@mkdir -p $(@D)
	@rm -f $(VIEWS_LINK_COPIES)
	@for suffix in odb sdc spef; do \
	  made=$$(awk -v file="6_final.$$suffix" '$$2 ~ "/" file "$$" { print $$1 }' $(VIEWS_LINK_VIEWS)/stamp); \
	  final=$$(md5sum < $(VIEWS_LINK_RESULTS)/6_final.$$suffix | cut -d' ' -f1); \
	  if [ "$$made" != "$$final" ]; then \
	    echo "FAIL $(VIEWS_LINK_VIEWS) was not made from $(VIEWS_LINK_RESULTS)/6_final.$$suffix" \
	      "(stamp: $${made:-no 6_final.$$suffix}, final: $$final)"; \
	    $(call VIEWS_FAIL); \
	  fi; \
	done
	@echo "partition views in $(VIEWS_LINK_VIEWS) match $(VIEWS_LINK_RESULTS)/6_final.odb, .sdc and .spef"
	cp $(patsubst $(VIEWS_LINK_OUT)/%,$(VIEWS_LINK_VIEWS)/%,$(VIEWS_LINK_COPIES)) $(VIEWS_LINK_OUT)/

# every constraint read back on its own netlist; a name that matches nothing fails
VIEWS_CHECK = VIEWS_SDC=$(1) VIEWS_NETLIST=$(2) VIEWS_DESIGN=$(notdir $(basename $(2))) VIEWS_LIBS="$(3)" \
  sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/views/check_sdc.tcl > $(4).log 2>&1 \
  || $(call VIEWS_FAIL,cat $(4).log;)

$(VIEWS_LOGS)/zrtr_top.%.sdc_check: $(VIEWS_TOP_OUT)/zrtr_top.%.sdc $(VIEWS_TOP_OUT)/zrtr_top.v
	$(call VIEWS_CHECK,$<,$(VIEWS_TOP_OUT)/zrtr_top.v,$(call VIEWS_TOP_LIBS,slow),$@)
	@tail -1 $@.log
	mv $@.log $@

$(VIEWS_LOGS)/zrtr_link.%.sdc_check: $(VIEWS_LINK_OUT)/zrtr_link.%.sdc $(VIEWS_LINK_OUT)/zrtr_link.v
	$(call VIEWS_CHECK,$<,$(VIEWS_LINK_OUT)/zrtr_link.v,$(call VIEWS_LINK_LIBS,slow),$@)
	@tail -1 $@.log
	mv $@.log $@

# Timing by mode and corner with the port budgets, the top's pins, and the clock report.
# The top is timed on the partition views it was built on, so the reports need no copy of
# them. A missed clock target is a finding for the report; only a failed measurement stops.
handoff-reports: $(filter-out %.lef %.lib %.gds,$(VIEWS_TOP_FILES) $(VIEWS_LINK_FILES)) $(VIEWS_CHECKS)
	@mkdir -p $(VIEWS_REPORTS)
	python3 scripts/views/handoff_timing.py --views $(VIEWS_DIR) --link-views $(VIEWS_LINK_VIEWS) \
	  --reports $(VIEWS_REPORTS) --work $(VIEWS_LOGS)/timing --threads $(VIEWS_THREADS)
	VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_PINS=$(VIEWS_REPORTS)/zrtr_top_pins.txt \
	  $(call VIEWS_OPENROAD,scripts/views/pins.tcl,$(VIEWS_LOGS)/zrtr_top.pins.log)
	$(MAKE) --no-print-directory clock-report-top REPORTS=$(VIEWS_LOGS)/clock \
	  CLOCK_TOP_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb CLOCK_TOP_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
	  CLOCK_LINK_ODB=$(VIEWS_LINK_RESULTS)/6_final.odb CLOCK_LINK_SPEF=$(VIEWS_LINK_RESULTS)/6_final.spef \
	  > $(VIEWS_LOGS)/clock.log 2>&1 || grep -q "clock targets missed" $(VIEWS_LOGS)/clock.log \
	  || { tail -20 $(VIEWS_LOGS)/clock.log; exit 1; }
	grep -E "^(PASS|FAIL|note)" $(VIEWS_LOGS)/clock.log > $(VIEWS_REPORTS)/zrtr_top_clock_targets.txt
	cp $(VIEWS_LOGS)/clock/zrtr_top_skew.txt $(VIEWS_REPORTS)/
	@cat $(VIEWS_REPORTS)/zrtr_top_clock_targets.txt
	@echo "reports in $(VIEWS_REPORTS)"
