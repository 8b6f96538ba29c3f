# ECO stage on the routed top (variant "eco"), as on the partition (flow/common/eco.tcl). The
# top's divided clocks take their latency through the dividers, which mixes the corners
# when several are loaded, so setup and hold are repaired in sessions of one corner each.

TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/eco
TOP_ECO_INPUTS := $(TOP_CONFIG) $(TOP_SDC) flow/common/eco.tcl flow/common/eco_rounds.sh flow/common/fastroute.tcl
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
# One round: runs T10 and T11 took one, since each round's full new route takes about 40
# minutes at the top and moves the paths that its repair met (runs/eco_incremental).
TOP_ECO_ROUNDS ?= 1

.PHONY: top-eco

top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ORFS)" flow/common/eco_rounds.sh $(TOP_RESULTS) $(TOP_ECO) $(TOP_ECO_ROUNDS) \
	  "CORNERS=slow ECO_STEPS=setup" "CORNERS=fast ECO_STEPS=hold" "CORNERS=slow ECO_STEPS=route"

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb | check-link-views
	$(TOP_ECO_ORFS) do-6_report do-gds
