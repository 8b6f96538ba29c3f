SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1

THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: check bench bench-link mutants early floorplan-check cases clean picture scan-shift-link xreset flat-timing signoff

include $(sort $(wildcard mk/*.mk))

# regression run by CI
check: bench link-place floorplan-check early-link top-synth early-top

cases:
	python3 model/make_cases.py tests/cases

bench:
	signoff run signoff/zrtr_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top_bench

bench-link:
	signoff run signoff/zrtr_link.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/link_bench

mutants:
	signoff run signoff/zrtr_top.toml -j $(THREADS) --only mutants --out $(SIGNOFF_OUT)/top_mutants

clean:
	rm -rf build/*

# layout pictures for the README and the run records
PICTURE_ODB ?= build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/3_place.odb
PICTURE ?= doc/images/zrtr_top_place.png
PICTURE_WIDTH ?= 700

picture:
	@mkdir -p build/pictures $(dir $(PICTURE))
	ODB=$(PICTURE_ODB) BOXES=build/pictures/boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl > build/pictures/boxes.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/boxes.txt -rd png=$(PICTURE) -rd width=$(PICTURE_WIDTH)

# the project's own checks on built databases
LINK_FINAL_ODB ?= build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_final.odb

scan-shift-link:
	python3 scripts/scan_shift/run.py $(LINK_FINAL_ODB) build/scan_shift/zrtr_link

xreset:
	scripts/xreset/run.sh build/xreset

# flat timing of the top with its four partitions, from both levels' final netlists and parasitics
TOP_FINAL := build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco
LINK_FINAL := build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco

flat-timing:
	@mkdir -p build/flat
	status=0; for corner in slow fast; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode TOP_V=$(TOP_FINAL)/6_final.v LINK_V=$(LINK_FINAL)/6_final.v \
	  TOP_SPEF=$(TOP_FINAL)/6_final.spef LINK_SPEF=$(LINK_FINAL)/6_final.spef \
	  sta -no_init -exit scripts/flat_timing.tcl > build/flat/$$corner.$$mode.txt || status=1; \
	  grep -A1 "^worst slack" build/flat/$$corner.$$mode.txt; tail -1 build/flat/$$corner.$$mode.txt; done; done; exit $$status

# every level from its sources to GDS, the sign-off of both, then the project's own checks
signoff: $(LINK_ECO)/6_final.gds
	$(MAKE) link-abstract
	$(MAKE) top-eco
	signoff run signoff/zrtr_link.toml -j $(THREADS) --out $(SIGNOFF_OUT)/zrtr_link
	signoff run signoff/zrtr_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/zrtr_top
	$(MAKE) floorplan-check scan-shift-link scan-shift-top xreset flat-timing clock-report-link clock-report-top outline-report
	$(MAKE) views handoff-reports
