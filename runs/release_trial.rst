Release trials
==============

The release is tried as a new user would: a clean clone of the repository in a folder of its own, an empty home
folder and a bare environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME``), and ``make signoff`` on 12 threads pinned to
12 of the machine's 15 cores (``taskset -c 0-11 make signoff THREADS=12 LINK_CORES=12 TOP_CORES=12``).

Trial R1 (commit aa4a315)
-------------------------

Started from a clean clone of commit aa4a315; it stopped after 66 minutes 57 seconds, in the first held round of the
partition's ECO, when the round's last session found the held route over an antenna rule:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [ERROR FLW-0952] the held route broke antenna rules: see 6_held_antenna.log
   make: *** [mk/link_eco.mk:33: build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_1_fill.odb] Error 2

The net, ``net7641``, was new: the round's ``repair_design`` had found one slew and four fanout violations and put 7
buffers on 5 nets. Four of the five nets were over the fanout limit of 8 only with their antenna diodes, which the
resizer counts as loads and the sign-off does not (the round's fanout report: 15, 13, 12, 10 and 10 loads). One new
buffer, ``fanout7641``, stood 300 um north of its driver ``fanout7642``, at the partition's west edge, and the held
route ran the net on 287 um of Metal2 (x 45.6 um, y 127 to 414 um): cumulative Metal2 ratio 322.5 at the buffer's
input against 200. The scratch session's three rounds of diodes placed them 34 to 60 um from the pin, where the rows
had room, and joined them above Metal2: the ratio stayed at 318.78 with seven diodes on the net. On the round's
scratch database, three more repairs each left the violation (jumpers only: none inserted; diodes at a margin of 30,
one and three iterations).

Two repairs of the cause were tried on trial R1's partition, from its full-route ECO result, in a folder of their own:

===========================================  ===================================================================
Held rounds                                   Result
===========================================  ===================================================================
``repair_design`` left out                    segmentation fault in the setup session's ``repair_timing`` at its
(``ECO_REPAIR_DESIGN=0``, as at the top)      first sizing move (``GRouteDbCbk::instItermsDirty``, the top's
                                              second-round crash)
nets over the fanout limit only with their    the three held rounds passed: round 1 held 4 of 5 nets, repaired
diodes held from ``repair_design``            -0.480 to +0.096 ns by its estimate and routed 18 changed nets (17
(``eco_hold_diode_fanout``)                   violations after the first pass, none after the second, no antenna
                                              violation); rounds 2 and 3 read +0.125 ns setup and +0.034 ns hold
                                              on the extracted route and changed nothing
===========================================  ===================================================================

The second is commit ee53485's rule: ``flow/common/eco.tcl`` marks those nets dont-touch while ``repair_design``
runs. The held rounds of this table ran on 12 and then 3 threads of the machine and were not taken to a sign-off.

Trial R2 (commit ee53485)
-------------------------

Started at once from a clean clone of commit ee53485, in the same way. The partition's flow up to its base route
repeated trial R1's exactly (``base/5_route.odb`` and ``base/6_final.odb`` of equal checksums). Its full-route ECO
rounds held 3 of 4 and then 10 of 10 nets over the fanout limit from ``repair_design``. The first held round then
stopped after 55 minutes of the trial:

.. code-block:: text

   ECO: 10 nets over the fanout limit, 10 of them only with their antenna diodes, held from repair_design
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

``repair_design`` had nothing left to change, and ``repair_timing``'s first sizing move crashed in the global router's
callback, as the top's second ECO rounds had (trial E17r2, run T15) and as trial R1's partition did with
``repair_design`` left out. Tried on trial R2's partition, from its full-route ECO result, each in a folder of its own:

===========================================  ===================================================================
Setup session                                 Result
===========================================  ===================================================================
the global-route guides cleared first         the same crash, from ``dbITerm::disconnect`` in a pin swap
``estimate_parasitics -placement`` before     ``EST-0104`` (inconsistent parasitics state) in ``repair_design``
the extraction's parasitics are read
an incremental global route started and       ran through: 4 cells resized, -0.228 to +0.116 ns by the repair's
ended before the repair (``ECO_GRT_WARMUP``)  estimate
===========================================  ===================================================================

With the warm-up, the three held rounds of that trial (12 and then 3 threads) passed: round 1 repaired -0.228 to
+0.116 ns by its estimate and routed 15 changed nets (22, 4 and 0 violations over three passes, no antenna
violation), round 2 read +0.116 ns setup and +0.051 ns hold on its extraction and routed 2 nets, round 3 changed
nothing. Its third round's route stopped on ``DRT-0626`` with no net to route and the pass read the last report's
count, as run L16's third round had (open list, ``held_route_empty_pass``).

Commit 6d24bf4 sets ``ECO_GRT_WARMUP=1`` in both of the partition's ECO stages; the top's ECO, whose one round runs on
the flow's own routed database, is unchanged.

Trial R3 (commit 6d24bf4)
-------------------------

Started at 22:13 from a clean clone of commit 6d24bf4, in the same way. The partition's base route repeated trials R1
and R2; its full-route ECO repeated trial R2's (10 of 10 fanout nets held in the second round), and its held rounds
those of the trial on trial R2's partition above (22, 4, 0 violations in round 1; rounds 2 and 3 clean). ``signoff
run`` of the partition (trial R3, commit 6d24bf4):

.. code-block:: text

   SIGNOFF PASS zrtr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

===============================  ==========================================================================
Figure                           Trial R3 (run L16 of commit c420de9 in brackets)
===============================  ==========================================================================
setup, slow corner               +0.108 ns at ``cand_packet[13]`` (output), +0.119 ns inside, a queue's
                                 write pointer to an SRAM address (+0.104)
hold, fast corner                +0.047 ns, ``scan_in[3]`` to a scan input; removal +0.047 ns (+0.0075)
slew, capacitance                none over; worst SRAM ``A_DIN[4]`` 0.586 ns against 0.595
clock slew                       67.5 ps (81.5)
IR drop, power                   0.086% (1.03 mV); 28.98 mW at the typical corner (29.01)
size                             14,545 logic cells, 15,939 with buffers; cell area 321,989 um2
===============================  ==========================================================================

The top's flow followed: its global-route repair ended at -0.081 ns with both corners loaded, and its ECO repaired
-0.171 to +0.139 ns by estimate (2 clock-pin buffers, 112 changed nets) and routed every net again along the guides.
``make signoff`` then ended with exit code 0 after 141 minutes 38 seconds (22:13 to 00:34):

.. code-block:: text

   SIGNOFF PASS zrtr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS zrtr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its final databases are runs L17 (partition) and T17 (top) of the run table. The top (run T16 of commit fbeb28b in
brackets):

===============================  ==========================================================================
Figure                           Trial R3, run T17
===============================  ==========================================================================
setup, slow corner               +0.0001 ns, ``u_link3/cand_packet[88]`` to ``u_link2/cand_pop[2]``, timed
                                 through the partition's view (+0.107); typical +1.817 ns, fast +2.118 ns
hold                             +0.056 ns at the fast corner (``down_data[3]``), +0.080 ns typical
                                 (+0.054); recovery +1.954 ns
slew, capacitance                none over; worst slew 2.272 ns on an antenna diode's pin (2.507 allowed),
                                 237 fF
clock slew                       57.4 ps (72.5)
IR drop, power                   0.097% on VDD, 0.070% on VSS; 137.35 mW at the typical corner (137.57)
DRC, LVS, levels                 clean; DRC took 22 minutes; density not checked
size                             14,747 logic cells, 16,520 with buffers; cell area 324,377 um2
mutants                          100% drawn, 95% control (one survivor, argued in the open list)
===============================  ==========================================================================

The project's own checks, run by the same ``make signoff``:

- floorplan and scan settings, scan shift (partition 4 chains, 2,364 of 2,364; top 4 chains, 1,984 of 1,984), the
  four-state reset simulation (613 cycles) and the outline report (2.17 to 1, channels 39.76 um, 54.0% starting
  utilization): pass.
- clock report, partition: skews 0.291, 0.444 and 0.137 ns, per ratio 0.360, 0.110, 0.222 ns, SRAM lead 0.279 ns;
  top: insertion clk_core 4.294 to 4.782, clk_link 4.392 to 5.025, clk_bin 4.294 to 4.869 ns, skews 0.488, 0.634,
  0.575 ns, per ratio 0.448, 0.147, 0.290 ns, partition clock pins within 0.084 ns, SRAM lead 0.279 ns: every target
  met.
- flat timing across the hierarchy: slow functional setup -0.343 ns, from ``u_link3/g_merge[2].u_merge.cand_packet[24]``
  through the top's pick to ``u_link2/g_merge[2].u_merge.cand_packet[29]`` (then -0.333, -0.296, -0.279 and -0.273 ns,
  all from the same register), the pop loop that the top's sign-off times at +0.0001 ns through the partition's view;
  hold met (+0.126 ns slow, +0.032 ns fast functional, +0.033 ns fast shift). Missed, as in run T16 (-0.129 ns); the
  view's setup constraints read 0.19 to 0.22 ns better than the partition's own timing (open list, ``flat_timing``).
