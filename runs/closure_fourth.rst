Fourth closure pass (T14)
=========================

The pass starts from run T13, the top built on run L16's partition views. Its held ECO did not converge and was
stopped when the session that ran it ended, so its base database (the flow's ``6_final``, before any ECO) was put
through the sign-off's timing and layout checks to see which misses of run T11 the flow's fixes had closed.

Run T13's base database
-----------------------

``signoff run`` with ``--only slack,clocks,electrical,ir,power`` on a copy of the configuration that names the base
database (``base/6_final``) in place of the ECO's:

==========  ====================================================================================================
Check       Run T13, base database
==========  ====================================================================================================
clocks      pass (run T11: 175.4 ps of clock slew at ``u_time_bin.time_bin[2]``)
ir          pass (run T11: 1.10% on VDD)
power       pass, 138.06 mW
slack       setup -0.580 ns, ``u_link3/cand_packet[121]`` to ``g_stream[3].u_formatter.lower[3]``, 137 endpoints
electrical  slew 12 pins (antenna diodes on long nets, 3.359 ns), capacitance 3 pins (hold buffers, 403.8 fF),
            fanout 26 pins (``dp_rst_n_tree_1_*`` at 9, limit 8)
==========  ====================================================================================================

The two fixes of commit c420de9 (the band's first row taken out, far clock sinks moved onto copies of their leaf
driver) closed the clock slew and the IR drop.

Causes read in the reports
--------------------------

Worst setup path. The ECO's extraction of run T13 (slow corner, capacitance scaled as sign-off does) splits the
-0.580 ns path into the partition's clock-to-output (2.455 ns), two loop repeaters (0.518 ns), the merge's compare
and winner (2.4 ns, at the merge) and then the select in front of the formatter's packing register:

==================================  ===========  =======  ======================================
Cell                                Place (um)   Load     Delay (ns)
==================================  ===========  =======  ======================================
``place7797`` (buf_8, winner)       1,951, 1157  42 fF    0.181
``_28506_`` (a22oi_1, select)       1,933, 1153  72 fF    0.786 (slew 1.013 ns)
``_28509_`` (nand3_1, select)       1,752, 1168  54 fF    1.101
``place7527`` (buf_4)               1,776, 1376  13 fF    0.367
``_28572_`` (mux2_1), register D    1,783, 1387  5 fF     0.205
==================================  ===========  =======  ======================================

The merge group of ``flow/zrtr_top/place_groups.tcl`` held the compare and pop logic at the middle of the candidate
pins (stream 3 at x 2,106 um), but the formatter's packing registers and their select were left to the global
placer, which put them 200 to 350 um away, so the winner reached the registers through size-1 select gates on long
wires (1.9 ns of the path).

Hold delay cells from both corners at once. The tree's hook ran the stock ``repair_timing_helper`` for setup and
hold with both corners loaded. There a divided clock takes the slow corner's latency up to its gate at the fast
corner too, and the hold repair chased 2,407 endpoints and -1,265 ns of misses that neither corner has alone,
mainly at ``frame_word`` (``clk_link``) and the downlink registers (``clk_bin``). Its delay cells added 1% of area
and sat on real paths. The sign-off's fourth worst setup path, ``u_config.address[2]`` (``clk_bin``) to
``u_reply_queue.entry[46]`` (``clk_link``), -0.470 ns, runs through ten of them (``hold12003``, ``hold11120`` and
others, about 0.7 ns each). The hook's own hold step, one corner a session, was already in place after it.

Reset tree fanout. ``flow/zrtr_top/reset_tree.tcl`` grouped up to 12 sinks under each ``buf_4``, over Liberty's
fanout limit of 8.

Fixes (commits 2ec8947 and 04dbefb)
-----------------------------------

- Each stream's packing registers (``lower``, ``upper`` and their valid bits, 62 a stream) and their exclusive fan-in
  join the stream's merge group. The groups grow from about 280 to 650-710 cells, so the box is 28 rows high instead of
  16, and merges whose boxes would overlap now stand side by side, each run centred on its members' mean, instead of
  stacked up the band (run T13's third merge stood 136 um up the band, which both its candidate wires and its pops
  cross). Run T14's boxes lie 0, -51, -53 and +95 um from their pins' centres.
- The tree's hook repairs setup only; hold is left to its one-corner step (``flow/zrtr_top/post_cts.tcl``).
- Reset tree groups of at most 8 sinks.
- The ECO repairs hold at the slow corner as well as the fast one (``mk/top_flow_eco.mk``): without the stray delay
  cells, 22 of the partitions' uplink inputs (``up_marker``, ``up_data``) missed hold by up to 0.287 ns at the slow
  corner, where the partition's view asks 1.27 ns of hold at ``up_marker``.
- The held route releases the nets within 4 um of the last passes' violations, doubled in each pass after the second
  (``ECO_HELD_NEAR``; the reach was 1 um in run T13). This and the two held-route changes below were tried in run T14
  and did not make the route converge; the top's ECO now routes every signal net again (see below).

Run T14
-------

``make top-eco TOP_CORES=8`` from the top's placement onwards. Synthesis and floorplan are run T13's; they were run
again once during run T14 with no input changed but the ECO's settings, and the stage stamps were then written again
by hand.

=====================================  ==============================  ===========================================
Stage                                  Run T13                         Run T14
=====================================  ==============================  ===========================================
placement repair (setup margin 0.25)   not kept                        +0.223 ns
tree, one corner a session             not kept                        setup clk_core +0.209, clk_link +0.924,
                                                                       clk_bin +0.829 ns; hold met at both corners
hold delay cells after the tree        2,407 endpoints chased, 1% area  40 cells (39 endpoints)
detailed route                         clean                           clean
ECO extraction, before repair          -0.580 ns, TNS -26.61 ns,       -0.398 ns, TNS -3.89 ns, 11 violators;
                                       46 violators                    slow-corner hold -0.287 ns
=====================================  ==============================  ===========================================

The sign-off of run T14's base database (``--only`` the layout and timing checks, no DRC) passes placement, antenna,
grid, macros, routing, clocks, power (137.54 mW), IR, LVS and levels. It fails slack (setup -0.398 ns,
``u_frame_sequencer.slot_enable`` to ``g_stream[1].u_formatter.upper[24]``, 21 endpoints; hold at the uplink
inputs, -0.293 ns slow, -0.134 ns fast) and electrical (7 slew pins on antenna diodes, worst 3.015 ns against 2.507).
Both are the ECO's to repair.

Held route at the top
---------------------

Run T14's repair sessions took the ECO's extraction from -0.398 ns to +0.018 ns at the slow corner (setup, 11
violators repaired), the fast corner's hold from -0.141 ns to +0.050 ns, and left nothing for the slow corner's hold
session (+0.074 ns after the fast one's delay cells). They changed 164 cells and 331 nets, close to run T13's 174 and
336. The held route's first pass routed 541 nets (209 of them crossing a changed cell) and ended, after 16 router
iterations and 37 minutes, at 34 violations, every one a Metal2 spacing between two nets:

============================================  ==========
Nets of a violation                           Violations
============================================  ==========
changed net and a net crossing a changed cell 15
two nets crossing changed cells               8
crossing net and a kept net                   9
changed net and a kept net                    1
two kept nets                                 1
============================================  ==========

So 23 of the 34 lie between two nets that the pass itself routed, which the router had left in place over its last
five iterations (35, 35, 34, 34, 34). Two ways of routing the spots again were tried on a copy of the first pass's
result (6 threads):

=============================================================  ==========  ==========================================
Second pass                                                    Nets        Router's violations by iteration
=============================================================  ==========  ==========================================
every earlier wire kept; nets within 4 um of a spot released   1,003       20,263, 8,047, 7,203 (stopped); 460 um a
                                                                           net on average, most shorts on Metal3-5
the same, counting only shapes on the spot's layer and its     542         5,122, 1,569, 1,333, 295, 131, 110, 106,
vias (``ECO_HELD_CARRY``, layer-filtered spots)                            100, 96, 91, 87, 87 (stopped)
=============================================================  ==========  ==========================================

Neither came below the first pass's 34, and run T14's own second pass (the second setting, 8 threads) was stopped at
its first iteration. The two changes stay in ``flow/common/eco_held.py`` (``ECO_HELD_CARRY`` and spots by layer) and
the top's configuration, and the held route remains a choice of ``make top-eco TOP_ECO_ROUTE=held``; it is not the
top's default. With about 40 minutes a pass at the top, the top's ECO now routes every signal net again after the repair
(``TOP_ECO_ROUTE=full``, one round, as in runs T10 and T11), which run T11 showed can move the paths that the repair
met.

Full new route (T14)
--------------------

``make top-eco TOP_CORES=8`` with ``TOP_ECO_ROUTE=full`` (commit 04dbefb): the same three repair sessions as above,
then every one of the 20,130 routed signal nets routed again (clean after 6 router iterations, antenna repair of 15
nets, 30 minutes). ``signoff run --only slack,clocks,electrical,ir,levels`` on the result:

==========  ==========================================================================================================
Check       Run T14, one ECO round with a full new route
==========  ==========================================================================================================
slack       setup -1.317 ns, ``u_frame_sequencer.slot_enable`` to ``g_stream[1].u_formatter.upper[24]``, 42 endpoints,
            TNS -31.11 ns; recovery -0.002 ns at 5 formatter resets; hold met (+0.070 ns)
electrical  slew 12 pins (antenna diodes, worst 3.032 ns), capacitance 3 pins (the repair's ``fanout10576`` and
            ``fanout10581``, 391.5 and 382.0 fF)
clocks      pass
ir          pass
levels      pass
==========  ==========================================================================================================

The repair had met setup at its estimate (+0.018 ns) by buffering the enables of the packing registers, whose
decode from ``slot_enable`` fans out to 248 registers over the four merge boxes; the new buffers were timed without
wires, and the route put 391 fF on two of them. As in runs T10 and T11, the full new route moved the paths that the
repair had met, here by 1.3 ns.

The project's own checks on this database: ``make scan-shift-top`` passes (4 chains of 496, 1,984 flip-flops);
``make clock-report-top`` meets every insertion, skew and per-ratio target (insertion ``clk_core`` 4.324 to 4.796
ns, ``clk_link`` 4.413 to 5.030, ``clk_bin`` 4.331 to 5.013; skew 0.473, 0.617 and 0.682 ns; per ratio 0.506, 0.306
and 0.193 ns; SRAM lead 0.278 ns) but misses the partition clock pins: 0.101 to 0.154 ns between the three pins of
one instance (``u_link3``: ``clk_core`` 2.916, ``clk_bin`` 3.070 ns), against 0.1 ns. The tree's hook had balanced
them to 0.007 to 0.029 ns at its estimate, and run T11's route kept them within 0.045 ns.

A second full-route round (T14x) was run by hand on run T14's final database (``flow/common/eco_rounds.sh``, the same
sessions, 7 threads, variant ``eco2``). Its repair took -1.317 ns to +0.003 ns at its estimate (168 nets), and its
route put setup at -1.352 ns (``u_reset_control.phase[0]`` to ``g_stream[1].u_merge.reference[7]``, 48 endpoints,
TNS -20.50 ns) with 5 capacitance pins over. It was not kept, and the top's ECO stays at one round.

Sign-off of run T14
-------------------

``signoff run signoff/zrtr_top.toml -j 7 --record`` on run T14's final database: SIGNOFF OPEN, 28 checks passed, open
``slack`` and ``electrical`` (both on the open list); ``frozen``, ``rebuilt``, ``faults`` and ``record`` not
applicable (the run wrote the record).

==============================  ====================================================  ==================================
Figure                          Run T14                                               Run T11
==============================  ====================================================  ==================================
Setup, slow corner              -1.317 ns, 42 endpoints, TNS -31.11 ns                -0.636 ns, 55 endpoints
Recovery, slow corner           -0.002 ns, 5 endpoints                                met
Hold                            +0.070 ns                                             +0.101 ns
Slew, capacitance (slow)        12 slew pins (antenna diodes), 3 capacitance pins     2 capacitance pins
Clock slew (typical)            66.3 ps                                               175.4 ps (over 150)
Static IR drop                  VSS 0.089%, VDD 0.086%                                VDD 1.10% (over 1.0)
Power, typical, workload        137.63 mW                                             137.98 mW
Top's cell area                 324,928 um2                                           360,752 um2 (with the stray hold cells)
DRC, LVS, antenna               clean                                                 clean
``levels``                      pass (run L16's partition)                            fail (run L15's)
==============================  ====================================================  ==================================

The project's own checks on runs T14 and L16 are listed above (scan shift, clock report) and in ``runs/handoff``;
``make flat-timing`` reads slow functional setup -1.368 ns and hold +0.113 ns (slow), +0.034 ns (fast functional) and
+0.024 ns (fast shift); ``make outline-report`` passes (top utilization 17.8% of the core outside the partitions);
``make xreset`` passes (613 cycles, RTL unchanged).

Correlation and a repair after the global route (T15x)
------------------------------------------------------

Run T14's worst setup at the slow corner, by the stage that read it:

==============================================================  ==========
Stage and parasitics                                            Setup (ns)
==============================================================  ==========
placement, after the flow's repair (placement estimate)         +0.223
tree, one corner a session (placement estimate)                 +0.209
global route database, one corner, global-route parasitics      -0.371
the same database, placement estimate                           -0.024
detailed route, the ECO's extraction                            -0.398
detailed route, sign-off                                        -0.398
after the ECO's repair (its estimate)                           +0.018
after the ECO's full new route, sign-off                        -1.317
==============================================================  ==========

The global route's parasitics read the routed setup within 0.03 ns, where the placement's estimate, which every
earlier repair used, read 0.37 ns too well. The stock repair at that stage is off because its hold repair mixes the
corners. Run T15x (exploratory, 8 threads, in a folder of its own from run T14's tree database) adds a repair of slew,
capacitance and setup after the global route (``flow/zrtr_top/grt_repair.tcl``, ``POST_GLOBAL_ROUTE_TCL``). That
hook could not read the route's parasitics after the flow's antenna repair at that stage had inserted jumpers
(EST-0104), so the run left antennas to the repair after the detailed route (``SKIP_ANTENNA_REPAIR``: 135, 6, 1 and
0 violations over its rounds). The repair started from -0.780 ns with both corners loaded, at a status counter that has
+0.59 ns at the slow corner alone, and ended at -0.323 ns by its own count (61 buffers inserted, 106 cells resized).
The detailed route was clean. ``signoff run --only slack,electrical,clocks`` on its ``6_final``:

==========  ==========================================================================================================
Check       Run T15x, base database (no ECO)
==========  ==========================================================================================================
setup       +0.091 ns at the slow corner, every endpoint met (run T14's base: -0.398 ns, 21 endpoints); recovery met
hold        -0.274 ns slow, -0.194 ns typical, -0.128 ns fast, 20 to 22 of the uplink inputs (``up_marker``,
            ``up_data``) as in run T14
electrical  6 slew pins on antenna diodes (worst 2.906 ns against 2.507)
clocks      pass
==========  ==========================================================================================================

The hook and the antenna setting are in the top's flow since the commit after run T14's; they were run as T15x, and
no ECO, GDS or full sign-off has been run on them. What run T15x leaves is the kind of change that the held route
handled at the partition: a hold cell at each of about 22 uplink inputs, in the strip under the partitions, and a
stronger driver for six diode nets. The top's ECO therefore defaults to the held route again (``TOP_ECO_ROUTE=held``).

What limits the top
-------------------

Run T14's remaining miss is a class of its own: the ECO's repair meets setup by estimate and its route, a new route
of every signal net, moves the paths it met (+0.018 to -1.317 ns here, +0.002 to -0.636 ns in run T11). Run T15x
shows the base route meeting setup once the repair runs on the global route's parasitics. The next top run needs the
full flow from the global route with that hook, the held ECO for the uplink hold and the diode nets, and the sign-off.
The partition clock pins (0.154 ns in run T14) have not been looked into.
