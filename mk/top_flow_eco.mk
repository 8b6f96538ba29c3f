# ECO stage on the routed top (variant "eco"): the repair of flow/common/eco.tcl, then a
# route of the repaired database (TOP_ECO_ROUTE below). The top's divided clocks take their
# latency through the dividers, which mixes the corners when several are loaded, so setup
# and hold are repaired in sessions of one corner each.

TOP_ECO_ROUTED := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/eco_route
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/zrtr_top/eco
TOP_ECO_INPUTS := mk/top_flow_eco.mk $(TOP_CONFIG) $(TOP_SDC) flow/common/eco.tcl flow/common/cut_resistance.tcl flow/common/eco_extract.tcl flow/common/eco_rounds.sh flow/common/eco_held.sh \
  flow/common/eco_held.py flow/common/eco_held.tcl flow/zrtr_top/fastroute.tcl \
  flow/zrtr_top/eco_session.sh flow/zrtr_top/eco_mode.tcl flow/zrtr_top/clock_pins.tcl constraints/zrtr_top.shift.sdc
TOP_ECO_ROUTED_ORFS = flow/zrtr_top/eco_session.sh $(TOP_ORFS) FLOW_VARIANT=eco_route
TOP_ECO_ORFS = flow/zrtr_top/eco_session.sh $(TOP_ORFS) FLOW_VARIANT=eco
# The repair sessions: setup at the slow corner, hold at the fast corner and then at the
# slow corner too, where the partitions' uplink inputs need more hold (run T14's route
# left 22 of them short by up to 0.287 ns at the slow corner alone).
# The setup session leaves out repair_design (ECO_REPAIR_DESIGN=0 in flow/common/eco.tcl):
# on run T15's route its margins and estimates added 83 buffers for 6 slew pins over the
# limit, and its routed wires left the datapath reset at -0.354 ns. It balances the
# partitions' clock pins on the extracted wires and brings each clock's own registers to its
# partitions' sinks (ECO_LINK_PINS=1, flow/zrtr_top/clock_pins.tcl): run T15's route had left
# a partition's pins 0.12 to 0.16 ns apart against 0.1. It repairs setup to a margin of 0.25 ns
# by sizing only (ECO_SETUP_SKIP), since a route along the same guides moved the weakly
# driven slot_enable paths by up to 0.18 ns with no change on them (run T15: +0.116 ns,
# its trial E14: -0.063 ns, trial T16x with a margin of 0.1: -0.056 ns).
# Each partition's clock pins are balanced to 0.07 ns: in release trial R13, at 0.08, the
# route moved u_link1's from 0.077 ns apart (the ECO's reading) to 0.108 ns (the clock
# report's), against 0.1; the other three moved by 0.009 ns or less.
# Hold is repaired in shift mode too, at both corners (ECO_SDC, flow/zrtr_top/eco_mode.tcl
# through flow/zrtr_top/eco_session.sh): the routed database's constraints are the
# functional mode's, and release trial R13's top missed shift-mode hold by 0.026 ns at the
# slow corner (scan_in[4] to u_link0/scan_in[0]). On R13's final top the two sessions added
# three hold cells, on scan inputs only (trial E41).
# The setup session starts and ends an incremental global route before its repair
# (ECO_GRT_WARMUP, as the partition's sessions do): in trial E48's top its first move, a
# pin swap, stopped the session with a segmentation fault in GlobalRouter::addDirtyNet, the
# fault that release trial R2's partition met without it.
TOP_ECO_SESSIONS := "CORNERS=slow ECO_STEPS=setup ECO_REPAIR_DESIGN=0 ECO_LINK_PINS=1 ECO_LINK_PINS_SPREAD=0.07 SETUP_SLACK_MARGIN=0.25 ECO_SETUP_SKIP=buffering,gate_cloning,buffer_removal ECO_GRT_WARMUP=1" \
  "CORNERS=fast ECO_STEPS=hold" "CORNERS=slow ECO_STEPS=hold" \
  "CORNERS=slow ECO_STEPS=hold ECO_SDC=constraints/zrtr_top.shift.sdc" "CORNERS=fast ECO_STEPS=hold ECO_SDC=constraints/zrtr_top.shift.sdc"