- ``make views handoff-reports`` wrote the views and reports of both levels without an error.

Not done on trial R3: ``signoff run
--record`` (``runs/signoff.csv`` still holds run T16's figures), the hand-off report excerpts of ``runs/handoff`` (run
T16) and the integration notes' tables (runs T16 and L16).

Trial R4 (commit c3f179f)
-------------------------

Commit c3f179f moves the timing views' setup and hold values by the sign-off SDC's derates (``runs/view_derates``),
closes the partition with 0.18 ns of extra inter-clock uncertainty, and lets a held ECO round with no net to route
skip the router. Started at 01:18 from a clean clone, in the same way, with a new empty home folder. The partition's
flow reached its ECO; the first full-route round repaired 36 pins over a limit and routed 133 changed nets, and the
second round's first session stopped after 52 minutes of the trial:

.. code-block:: text

   ECO electrical round 1: 6 pins over a limit
   Error: eco.tcl, 429 invalid command name "NULL"
   ECO: session 1 of round 2 failed

The electrical repair names its buffers ``eco_buffer_1`` upwards in each session, and the first round had made two
already (read from the round's input database), so the second round's ``dbInst_create`` returned no instance. In the
earlier trials no later round had needed a buffer there. Commit 6b18a9d takes the next free name and stops with
FLW-0955 when a buffer can't be made; on trial R4's round-2 input, the next names were ``eco_buffer_3`` and
``eco_buffer_4``.

Trial R5 (commit 6b18a9d)
-------------------------

Started at 02:23 from a clean clone of commit 6b18a9d, in the same way, with a new empty home folder. The partition's
full-route ECO passed the point where trial R4 had stopped: its second round repaired 6 pins over a limit and routed
34 changed nets. The first held round routed 52 to 57 nets in three passes (6, 4, 0 violations). The second held
round's setup session then stopped after 74 minutes of the trial (03:37):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_24200_/Y' and net '_05705_' at grid
   (795600, 478800): found route to 1 pins, expected 3
   Error: eco.tcl, 440 RSZ-0074

The same driver had drawn three RSZ-0075 warnings (``makeBufferedNet failed``) in the first held round's repair,
after that round's ``repair_design`` had buffered 6 nets. The warm-up of commit 6d24bf4 (an incremental global route
started and ended before the repair) does not route anything: it takes the routes from the database's guides, which
no step of a held round writes again, so a net whose pins a repair has changed keeps the guides of its old pins, in
that session and in every later round. Trial R5 was stopped there.

