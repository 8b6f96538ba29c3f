Release 1.0
===========

Release 1.0 of Zebulonite-RTR is the state of this note's commit 4656e5c; the tag ``v1.0`` that the note once named
is not held by this repository. Its figures are those of partition run L15 and top run T11, built by the make rules of commit 0b5a73b, which the release keeps unchanged but for the top's ECO rounds (one, as
run T11 was made), through the ECO stage and ``signoff run`` of each level. The design is
not signed off: ``signoff run`` fails at both levels, and every open item is listed below and in ``signoff/pending``.

Views
-----

``make views`` writes the hand-off into ``build/views`` from the final databases of both levels, and
``make handoff-reports`` the timing, port-budget and clock reports into ``build/views/reports``. Nothing of it is
committed. Short excerpts of the reports of run T11 are in ``runs/handoff``.

=====================  ==========================================================================================
Level                  Views
=====================  ==========================================================================================
``zrtr_top``           GDS with the partitions and SRAMs merged, LEF abstract, Liberty at the slow, typical and
                       fast corners (one session each), Verilog netlist with and without supply pins, SPEF per
                       corner, SDC for the functional and shift modes
``zrtr_link``          the same set, with the LEF and Liberty exactly as the top was built on them
=====================  ==========================================================================================

Each SDC is read back into the timer on its netlist, and an object that matches nothing fails the target. The
partition's views carry the checksum of the database that they were made from, and ``make views`` fails when it is
not the partition's final database.

Open items
----------

=========================  ==============================================================================================
Item                       Figure (runs L15 and T11)
=========================  ==============================================================================================
partition setup            -0.390 ns at the slow corner, 34 endpoints, between the link and core clocks
partition slew             0.617 ns at two SRAM address pins, against the SRAM's 0.595 ns
top setup                  -0.636 ns at the slow corner, 55 endpoints, partition outputs to the formatters
top capacitance            two pins at 318.7 and 316.8 fF, against 300
top clock slew             175.4 ps at one pin at the typical corner, against 150
top IR drop                1.10% on VDD, against the top's 1.0% share
levels                     the top can't take the partition as signed off while the partition's run fails
flat timing                -0.732 ns at the slow corner across the hierarchy
inter-clock uncertainty    0.173 ns derived from the routed top, against the 0.15 ns the partition was closed with
hold between clocks        311 delay cells hold the partition's paths between its clocks
mutants                    one survivor at the top and two in the partition, argued in ``signoff/pending``
hand-off timing            the views are timed with the flow's scaled parasitics, which read worse than the sign-off
test-mode capture          not constrained at either level; the Liberty views cover the functional mode only
DRC density                not checked by the sign-off's DRC nor by the project
=========================  ==============================================================================================

Not done for this release
-------------------------

The release was not tried from a clean clone with ``make signoff``. That run takes about five hours on this machine
(the partition's flow, its ECO and sign-off, then the top's, with DRC most of the top's sign-off), and it did not fit
the session in which the release was made. The figures above come from the same make rules run stage by stage in one
build folder, with the top's flow restarted once at its clock-tree stage after a log file was lost.

After release 1.0
-----------------

Release trials of the later make rules (``runs/release_trial``): ``make signoff`` from a clean clone of commit aa4a315
on 12 pinned threads (trial R1) stopped after 67 minutes in the partition's first held ECO round, on a Metal2 antenna
ratio of 318.78 (200 allowed) on a net of a buffer that ``repair_design`` had added for a fanout that only antenna
diodes put over the limit. Trial R2 (commit ee53485, such nets held from ``repair_design``) stopped after 55 minutes in
the same round with a segmentation fault in ``repair_timing``. Trial R3 (commit 6d24bf4, an incremental global route
started and ended before each partition repair) ran through in 141 minutes 38 seconds: SIGNOFF PASS at the partition
(run L17: setup +0.108 ns, hold +0.047 ns) and at the top (run T17: setup +0.0001 ns, hold +0.056 ns), the project's
clock report, outline report, floorplan check, scan shift and four-state reset pass, flat timing across the hierarchy
misses by 0.343 ns, and the views and hand-off reports were written without an error. No release tag carries it yet, and the tables of this note above are release 1.0's.

The commits after trial R3 close the partition with 0.18 ns of extra uncertainty between its clocks, move the timing
views' setup and hold values by the sign-off's derates, and change the partition's ECO. Trials R4 to R12 of them
(commits c3f179f to 9b4ddab) stopped in the partition's ECO or left it short of setup (-0.315 ns after the full-route
rounds of trials R6 and R10, commits bc7ddb2 and 0a78ff7). The cause was the flow's wire estimates (``runs/rc_fit``); commit f1e74b7 fits
them to the kit's extraction. Trial R13 (a clean clone of f1e74b7, its held rounds run again at fe960af in the same
folder) met setup (+0.102 ns) and hold (+0.052 ns) at the partition and setup (+0.105 ns) at the top by ``signoff
run`` outside make, but neither level is signed off: seven SRAM inputs over their slew limit and the record check at
the partition, hold in shift mode (-0.026 ns) and two clock targets at the top, and flat timing -0.132 ns. No release can be made from
these commits until a ``make signoff`` of one commit passes.