# TOP_ECO_ROUTE: "held" runs the held rounds, which keep every wire they do not have to
# move; "full" routes every signal net again after the repair. The held route did not
# converge at the top: run T14's 164 changed cells left 34 and then 87 violations, and
# run T15's 150 (83 buffers of repair_design among them) 26 and then 40; with 60 hold
# buffers and 3 resized drivers it left 1 violation in its first pass and 1, 4 and 5 in
# the three after it (the fifth was stopped). A full route with a new global route (TOP_ECO_KEEP=none, runs
# T10, T11 and T14) moved the paths that the repair had met by 0.6 to 1.3 ns; along the
# base route's guides (TOP_ECO_KEEP=guides) run T14's repair moved by 0.86 ns (to -0.841
# from +0.018, its repair_design's new nets misjudged by their estimate) and run T15's
# hold repair by at most 0.15 ns. The top therefore routes in full along the guides. One
# round: run T15's met setup (+0.071 ns) and hold with no pin over a limit, and a second
# round's setup session on such a database stopped in repair_timing (segmentation fault
# in the global router's callback on a resized cell, GRouteDbCbk::instItermsDirty).
TOP_ECO_ROUTE ?= full
# TOP_ECO_KEEP: what the "full" route keeps of the base route (ECO_ROUTE_KEEP in
# flow/common/eco.tcl): "guides" routes every wire again along the base route's guides,
# "none" makes a new global route too.
TOP_ECO_KEEP ?= guides
TOP_ECO_ROUNDS ?= 1
# Each held round's repair times its own new nets by estimate, so a second round would
# repair them again on their routed wires; at the top a held pass takes about 40 minutes.
TOP_HELD_ROUNDS ?= 1

.PHONY: top-eco

top-eco: $(TOP_ECO)/6_final.gds

ifeq ($(TOP_ECO_ROUTE),held)
$(TOP_ECO_ROUTED)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ROUTED_ORFS)" flow/common/eco_held.sh $(TOP_RESULTS) $(TOP_ECO_ROUTED) $(TOP_HELD_ROUNDS) $(TOP_ECO_SESSIONS)
else
$(TOP_ECO_ROUTED)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	ECO_MAKE="$(TOP_ECO_ROUTED_ORFS)" flow/common/eco_rounds.sh $(TOP_RESULTS) $(TOP_ECO_ROUTED) $(TOP_ECO_ROUNDS) $(TOP_ECO_SESSIONS) \
	  "CORNERS=slow ECO_STEPS=route ECO_ROUTE_KEEP=$(TOP_ECO_KEEP)"
endif

$(TOP_ECO_ROUTED)/6_final.odb: $(TOP_ECO_ROUTED)/6_1_fill.odb
	$(TOP_ECO_ROUTED_ORFS) do-6_report

# The last misses: the routed result is sized once more, to a 0.1 ns margin on its own
# extraction, and only the nets that this changed are routed, every other wire kept
# (ECO_ROUTE_KEEP=wires, with the extraction in a session of its own so that the database
# keeps the router's wires, runs/eco_incremental). A new route of every net moved the
# paths that the first round had repaired: in trial E49 its setup session read at least
# +0.156 ns everywhere after sizing, and the sign-off -0.038 ns at one reference register.
TOP_ECO_FIX_SESSIONS := "CORNERS=slow ECO_STEPS=setup ECO_REPAIR_DESIGN=0 ECO_LINK_PINS=1 ECO_LINK_PINS_SPREAD=0.07 SETUP_SLACK_MARGIN=0.1 ECO_SETUP_SKIP=buffering,gate_cloning,buffer_removal ECO_GRT_WARMUP=1 ECO_EXTRACT_APART=1 ECO_LIMIT_MARGIN=2" \
  "CORNERS=fast ECO_STEPS=hold ECO_EXTRACT_APART=1" "CORNERS=slow ECO_STEPS=hold ECO_EXTRACT_APART=1" \
  "CORNERS=slow ECO_STEPS=hold ECO_SDC=constraints/zrtr_top.shift.sdc ECO_EXTRACT_APART=1" \
  "CORNERS=fast ECO_STEPS=hold ECO_SDC=constraints/zrtr_top.shift.sdc ECO_EXTRACT_APART=1" \
  "CORNERS=slow ECO_STEPS=route ECO_ROUTE_KEEP=wires"

# Each further round sizes again what the last one's route of its changed nets left short.
# Slew and capacitance are mended to 2% under their limits (ECO_LIMIT_MARGIN), since in trial
# E49 the second round read a buffer under its 300 fF that the sign-off read at 300.8 fF.
TOP_ECO_FIX_ROUNDS ?= 3

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO_ROUTED)/6_final.odb $(TOP_STAMPS)/eco
	ECO_ROUTE_RETRIES=2 ECO_MAKE="$(TOP_ECO_ORFS)" flow/common/eco_rounds.sh $(TOP_ECO_ROUTED) $(TOP_ECO) $(TOP_ECO_FIX_ROUNDS) \
	  $(TOP_ECO_FIX_SESSIONS)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb | check-link-views
	$(TOP_ECO_ORFS) do-6_report do-gds