The next commit makes the warm-up a full global route of every net (``global_route -allow_congestion``), with an
incremental global route kept open around ``repair_design``, the electrical repair and the link-pin balancing and
ended before ``repair_timing``. A rerun of trial R5's three held rounds on its folder with that change (run H5, 3
threads) passed the second held round's first repair (26 nets changed, as in trial R5) and its first route pass left
6 violations; the machine was then replaced, with trial R5's folder, before run H5 ended, and no later figure of it
was read. The change is first exercised in full by the next trial.

Trial R6 (commit bc7ddb2)
-------------------------

Started at 04:28 from a clean clone of commit bc7ddb2, in the same way, with a new empty home folder, on a new
machine (the build folders of the earlier trials were gone with the old one). The partition's base route ended at
05:06; its two full-route ECO rounds (05:07 to 05:57) repaired 34 and 13 pins over a limit and routed 120 and 47
changed nets, with the warm-up of commit bc7ddb2 in each session. The first held round's repair changed 53 nets
(repair_design 4 buffers in 9 nets, 5 cells resized, 1 pin swap, 1 hold buffer), and its held route did not converge:

=======  ==============  ======================================  ===================================
Pass     Nets routed     Violations after the route's 8          Violations at the pass's end, after
                         iterations                              the antenna repairs' new routes
=======  ==============  ======================================  ===================================
1        103             21                                      72
2        120             18                                      42
3        134             3                                       12
4        137             30                                      75
5        151             7                                       25
6        155             25                                      34
=======  ==============  ======================================  ===================================

.. code-block:: text

   ECO held route: round 1, 34 violations after six passes
   make: *** [mk/link_eco.mk:33: build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_1_fill.odb] Error 1

``make signoff`` stopped with exit code 2 at 06:38 (130 minutes). The last pass's 34 violations were 21 shorts and 13
spacing violations on Metal2 to Metal5, most of them around a few long nets (``g_link[3].class_stream[0]`` in 9 of
them) near x 760 to 775 um. Each pass's route came near (3 violations in the third), and each of the up to three
antenna repairs that followed placed diodes and routed again, which raised the count every time. Commit 3830f12
checks antennas only on a pass that ends without violations and routes 16 iterations a pass, for the partition's held
rounds.

