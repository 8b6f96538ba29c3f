# ECO stage on the routed partition: repair against extracted parasitics in rounds that
# route every signal net again (variant "reroute", flow/common/eco_rounds.sh), then a held
# round (variant "eco", flow/common/eco_held.sh) that routes only the nets its repair
# changed and keeps every other wire; the flow's own final report and GDS follow.

LINK_REROUTE := $(LINK_WORK)/results/ihp-sg13g2/zrtr_link/reroute
LINK_HELD := $(LINK_WORK)/results/ihp-sg13g2/zrtr_link/held
LINK_ECO := $(LINK_WORK)/results/ihp-sg13g2/zrtr_link/eco
LINK_ECO_INPUTS := $(LINK_CONFIG) $(LINK_SDC) flow/common/eco.tcl flow/common/cut_resistance.tcl flow/common/eco_extract.tcl flow/common/eco_rounds.sh flow/zrtr_link/global_route.tcl \
  flow/zrtr_link/fastroute.tcl flow/common/fastroute.tcl mk/link_eco.mk
LINK_HELD_INPUTS := $(LINK_ECO_INPUTS) flow/common/eco_held.sh flow/common/eco_held.py flow/common/eco_held.tcl \
  flow/common/eco_antenna.tcl
LINK_LOOP_INPUTS := $(LINK_HELD_INPUTS) flow/zrtr_link/eco_loop.tcl
LINK_REROUTE_ORFS = $(LINK_ORFS) FLOW_VARIANT=reroute
LINK_HELD_ORFS = $(LINK_ORFS) FLOW_VARIANT=held
LINK_ECO_ORFS = $(LINK_ORFS) FLOW_VARIANT=eco
# Each round repairs against the route of the last and routes again. The first round's
# new nets are timed without wires, so its route can miss where the repair met (run L13:
# +0.096 ns repaired, -1.331 ns routed); a second round sees them routed. Each full new
# route still moved the paths that its repair had met (run L15: +0.119 ns repaired,
# -0.390 ns routed), so the last round keeps the route and changes only the repaired nets.
LINK_ECO_ROUNDS ?= 2
# The held rounds' repair times its own new nets by estimate (run L16's first held round:
# +0.119 ns repaired, -1.015 ns routed, on a new size-1 fanout buffer), so each further
# round repairs them again on their routed wires.
LINK_HELD_ROUNDS ?= 3
# The held route checks antennas only on a pass without violations, and runs the router
# for 16 iterations a pass. In release trial R6's first held round every pass's route came
# near (21, 18, 3, 30, 7 and 25 violations after 8 iterations, the third still falling),
# and each antenna repair's new route then raised the count (the third pass's 3 to 12);
# six passes left 34 (shorts and Metal2 to Metal5 spacing around a few long nets). With
# these two (trial R7), the passes left 15, 5, 6, 2, 3 and 0 violations, and the sixth
# pass's route ended clean but one net stayed over the Metal2 antenna ratio after three
# diodes: a net still over a ratio now counts as the pass's violation and is routed again
# in the next pass, in up to eight passes.
# The full-route rounds can leave a net over an antenna ratio that their repairs' diodes do
# not protect (release trial R6: two nets, one a scan input reached by 283 um of straight
# Metal2), and the held rounds keep that wire: their repair puts a repeater halfway along
# each such connection first (ECO_ANTENNA_REPEATERS, flow/common/eco_antenna.tcl).
# A pass that routes the same nets as the last one, among the same kept wires, gives the
# same route: trial E22's first held round left 22, 3, 1, 1 and 1 violations, the last
# three the same Metal3 spot between two routed nets at an SRAM's corner. Routing again
# the nets near the spots (ECO_HELD_NEAR = 0.5, doubling each pass) made the passes
# diverge (trial R10: 22, 7, 7, 36), as did keeping each pass's wires as well
# (ECO_HELD_CARRY, trial E24: 22, 8, 4, 8, 34), and a router seed per pass changed nothing
# (trial E23). More router iterations did not clear the first pass (trial E25: 16 left
# after 62 of 64). Only a pass that would repeat the last one routes again the kept nets
# nearest the last pass's spots (ECO_HELD_STUCK_NEAR = 0.5 um, doubling until one is
# found): in trial E26 the fourth pass took one kept net within 1 um of E22's spot, and
# the fifth pass's route ended without violations before its antenna repairs, which left
# two; the sixth left one net over a ratio at a repeater's input (runs/release_trial).
# Every repair session legalizes what it changed with the other cells locked. In the held
# rounds a resize that the legalizer moved more than 10 um is taken back (ECO_MOVE_LIMIT,
# flow/common/eco.tcl): in release trial R11 five resized cells moved 28 to 193 um and the
# first held round's route read -0.656 ns where its repair had read -0.302. The full-route
# rounds route every net again around the moved cells and keep the moves: with the limit
# there too (trial R12) they took back 50 resizes and ended at -0.687 ns, against -0.315
# without it (trial R6, the same base). A size made for a slew or capacitance limit is kept
# wherever it lands (trial E39 on release trial R13's partition: seven SRAM inputs over
# their slew limit with the sizes taken back, none with them kept).
# The setup repair leaves out buffer removal (ECO_SETUP_SKIP, flow/common/eco.tcl): release
# trial R15's second held round stopped with a segmentation fault in repair_timing's first
# move, an UnbufferMove whose slew estimate crashed in Resizer::stitchTrees, on its only
# endpoint within the margin (+0.045 ns against 0.1).
LINK_ECO_SESSION := ECO_GRT_WARMUP=1 ECO_SETUP_SKIP=buffer_removal
LINK_HELD_SESSION := $(LINK_ECO_SESSION) ECO_MOVE_LIMIT=10 ECO_ANTENNA_REPEATERS=1
# After the third round a check session times the routed result on its own extraction, and
# up to three further rounds follow while it reads a miss (ECO_HELD_EXTRA, flow/common/eco_held.sh):
# trial E47's third round put a buffer ahead of an SRAM's A_CLK for a slew limit, timed
# it without its wires (hold +0.028 ns by its estimate), and the sign-off read -0.075 ns.
# On E47's database (trial E48) the check read that -0.075 ns, the fourth round met hold
# and left an SRAM input at its slew limit, and after the fifth round (its resize for that
# input moved 101 um by the legalizer) a flip-flop's 680 um connection, under its limit
# before, read 306.5 fF against 300: a round can leave a new miss of its own, so the
# rounds may go on to a sixth.
LINK_HELD_SETTINGS := ECO_HELD_ANTENNA_LAST=1 ECO_HELD_ITERATIONS=16 ECO_HELD_ANTENNA_NAMED=1 ECO_HELD_PASSES=8 \
  ECO_HELD_STUCK_NEAR=0.5 ECO_HELD_EXTRA=3