Release trial R14 (``runs/release_trial``) built the partition by make from a clean clone of commit 5eddd9f and the top
by make in the same clone brought to commit 871cdd4, which changed no input of the partition, then ran ``make
signoff`` at commit 9e03548 (12 pinned threads, empty HOME). The partition gives SIGNOFF PASS (setup +0.102 ns, hold
+0.051 ns, its SRAM inputs within their slew limit, its record check passing). The top gives SIGNOFF FAIL: setup
-0.023 ns at one endpoint on the pop loop, where one ``sg13g2_nor3_2`` drives 440 um to the repeater before
``u_link2``, and the record check (874 excepted endpoints against run T16's 870; ``runs/signoff.csv`` has since been written from
R14's top, whose ``signoff run --record`` fails on setup only). Its shift-mode hold (+0.075 ns) and
every clock target are met. The project's checks ran by make beside ``make signoff`` once the top's slack check
had failed, and the views and hand-off reports after it had stopped: all pass but flat timing (-0.155 ns setup on the pop loop, -0.003 ns hold). ``runs/handoff`` holds R14's
hand-off reports. No release is made from it, since the top is not signed off
(open items ``top_setup``, ``flat_timing`` and ``release_records``). R14's clock targets were judged on nominal
arrivals; under the sign-off's OCV derates its clk_core reaches its earliest sink at 4.136 ns and clk_link its
latest at 5.138 ns, outside the 4.2 to 5.1 ns window.

Commit 06abb79 changes the RTL: the prefetch loop takes five core cycles at ``PREFETCH_DEPTH`` 3, where the six-cycle
loop at depth 2 gave one link a third of a packet per core cycle, and each reset synchronizer ends in a third stage
without a clear. The partition's outline grows to 830 by 1,236.06 um. Every figure above is of the RTL before it, and
no layout of the new RTL has been through ``make signoff`` yet (release trial R15, ``runs/relayout``).

On the new RTL, trial E49's partition and trial E49b's top give SIGNOFF PASS in ``signoff run --record`` (partition
setup +0.132 ns, hold +0.022 ns; top setup +0.097 ns, hold +0.068 ns), but both were laid out partly outside make.
Release trial R17 (a clean clone of commit c7c9aaa by make) built the partition through its pop loop round, and its
``signoff run`` gives SIGNOFF PASS (setup +0.131 ns, hold +0.033 ns); its top by make was stopped in its ECO's fix rounds, before a sign-off. The README's figures and the
integration notes' tables are E49's and E49b's, with R17's beside the partition's own and R18's clock figures
beside E49b's. Release trial R18 (a clean clone of commit 223a2bf by make, both levels) repeats R17's partition, and
its top gives SIGNOFF FAIL on one clock buffer output over the fanout limit (``top_leaf_split_fanout``), with setup
+0.110 ns and hold +0.093 ns; its clock report misses 8 targets (``top_clock_window``). No release is made until a
``make signoff`` of one commit passes at both levels (``release_records``).

Commit c420de9 changes the ECO stage of both levels: after its repair it routes only the nets that the repair
changed and keeps every other wire (``runs/closure_third``). Its partition, run L16, gives SIGNOFF PASS, which
closes the release's partition setup and partition slew items.

Run T14 (flow of commit 2ec8947, ECO of commit 04dbefb) is the top built on run L16's views (``runs/closure_fourth``).
Its sign-off is SIGNOFF OPEN: DRC, LVS, antenna, clocks (66.3 ps of clock slew), IR drop (0.089% on VSS, 0.086% on
VDD) and ``levels`` pass, which closes the release's top IR, clock-slew and levels items, and setup (-1.317 ns),
recovery (-0.002 ns), 12 slew and 3 capacitance pins remain open. The held route does not converge at the top, so
run T14's ECO routes every signal net again. No release carries runs L16 and T14.

Run T15 (make rules of commit b8e588e: the repair on the global route's parasitics of commit 0789383, and an ECO that
leaves out ``repair_design`` and routes every signal net again along the base route's guides) is the top built on run
L16's views (``runs/closure_fifth``). Its sign-off is SIGNOFF PASS: setup +0.071 ns, hold +0.068 ns, recovery
+2.295 ns, no pin over a slew or capacitance limit, clock slew 78.8 ps, IR drop 0.090% on VSS and 0.087% on VDD,
power 137.57 mW, DRC, LVS, antenna and ``levels`` clean, which closes the release's top setup, recovery, slew and
capacitance items.

Run T16 (make rules of commit fbeb28b: the same base as run T15, and an ECO that also balances the partitions' clock
pins on the extracted wires and sizes setup paths to a 0.25 ns margin) gives SIGNOFF PASS too: setup +0.107 ns, hold
+0.054 ns, recovery +2.317 ns, no pin over a limit, clock slew 72.5 ps, IR drop 0.090% and 0.087%, power 137.57 mW,
DRC, LVS, antenna and ``levels`` clean; the project's clock report meets every target (partition clock pins within
0.042 ns). Still open: flat timing across the hierarchy (-0.129 ns) and the hand-off reports' timing on the flow's
parasitics. No release carries runs L16 and T16 yet: a release after 1.0 needs a clean-clone ``make signoff`` whose
figures match the README. ``make views`` on the current build pairs run L16's partition with run T16's top, which
was built on its views (``runs/handoff``).