Trial R7 (commit 3830f12, trial R6's folder)
--------------------------------------------

To save the two hours of the partition's base route and full-route rounds, whose inputs commit 3830f12 leaves as they
were, trial R6's folder was checked out at commit 3830f12 and ``make signoff`` run again in it in the same way (06:40);
make's content stamps kept every stage up to the full-route rounds and started the held rounds anew. This is not a
clean-clone trial. The first held round's repair repeated trial R6's (53 nets), and its passes, now with antenna
repairs only on a pass whose route ended clean and with 16 router iterations, left 15, 5, 6, 2, 3 and 0 violations.
The fifth pass's route had ended clean too, but its antenna repairs' new routes left 3. The sixth pass's antenna
repairs (4 nets, then 1, then the same 1) ended with a clean route, and the round's own check then stopped the flow at
07:13:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [ERROR FLW-0952] the held route broke antenna rules: see 6_held_antenna.log

The net (``net7587``, to a scan input of ``g_link[3].u_queue_read.claimed[5]``) stood at a Metal2 ratio of 252
against 200 after two diodes. Commit 14d3651 checks the route after the last repair too, writes each net still over a
ratio into the pass's report as a violation, so that the pass is not clean and the next one routes that net again,
and allows eight passes for the partition.

Trial R8 (commit 14d3651, trial R6's folder)
--------------------------------------------

Trial R6's folder again, checked out at commit 14d3651, ``make signoff`` run again at 07:14 (not a clean-clone trial).
The first held round repeated trial R7's first four passes (15, 5, 6, 2 violations). From the fifth pass on, each
pass's route ended clean or nearly so, and one net stayed over its antenna ratio after the pass's three repairs, so
that it was named and routed again in the next pass:

=======  ================================================================
Pass     Left at the pass's end
=======  ================================================================
5        3 route violations after the antenna repairs, 1 net over a ratio
6        route clean, 1 net over a ratio
7        route clean, 1 net over a ratio
8        route clean, 1 net over a ratio
=======  ================================================================

.. code-block:: text

   ECO held route: round 1, 1 violations after 8 passes

``make signoff`` stopped at 08:18. The net is ``net7587`` each time, at the same pin (a scan input of
``g_link[3].u_queue_read.claimed[5]``), with the same Metal2 ratio of 252.19 against 200: a diode placed by each
repair and a new route of the net did not change the Metal2 piece at that pin. The net's wire in the last pass's
database (read with OpenROAD's Python on ``6_0_held.odb``, saved from the trial's folder) shows why: from its driver
(``fanout7588``, at y 413 um) it runs on Metal3 and then down 283 um on Metal2 (x 39.8 um, y 131 to 414 um) straight
into the scan input's Via1, so that this Metal2 piece joins nothing but the scan input until Metal3 is made. The eight
diodes that the repairs had placed stand 12 to 43 um below the pin (x 36.9 um), beside the net's other load, on a
second Metal2 piece that joins the first only through Metal3, so they do not protect it.

The first held round's repair is the same in trials R6 to R8 (53 nets changed). It was taken to come from the
warm-up of commit bc7ddb2, a global route of every net before the repair, since trial R5's first held round, with the
earlier warm-up, had converged in three passes (6, 4, 0). Commit b9106ed returned to the earlier warm-up and meets
trial R5's stop (RSZ-0074 in the second held round's setup repair) by running the setup repair again without its
buffering moves when it stops with that error. Trial R9 showed the first of these wrong.

Trial R9 (commit b9106ed, trial R6's folder)
--------------------------------------------

Trial R6's folder again, checked out at commit b9106ed, ``make signoff`` run again at 08:19 (not a clean-clone
trial). Since ``flow/common/eco.tcl`` changed, make redid the two full-route ECO rounds on trial R6's base route, now
with the earlier warm-up: they repaired 34 and 13 pins over a limit and routed 120 and 47 changed nets, as in trial
R6. The first held round's repair then changed the same 53 nets (16 cells added, resized or moved), and its passes
repeated trial R8's (15, then 5 violations). The trial was stopped at 09:55, in the third pass, as a repeat of
trial R8.

So the two warm-ups give the same repair on this base, and the global route of every net was not the cause of the
held route's miss. Trial R5 differs from trials R6 to R9 before the held rounds already: its second full-route round
repaired 6 pins and routed 34 nets, against 13 and 47 here. Trial R5 ran on the machine that was replaced before
trial R6, and trial R6 is the first on the new one; the base routes of the two were not compared, since trial R5's
folder was lost with the old machine. The partition's first held round on this base stays open
(``partition_held_route``): its route converges to one net over the Metal2 antenna ratio, which the repair's diodes
do not protect.

Trials E19 to E22 (on trial R6's routed partition)
--------------------------------------------------

These ran outside make, in clones of the project at the commits named, with trial R8's held-round folder copied in
(its copy of the full-route rounds' final database as ``6_0_routed.odb``, which trials R6 to R9 share, and, for E20,
the lists of its eighth pass), on pinned threads. None of them is a flow run.

Trial E19 (commit e4bf6d1) asked where ``net7587`` came from. Its driver ``fanout7588`` is one of four buffers that the
first held round's ``repair_design`` put on fanout violators. The ECO's repair holds the nets that only their antenna
diodes put over the fanout limit of 8 (``eco_hold_diode_fanout`` in ``flow/common/eco.tcl``); in trials R6 to R9 it
held 15 of 17, and the two it left free were the two with brackets in their names. Read from the routed database,
``g_link[3].u_queue_read.claimed[4]`` has 12 loads, 7 gates and 5 diodes, from x 32 to 632 um; ``repair_design``
split it and gave the new buffer, beside the register at y 412 um, the scan input 283 um to the south and the five
diodes. The procedure looked each violator's net up in the database by the timer's name, which for such a net is not
the database's (the database escapes the brackets), so it found nothing and held nothing. Commit e4bf6d1 takes the
net through the timer's object (``sta::sta_to_db_net``). The repair session run again with it on the same routed
database (ECO_STEPS=setup,hold, ECO_GRT_WARMUP=1, 2 threads, 67 s) held 17 of 17; ``repair_design`` found 1 fanout
violation instead of 3 and inserted 1 buffer instead of 4, and the repair changed 48 nets instead of 53.

Trial E20 (not adopted) asked whether the global route's antenna repair could break the long Metal2 wire before the
detailed route: the route step of a ninth pass on trial R8's lists, with ``repair_antennas -jumper_only -ratio_margin
10`` after the scratch session's global route. With 129 nets to route and no congestion, the global router gave their
wires to Metal2 (2.29% of its resources) and Metal3 (1.81%) and none to Metal4 or Metal5. Its antenna check found two
nets and inserted two jumpers, neither on ``net7587``, whose guide kept the whole run on Metal2 (x 36.0 to 43.2 um,
y 129.6 to 417.6 um); after 16 router iterations ``net7587`` read 251.78 against 200 at the scan input. With the
five diodes disconnected from the net in the scratch session's DEF, the global route again inserted two jumpers, none
on ``net7587``; the route ended clean, ``net7587`` read 251.78 again and stayed over after the first diode of the
repair that followed. The jumpers were not taken into the flow.

Trial E21 (commit e4bf6d1) ran the first held round on the same routed database (``flow/common/eco_held.sh``, one
round, 3 threads, 39 minutes): 48 nets changed, passes left 12, 3 and 0 violations, and the scratch session's
antenna check passed, but the round's check on the spliced database stopped it:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [ERROR FLW-0952] the held route broke antenna rules: see 6_held_antenna.log

The net is ``g_link[3].u_queue_read.claimed[4]`` itself, at the same scan input (Metal2 ratio 254.29 against 200),
now kept as the full-route rounds had routed it. Their second round's own check had ended with two nets over a
ratio after five repairs (``6_eco_antenna.log``: ``claimed[4]`` at 254.29, ``net6656`` at 256.78) and does not stop
the flow; in trials R6 to R9 the held rounds routed both again, ``claimed[4]``'s scan input as ``net7587``. The
register ``claimed[4]`` and its scan-chain neighbour ``claimed[5]`` stand in the same column 283 um apart, so that the
router reaches the scan input with one straight Metal2 wire, and the diodes that the repairs placed stand on a crowded
row 12 to 43 um away and join the net only through Metal3. Commit 0a78ff7 has each held round's repair put a
repeater halfway along every connection that the kept wires put over a ratio, before the repair, which then times it
(``flow/common/eco_antenna.tcl``, ECO_ANTENNA_REPEATERS).

Trial E22 (commit 0a78ff7) ran the same first held round with the repeaters (12 threads, then 3 after the first
minutes, beside trial R10): the repair session placed two, ``eco_buffer_4`` for ``claimed[5]/SCD`` at (44.9, 271.5)
um and ``eco_buffer_5`` for ``_14128_/B`` on ``net6656`` at (779.8, 649.5) um, and changed 52 nets. Its passes left
22, 3, 1, 1 and 1 violations and it was stopped in the sixth. Passes 3 to 5 routed the same 131 nets among the same
kept wires and left the same Metal3 spot, (766.46, 489.40) um, between two nets that they routed (``_03492_`` and
``credit_return[4]``), at the corner of ``g_link[2]``'s SRAM and 0.8 um from kept wires of other nets: a pass with
the same inputs repeats its route, so that the round would have ended after eight passes with one violation.
Commit 9cace5c routes again, from the second pass on, every net with a shape on a violation's layer within 0.5 um of
an earlier pass's violation, the reach doubling each pass (``ECO_HELD_NEAR``, written for the top's held route), and
commit 85fc4e3 keeps the antenna pseudo-violations out of that reach (their box is the whole net's).

Two more settings of the same first held round were tried after trial R10 (12 threads, E22's repair, so the same
first pass with 22 violations):

- Trial E23 (commit 85fc4e3 with a change to ``flow/common/eco_held.py`` that was not committed) gave the detailed
  router the pass's number as its net-order seed (``-or_seed``) from the second pass on, and nothing else: its passes
  left 22, 3, 1 and 1 violations, the last at E22's Metal3 spot, as in trial E22. The seed changed nothing, and
  the change was dropped. The spot lies in the gap at the bottom right corner of ``g_link[2]``'s SRAM (its box ends
  at x 766.19 um, y 489.94 um): both nets, ``_03492_`` (from (612, 435) um to cells near (764 to 775, 809 to 824) um)
  and ``credit_return[4]`` (from (600, 873) um to (374 to 376, 110) um), turn round that corner with short Metal3
  jogs that end 0.1 um apart at x 766.46 to 766.66 um.
- Trial E24 (commit 85fc4e3 with ``ECO_HELD_CARRY=1`` and ``ECO_HELD_NEAR=0.5``, the top's held-route settings at a
  smaller reach): each pass after the first keeps every earlier pass's wires and routes only the nets named by the
  last pass's violations or within the reach of them. Its passes routed 110, 41, 26, 32 and 114 nets (reach 0, 0.5, 1, 2 and 4 um) and
  left 22, 8, 4, 8 and 34 violations; it was stopped in the sixth pass as not converging.

Trial R10 (commits c907991 to 85fc4e3)
--------------------------------------

Started at 10:44 from a clean clone of commit c907991, on the same 12 pinned threads (cores 0 to 11, THREADS=12,
LINK_CORES=12, TOP_CORES=12, an empty HOME): ``make link-final`` built the partition's base flow to its GDS by 11:48
(64 minutes). Its inputs are the same at every later commit of this trial, so make's content stamps kept it when the
clone was brought forward by ``git pull`` and ``make signoff`` was run in it again:

======================  ===========  ======================================================================
Commit                  Started      What ``make signoff`` did, and why it was stopped
======================  ===========  ======================================================================
e4bf6d1                 11:48        the full-route rounds' first session; stopped
                                     at 11:54 once trial E21 had shown the first held round stopping on
                                     the kept ``claimed[4]`` (FLW-0952)
0a78ff7                 11:56        the two full-route rounds, as in trial R6 (120 and 47 nets routed
                                     again; the same 7 and 12 fanout nets held); the first held round's
                                     repair as in trial E22 (2 repeaters, 52 nets); stopped at 13:10 in its
                                     first pass, once trial E22 had repeated its spot in three passes
85fc4e3                 13:10        the held round again with ``ECO_HELD_NEAR`` = 0.5: passes left 22,
                                     7, 7 and 36 violations, routing 110, 135, 177 and 277 nets (reach 0,
                                     0.5, 1 and 2 um); stopped at 14:15 as not converging
======================  ===========  ======================================================================

The fourth pass routed 277 nets, 167 of them named by or within 2 um of the earlier passes' violations; the third
pass's seven violations stood on Metal2 and Metal3 near the partition's east edge (x 774 to 827 um, y 448 to 482 um and 822 um).
No stage after the partition's held ECO ran, so trial R10 has no sign-off figure. The partition's held route stays
open (``partition_held_route``). Since the reach made the passes diverge in trials R10 and E24, the commit after
85fc4e3 returns the partition's held rounds to trial E22's setting (no reach), whose passes came nearest (one
violation).

Trials E25 to E28
-----------------

Four more first held rounds outside make, on trial R6's routed partition, with the repair of commit 0a78ff7 (the
same two repeaters and 52 changed nets as trial E22, so the same first pass), 7 threads each, two side by side.
Trial E25's first sixteen router iterations gave the same counts as trial E22's at 12 threads (1,595, 413, 349 and
so on to 22), so the route does not depend on the thread count.

