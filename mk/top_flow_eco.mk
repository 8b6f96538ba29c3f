# ECO stage on the routed top (variant "eco"): the repair of flow/common/eco.tcl, then the
# held route of flow/common/eco_held.sh, which routes only the nets that the repair changed
# and keeps every other wire. The top's divided clocks take their latency through the
# dividers, which mixes the corners when several are loaded, so setup and hold are
# repaired in sessions of one corner each.

TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/eco
TOP_ECO_INPUTS := $(TOP_CONFIG) $(TOP_SDC) flow/common/eco.tcl flow/common/eco_held.sh flow/common/eco_held.py \
  flow/common/eco_held.tcl flow/common/fastroute.tcl
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
# Runs T10 and T11 routed every signal net again after the repair, which took about 40
# minutes and moved the paths that the repair had met (T11: met before, -0.636 ns after).
# Each held round's repair times its own new nets by estimate, so a second round repairs
# them again on their routed wires.
TOP_HELD_ROUNDS ?= 2

.PHONY: top-eco

top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ORFS)" flow/common/eco_held.sh $(TOP_RESULTS) $(TOP_ECO) $(TOP_HELD_ROUNDS) \
	  "CORNERS=slow ECO_STEPS=setup" "CORNERS=fast ECO_STEPS=hold"

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb | check-link-views
	$(TOP_ECO_ORFS) do-6_report do-gds
