Timing views and derates (V1)
=============================

Trial R3's top (run T17) met setup at its sign-off by +0.0001 ns on the pop loop, timed through the partition's
slow view, while flat timing of the same databases read that loop at -0.343 ns. This record finds why the view reads
the loop better than it is, and the change of commit c3f179f. Every session here ran on trial R3's databases (runs
L17 and T17, commit 6d24bf4), in sta or OpenROAD sessions that are not committed unless named.

Cause
-----

The flat path (``build/flat/slow.func.txt`` of trial R3) runs from ``u_link3/g_merge[2].u_merge.cand_packet[24]``
through the top's pick to ``u_link2/g_merge[2].u_merge.cand_packet[29]``; the top's part includes a ``nor3_2``
(``_19461_``) of 1.152 ns driving the long wire to the pop repeater, which the top's repair left as it was, since the
top timed the loop as met.

The partition's slow view was written again in a session with the timing model writer's debug output, which prints
each path it measures. For ``cand_pop[1]`` to ``g_link[1].g_stream[1].u_prefetch.fill[1]`` the writer measured a
data path of 1.32 ns and a clock latency of 1.80 ns; the same path in the same session, timed with the abstract's
SDC, reads 1.39 and 1.71 ns. The ratios are the SDC's derates (1.05 late, 0.95 early): the model writer of the
installed OpenSTA moves the SDC's derating factors aside while it measures (``saveSdc``, ``moveDeratingFactors`` in
its source), so every check value in a view is underated. A timer that reads the view derates its delay arcs as any
cell's: in the top, with the top's sign-off SDC, the arc from ``u_link3/clk_core`` to ``cand_packet[88]`` reads 2.388
ns, and 2.274 ns with the late cell derate set to 1. It does not derate check arcs, so the view's setup and hold
values at the partition's inputs stay short by 5% of the data path and 5% of the clock latency inside the partition.
The earlier finding (open list, ``view_setup_constraints``) of setup values 0.19 to 0.22 ns below the partition's own
timing is this: the partition's own timing there had the derates, the view had none.

Change (commit c3f179f)
-----------------------

``flow/common/model_derates.tcl`` times every input that has a check arc in a view twice, without and with the
derates of the sign-off SDC, each time against the arc's clock with a zero input delay, and adds the difference of
the worst slacks to the arc's rise and fall values. It runs after each corner's ``do-generate_abstract`` in a session
of its own (``mk/top_flow.mk``), and inside the top's own timing model session (``scripts/views/timing_model.tcl``).
A view the top is built on therefore changes, and with it the top's whole flow. On trial R3's databases:

=================  ==================  =================================  =================================
View               Corner              Setup values moved (ns)            Hold values moved (ns)
=================  ==================  =================================  =================================
partition          slow                349, +0.0946 to +0.1576            349, +0.0946 to +0.1576
partition          typical             349, +0.0596 to +0.0970            349, +0.0596 to +0.0969
partition          fast                349, +0.0407 to +0.0646            349, +0.0407 to +0.0633
top (hand-off)     slow                1,107, +0.0074 to +0.2348          1,104, +0.1612 to +0.2380
=================  ==================  =================================  =================================

The partition's step took 1 minute 28 seconds for the three corners (``make link-abstract`` with run L17's final
database), the top's slow model 52 seconds.

The pop loop in the top, read in sta with the top's sign-off SDC, its netlist of run T17 and the flow's extraction
scaled as flat timing scales it, propagated clocks:

==========================================  ============
Partition slow view                         Slack (ns)
==========================================  ============
as written by trial R3                      -0.070
with the derates' moves                     -0.220
flat timing of trial R3, same path          -0.343
==========================================  ============

The first line differs from the sign-off's +0.0001 ns since the sign-off extracts the top itself. The moved view
leaves 0.12 ns of the flat deficit: the view's clock-to-output at ``u_link3/cand_packet[88]`` is 0.04 ns earlier than
the flat path's, and its setup value at ``u_link2/cand_pop[2]`` is 0.08 ns below the flat path's (0.024 against
0.104 ns from the flat path's own arrivals). The view is measured with ideal transitions at the partition's pins,
where the top delivers up to 0.088 ns at the pop pins and 0.038 to 0.063 ns at the clock pins (read in the same
session); how much of the 0.12 ns that explains was not measured. It stays an open item (``view_setup_constraints``).

Checks of the script
--------------------

The script fails on a bad input. Run on the partition's slow view with ``/dev/null`` as the sign-off SDC:
``FAIL model_check_derates: /dev/null sets no derates`` (exit 1); on a copy of the view whose first check arc names
``scan_enable`` as its related pin: ``FAIL model_check_derates: rst_n: hold_rising to scan_enable, which is no clock's
source`` (exit 1). Two parse faults were found and fixed before the commit: a pin pattern that read across pins (the
regular expression's first quantifier set it greedy) and one that skipped every second pin (the closing line was
consumed); the second left 174 of 349 setup values unmoved.

Inter-clock uncertainty
-----------------------

The same commit closes the partition with 0.18 ns of extra uncertainty between its clocks, the figure derived from
run T16's routed top (specification, section "Clock budget"), in place of 0.15 ns. Before the change, the worst paths
between the partition's clocks on run L17's final database, read in sta with the constraint files and the flow's
extraction scaled per corner:

=====================  ==========  =========
Clocks                 Slow setup  Fast hold
=====================  ==========  =========
clk_link to clk_core   +0.849      +0.370
clk_core to clk_link   +5.227      +0.105
clk_bin to clk_core    +0.238      +0.616
clk_link to clk_bin    +8.209      +0.814
clk_bin to clk_link    +7.426      +0.172
=====================  ==========  =========

(no path from ``clk_core`` to ``clk_bin`` registers). Each loses 0.03 ns with the new figure.

Top on the moved views (run T18x)
---------------------------------

Trial R3's folder (commit 6d24bf4) was given the view step of commit c3f179f (its ``mk/top_flow.mk``,
``mk/views.mk``, ``scripts/views/timing_model.tcl`` and ``flow/common/model_derates.tcl``, with the partition's
constraints and database of run L17 unchanged, so 0.15 ns of inter-clock uncertainty), and ``make link-abstract`` then
``make top-eco`` were run in it. The partition's views were moved as in the table above. The top's repair after its
global route ended at -0.210 ns (flow log, global-route parasitics; trial R3's run T17: -0.081 ns), at
``u_status_counters.count[150]``'s scan input, not on the pop loop. The machine was replaced while the top's detailed
route ran, and no later figure of run T18x was read; its database is lost. The next release trial builds the same step
from its own partition.
