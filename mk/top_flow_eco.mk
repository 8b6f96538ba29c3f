# ECO stage on the routed top (variant "eco"): the repair of flow/common/eco.tcl, then a
# route of the repaired database (TOP_ECO_ROUTE below). The top's divided clocks take their
# latency through the dividers, which mixes the corners when several are loaded, so setup
# and hold are repaired in sessions of one corner each.

TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/eco
TOP_ECO_INPUTS := $(TOP_CONFIG) $(TOP_SDC) flow/common/eco.tcl flow/common/eco_rounds.sh flow/common/eco_held.sh \
  flow/common/eco_held.py flow/common/eco_held.tcl flow/common/fastroute.tcl
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
# The repair sessions: setup at the slow corner, hold at the fast corner and then at the
# slow corner too, where the partitions' uplink inputs need more hold (run T14's route
# left 22 of them short by up to 0.287 ns at the slow corner alone).
TOP_ECO_SESSIONS := "CORNERS=slow ECO_STEPS=setup" "CORNERS=fast ECO_STEPS=hold" "CORNERS=slow ECO_STEPS=hold"
# TOP_ECO_ROUTE: "held" runs the held rounds, which keep every wire they do not have to
# move; "full" routes every signal net again after the repair, as runs T10, T11 and T14
# did, which moved the paths that the repair had met by 0.6 to 1.3 ns. The held route did
# not converge on run T14's 164 changed cells (34 violations after its first pass, 87 in a
# second that kept the first pass's wires). Since the repair after the global route, the
# base route meets setup at sign-off (run T15x: +0.091 ns) and leaves the ECO 22 hold
# misses at the uplink inputs and 6 slew pins, so the held route is the default again.
TOP_ECO_ROUTE ?= held
TOP_ECO_ROUNDS ?= 1
# Each held round's repair times its own new nets by estimate, so a second round would
# repair them again on their routed wires; at the top a held pass takes about 40 minutes.
TOP_HELD_ROUNDS ?= 1

.PHONY: top-eco

top-eco: $(TOP_ECO)/6_final.gds

ifeq ($(TOP_ECO_ROUTE),held)
$(TOP_ECO)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ORFS)" flow/common/eco_held.sh $(TOP_RESULTS) $(TOP_ECO) $(TOP_HELD_ROUNDS) $(TOP_ECO_SESSIONS)
else
$(TOP_ECO)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ORFS)" flow/common/eco_rounds.sh $(TOP_RESULTS) $(TOP_ECO) $(TOP_ECO_ROUNDS) $(TOP_ECO_SESSIONS) \
	  "CORNERS=slow ECO_STEPS=route"
endif

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb | check-link-views
	$(TOP_ECO_ORFS) do-6_report do-gds