- Trial E25 (commit 83d81e3, ``ECO_HELD_ITERATIONS=64``, everything else E22's): the first pass's router iterations
  17 to 62 moved between 16 and 45 violations (22 after iteration 24, 17 after 40, 16 after 62); stopped there. More
  iterations do not clear what the first pass leaves: its violations are against kept wires, which the pass cannot
  move, and the next pass routes their nets again.
- Trial E26 (commit 83d81e3 with the change of commit 5a87906 to ``flow/common/eco_held.py``,
  ``ECO_HELD_STUCK_NEAR=0.5``): a pass that would route the same nets as the last one routes again the kept nets
  nearest the last pass's spots too. Passes 1 to 3 were trial E22's (22, 3 and 1 violations, the third at E22's
  Metal3 spot at ``g_link[2]``'s SRAM corner). The fourth would have repeated the third: it found no kept net
  within 0.5 um of the spot and one within 1 um (``g_link[2].g_stream[0].u_prefetch.write``), routed 132 nets and
  left one violation, on Metal4 at (767.42, 487.52) um, at the same corner. The fifth routed 133 nets with no
  violation after 12 router iterations; the antenna check then found five nets over a ratio (six pins:
  ``_00011_``, ``g_link[2].u_frontend.descrambled[6]``, ``scan_enable_tree_1_22_net`` at two pins, and the
  inputs of both repeaters, ``eco_buffer_4/A`` and ``eco_buffer_5/A``), and the routes after its two diode repairs
  (6 diodes, then 1) ended with 1 and 2 violations, the third check clean: 2 violations (Metal2 at (429.98, 114.81)
  um, nets ``net5500`` and ``scan_enable_tree_1_22_net``). The sixth pass routed 134 nets clean, and its three
  repairs' routes ended clean too, but ``net6656`` stayed over the Metal2 ratio at the repeater ``eco_buffer_5``'s
  input after each (265.56 against 200 after the third), so the pass named it. Stopped in the seventh pass. The
  stuck spot was cleared; what stopped the round was a repeater's input. Its sg13g2_buf_2 has an input gate of
  0.2132 um2 (the cell library's LEF), so that half of ``net6656``'s run still exceeds the ratio on it; a
  sg13g2_buf_8 (0.7254 um2, 3.4 times as large) takes the same wire to about 78. Commit 5a87906 makes both changes.
- Trial E27 (E26 with a diode repair on the pass's global route before the detailed route, as the flow's global
  route stage does): the repair placed one jumper and no diode, and ``check_placement`` then failed in the scratch
  session (DPL-0010, blocked layers, 19,593 cells), since the kept wires there are special nets that it takes for
  blockages. Stopped in its first pass and not adopted: the global route does not see the antennas that the
  detailed route makes.
- Trial E28 (E26 with the repeaters as sg13g2_buf_8) was stopped in its first pass, when release trial R11 took
  the same round into ``make signoff`` (the route does not depend on the thread count).

Trial R11 (commit 5a87906)
--------------------------

Trial R10's clone brought forward by ``git pull`` to commit 5a87906 and ``make signoff`` run in it again at 17:01 on
the same 12 pinned threads. The base flow and the full-route rounds were kept by their content stamps (their inputs
are unchanged since commit c907991), so the held stage started from trial R6's routed partition, as trials E22 to E28
did. Figures are from the run's log and the held sessions' logs.

- First held round: the repair placed the two repeaters, now sg13g2_buf_8, and changed 52 nets; it read setup
  -0.315 ns before (10 endpoints, worst ``g_link[0].g_stream[0].u_prefetch.head``) and -0.302 ns after. The route
  passes left 18, 7, 1, 6, 4 and 0 violations (115 to 142 nets routed, none of the passes a repeat of the last).
  The sixth pass routed clean after 16 iterations; its antenna check found three nets over a ratio, the route after
  the diode repair (4 diodes) ended clean and the second check found none. The round's final check passed. This is
  the first held round on this machine's base route that ended.
- Second held round: setup read -0.656 ns before its repair (7 endpoints, the same register) and -0.575 ns after; 13
  nets changed; passes left 2, 1 and 0 violations (38 to 41 nets), and no diode was needed.
- Third held round: -0.641 ns before its repair and -0.572 ns after; 9 nets changed. Stopped at 17:52 in its route,
  since the partition would have ended with a setup miss near -0.57 ns.

Cause of the setup miss, read in an sta session (not committed) on the second round's input with its extracted
parasitics: the path from ``cand_pop[0]`` through ``place5569`` and ``place5568`` to the exclusive-or ``_25408_``
(sg13g2_xnor2_1 at (793.9, 446.0) um), whose output runs 274 um to the register at (542.4, 427.1) um (0.734 ns at a
0.921 ns slew). The first round's repair had sized ``place5568`` up from sg13g2_buf_8 to sg13g2_buf_16 at (679.2,
423.4) um; the legalizer, with every other cell locked, found no room there and moved it 153 um west to (530.4,
427.1) um, so that its wire to ``_25408_`` grew by the same length. The repair timed that net on its old wire and
read -0.302 ns. A comparison of the routed partition before and after the first round (an odb session, not
committed) shows five resized cells moved 28 to 193 um (``_21685_`` 193.0, ``place5568`` 152.6,
``g_link[3].u_frontend.port_data[6]`` 130.1, ``place6875`` 47.3, ``place6711`` 28.4 um) and one 13.0 um; the two
repeaters stand 118 and 160 um from the points halfway along their connections, which lie in the hard placement
blockages beside the SRAM pairs. The full-route rounds use the same legalization (trial R6's log: the largest move
in its two full-route sessions 163.9 and 253.6 um), so the moves can also account for some of what each full route lost
against its repair. Commit 9b4ddab has every repair session take back a resize that the legalizer moved more than
10 um and report every move (``ECO_MOVE_LIMIT``); an odb session on trial R6's routed partition with
``place5568`` sized up as above took it back (152.6 um) and left a size change of ``_14248_`` that moved 1 um.

Trial R12 (commit 9b4ddab)
--------------------------

The same clone brought forward to commit 9b4ddab and ``make signoff`` run again at 17:53 on the same 12 pinned
threads. Since ``flow/common/eco.tcl`` changed, the full-route rounds were redone on the kept base flow. The first
round's repair read -0.689 ns before (as in trial R6) and took back 23 resizes that the legalizer had moved 18 to 164
um (``place5568``, sg13g2_buf_4 to sg13g2_buf_8 this time, by 163.9 um; ``place7000`` by 159.7 um); its estimate
after the repair was -0.532 ns, where trial R6's first round, whose resizes stood where the legalizer put them, had
read +0.075 ns. Nine more resized cells moved 1 to 10 um and stayed, and four new cells moved 7.5 to 19.6 um.
The second round read -0.495 ns before its repair (so the first round's route came within 0.037 ns of its estimate),
took back 27 more resizes and read -0.495 ns after it; its route ended at -0.687 ns (the first held round's reading
before its repair), where trial R6's full-route rounds, with the same base and no limit, had ended at -0.315 ns. The
first held round's repair then stopped the run at 18:55: ``repair_timing`` met RSZ-0074 (net ``_05705_`` from
``_24200_/Y``, a global route to 1 of its 3 pins) after bringing 36 failing endpoints down to 2 within the margin,
and the fallback without buffering, run here for the first time, met the same error on the same net. Commit 80de104
keeps the limit for the held rounds only, and lets a second RSZ-0074 leave the moves made before it standing; a
repair session of commit 80de104's ``flow/common/eco.tcl`` on R12's routed partition (3 threads, outside make) met
the error twice, went on, took back 29 resizes and ended (-0.687 ns before and after: every size change that would
have helped was taken back).

Trial E29 (outside make, on trial R6's routed partition, commit 9b4ddab with a change to ``flow/common/eco.tcl`` that
was not committed) held from the repair (dont-touch) every cell whose next larger size did not fit in the free sites
beside it in its row, so that the repair would buffer instead: 5,434 of the 13,136 cells that have a larger size were
held, and ``repair_design`` then stopped on RSZ-3006 (ODB-1211: a buffer before loads one of which was a held cell).
The change was dropped.

Where the partition's setup is lost on this machine, from the reports of trial R10's base flow (commit c907991's
flow, kept in trials R11 and R12): the flow's report after the tree reads -1.47 ns, after the global route and its
repair +0.02 ns, after the detailed route (its final report) -0.19 ns; the ECO's first session, on the kitted
extraction with the technology LEF's cut resistances and the sign-off's capacitance scaling, reads -0.689 ns on the
same routed partition (trials R6 and R12).

Trial E30 (outside make, commit 9b4ddab's flow with the move limit given to the held rounds only, as commit 80de104
does, on trial R6's routed partition, 12 threads): three held rounds, the third stopped after its first pass (1
violation). The first round's repair read -0.315 ns
before and after (it took back the resizes that the legalizer moved 10.4 to 150.0 um, ``place5568`` among them, and
a new hold buffer moved 93.8 um), changed 34 nets, and its passes left 14, 4, 6, 1, 2 and 0 violations (6 diodes).
The second round read -0.507 ns before its repair and -0.503 ns after; 4 nets changed; passes 1, 6, 5 and 0. The
third read -0.529 ns before and -0.493 ns after (11 nets changed); its setup repair met RSZ-0074 on trial R12's net
``_05705_``, and the run without buffering went through. The worst path stays the one of trial R11:
``_25408_`` (sg13g2_xnor2_1, the only size of that cell) drives 274 um of wire, 68 fF, to
``g_link[0].g_stream[0].u_prefetch.head`` in 0.741 ns at a 0.961 ns slew (sta session on the third round's input,
not committed), and the repair's buffering on that path ends in RSZ-0075 (makeBufferedNet failed) on its drivers.
The held rounds now converge on this base route, with or without the limit, but they leave the partition 0.49 to
0.53 ns short of setup, against -0.315 ns after the full-route rounds; trial R11's rounds, without the limit, read
-0.656 and -0.641 ns. No trial on this machine has given a partition that meets setup after its ECO, so no top was
built at the current commit.

Why the repair finds no room: the rows of trial R6's routed partition (fill taken out, an odb session not committed)
between the SRAM pairs at the east end, x 740 to 827 um and y 423 to 470 um, where ``_25408_`` and the path's
buffers stand, hold gaps of one or two sites only (0.48 to 0.96 um); a sg13g2_buf_4 needs eight. The partition's
placement targets a density of 0.72 (``PLACE_DENSITY``) with no cell padding (the flow's
``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` at their default of 0), and the
flow's own repairs after placement filled that area. Padding the cells in detailed placement, so that the ECO finds
room beside them, was tried later and failed the base flow (trials E33 and E34 in ``runs/rc_fit``).

Trial E31 (outside make, commit 80de104's held-round setting with a change to ``flow/common/eco.tcl`` that was not
committed, on trial R6's routed partition, 12 threads): before the setup repair, each size-1 or size-2 cell on a
failing path that has no larger size and whose net's pins span more than 100 um got a sg13g2_buf_4 beside it
(``ECO_WEAK_DRIVERS``). The first round buffered ``_25408_`` (274 um), ``_14058_`` (592 um) and ``_13701_`` (337 um),
and its repair read -0.046 ns; but the legalizer moved the three buffers 234.7, 93.2 and 24.4 um, and after the
round's route (passes 10, 5, 1, 1, 2, 1 and 0) the second round read -0.751 ns before its repair; it buffered
``_25408_`` again, read -0.046 ns after it, routed clean in one pass, and the third round read -1.301 ns. Stopped
and not adopted. Trial E32 (the same change, with the buffer put in the free row space nearest to its driver within
12 rows before the legalizer, one repair session on E30's third-round input, 3 threads) found the nearest gap wide
enough for the buffer 201.5 um away; the change was dropped, since the buffer cannot stand near the driver.

Trial R13 (commit f1e74b7, continued at fe960af)
-------------------------------------------------

The cause of the partition's setup misses above was found in the estimates, not in the ECO (``runs/rc_fit``): with
the platform's wire values the base flow's global route read +0.025 ns on trial R10's partition where the extraction
of its route read -0.689 ns. Commit f1e74b7 fits the routing layers' values to the extraction and gives Metal5 more
tracks in the partition's global route. Trial R13 started from a clean clone of that commit at 22:00:51, on 12 pinned
threads.

The partition's base flow took 32 minutes (detailed route 20 minutes 47 seconds, against 48 minutes 30 seconds in trial
R10). Its global route's repair ended at +0.087 ns by the estimate, and the ECO's extraction of the routed base read
-0.179 ns (TNS -0.317 ns) before the first repair, against -0.689 ns (TNS -4.777 ns) in trials R6 and R12.

==============================  =================  ======================================================
ECO round                        before / repaired  route
==============================  =================  ======================================================
full route 1 (89 nets changed)   -0.179 / +0.103    clean; antenna repairs left 55, 4, 2, 1, 1, 1 nets
full route 2 (34 nets changed)   -0.032 / +0.113    clean; antenna repairs left 30, 4, 1, 1, 2, 1 nets
held 1 (35 nets changed)         +0.077 / +0.108    passes 12, 5, 0 violations
held 2 (2 nets changed)          -0.190 / +0.108    pass 1: 0 violations
held 3 (no net changed)          +0.108 / +0.108    nothing to route
==============================  =================  ======================================================

Setup figures are the ECO's extraction at the slow corner, "before" on the last round's route. The full-route rounds'
legalizer moved resized cells up to 125.3 um (48 moves reported); in the first held round the move limit took back six
resizes (22.7 to 118.1 um) and a new sg13g2_buf_8 of the electrical repair moved 183.8 um.

The third held round stopped the trial at 23:51:50: its repair changed no net, and the held route's check for a pass
that repeats the last one took the round's empty first pass for one ("a pass repeats the last one, but the last pass
left no spot"). Commit fe960af applies that check from a round's second pass and to a non-empty set of nets; the trial
went on in the same folder, brought forward by ``git pull`` (every stage before the held rounds kept by make's content
stamps, so from here on not a clean-clone trial). The three held rounds gave the same figures again and the third ran
no router.

``signoff run`` of the partition (signoff 1.6d, 3 threads beside the trial, its own output folder, outside make):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst g_link[3].u_sram.u_ram/A_DIN[8] 0.679 ns (at most 0.5952),
              g_link[3].u_sram.u_ram/A_DIN[23] 0.6459 ns (at most 0.5952)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst g_link[3].u_sram.u_ram/A_DIN[8] 0.4883 ns (at most 0.476)
   FAIL  record       15 of 16 items passed
         fail wire_length_um: 1.2404e+06, recorded as 1.2664e+06 (within 2.53e+04)
   figures: ... power_mw=28.868 ... setup_slack_ns=0.10214 hold_slack_ns=0.051745 ...
   SIGNOFF FAIL zrtr_link (not signed off): 27 passed; failed: electrical, record

Setup (+0.102 ns) and hold (+0.052 ns) are met; the DRC, LVS, antenna, IR, clocks and every other check pass. The
record check compares with the figures recorded from run L17 (``runs/signoff.csv``); the partition's wire changed
with the new estimates. The seven pins over the slew limit are SRAM inputs, the worst four the write data of
``g_link[3]``'s SRAM, the upper SRAM of the upper pair: their drivers (``place6832``, ``place6847``, ``place6831``,
sg13g2_buf_4, and ``place6835``, sg13g2_buf_2) stand in the front-end band (y 98 to 446 um), and their nets run 589 to
1,046 um through a channel to the SRAM's pins (an sta session on the final database). The held rounds' electrical
repair sized those drivers up each round, and the move limit took each size back, since the legalizer moved them 22.7
to 118.1 um (``flow/common/eco.tcl``); the full-route rounds had repaired them (24 pins, then none), and their routes
brought them back over. No partition of this trial is signed off.

Trial E39 (outside make, commit fe960af with a change to ``flow/common/eco.tcl`` committed after it, on trial R13's full-route
result, 3 threads, 48 minutes): the held rounds with each size that ``eco_fix_electrical`` makes for a slew or
capacitance limit kept wherever the legalizer puts it, and the move limit left to the timing repair's sizes. Round 1
kept the seven sizes (``place6847`` buf_4 to buf_8 moved 118.1 um, the others 7.6 to 68.1 um), changed 48 nets and
routed them in passes of 13, 1 and 0 violations; it read -0.197 ns after its route and +0.109 ns after round 2's
repair (6 nets, pass 1 clean); round 3 changed nothing. The electrical repair found no pin over a limit after round 1.
``signoff run --only electrical,slack,routing,antenna`` (own output folder) on its final database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   figures: wire_length_um=1.2409e+06 period_ns=7.1429 setup_slack_ns=0.10214 hold_slack_ns=0.051432

The other checks were not run on it. The change was committed for the next trial.