.PHONY: link-eco

link-eco: $(LINK_ECO)/6_final.gds

$(LINK_REROUTE)/6_final.odb: $(LINK_RESULTS)/6_final.gds $(LINK_STAMPS)/eco
	ECO_MAKE="$(LINK_REROUTE_ORFS)" flow/common/eco_rounds.sh $(LINK_RESULTS) $(LINK_REROUTE) $(LINK_ECO_ROUNDS) "ECO_STEPS=setup,hold,route $(LINK_ECO_SESSION)"
	$(LINK_REROUTE_ORFS) do-6_report

$(LINK_HELD)/6_1_fill.odb: $(LINK_REROUTE)/6_final.odb $(LINK_STAMPS)/held
	$(LINK_HELD_SETTINGS) ECO_MAKE="$(LINK_HELD_ORFS)" flow/common/eco_held.sh $(LINK_REROUTE) $(LINK_HELD) $(LINK_HELD_ROUNDS) "ECO_STEPS=setup,hold $(LINK_HELD_SESSION)"

# The pop loop round: a held round whose repair takes the top's load on the candidate pins
# and tighter loop budgets (flow/zrtr_link/eco_loop.tcl), checked against the partition's
# own constraints as the held rounds are, with up to three further rounds on a miss. Its
# resized port buffers keep their size wherever they land (ECO_MOVE_PORT_DRIVERS,
# flow/common/eco.tcl).
$(LINK_ECO)/6_1_fill.odb: $(LINK_HELD)/6_1_fill.odb $(LINK_STAMPS)/loop
	$(LINK_HELD_SETTINGS) ECO_HELD_FROM=6_1_fill ECO_MAKE="$(LINK_ECO_ORFS)" flow/common/eco_held.sh $(LINK_HELD) $(LINK_ECO) 1 \
	  "ECO_STEPS=setup,hold $(LINK_HELD_SESSION) ECO_SDC_OVERLAY=flow/zrtr_link/eco_loop.tcl ECO_MOVE_PORT_DRIVERS=1"

$(LINK_ECO)/6_final.gds: $(LINK_ECO)/6_1_fill.odb
	$(LINK_ECO_ORFS) do-6_report do-gds
