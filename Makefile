SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1

THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: check bench bench-link mutants early floorplan-check cases clean

include $(sort $(wildcard mk/*.mk))

# regression run by CI
check: bench link-gpl floorplan-check early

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
