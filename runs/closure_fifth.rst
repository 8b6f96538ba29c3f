Fifth closure pass (T15, T16)
=============================

Run T15 is the top's flow of commit 0789383 (repair on the global route's parasitics, antennas left to the repair after
the detailed route) from the global route on, on run T14's tree database and run L16's partition views. Its base
route is the route of run T15x, made again by ``make top-final TOP_CORES=8``: the stamps of the stages from synthesis
to the tree were written again by hand, since their inputs differ from run T14's only in the global-route and ECO
settings. The pass then tried ECO routes on it and on run T14's repaired database (trials E9 to E15).

Timing figures below marked *ECO extraction* were read by a scratch script that is not committed: it loads the
database as the ECO stage does, extracts it with the kit's rules and the technology LEF's cut resistances, scales the
capacitance per corner as the ECO and the sign-off do, and reports worst slack and slew and capacitance violators,
one corner a session. On run T14's and run T15's base databases it read the sign-off's setup exactly (-0.398 and
+0.091 ns).

Base route
----------

``make top-final`` (8 threads): detailed route clean after its optimization iterations, antenna repair 135, 6, 1 and
0 violations over its rounds, 24 minutes from global route to GDS. ECO extraction:

=========  ===============================================================================================
Corner     Run T15, base database
=========  ===============================================================================================
slow       setup +0.091 ns; hold -0.275 ns at 20 to 22 uplink inputs (``up_marker[3]``, ``up_data[39]``, ...)
fast       setup +2.140 ns; hold -0.132 ns
electrical 6 slew pins at the slow corner: 3 antenna diodes (2.66 to 2.91 ns against 2.51) and the ``SCE`` pins of
           the three clock gates (2.65 ns)
=========  ===============================================================================================

These are run T15x's figures: the flow repeats exactly on the same database and thread count.

ECO route trials
----------------

``flow/common/eco.tcl`` gained ``ECO_ROUTE_KEEP`` for its route: ``none`` (a new global route and every wire new, as
before), ``guides`` (every wire new, along the base route's guides for each net that the repair left alone; the
changed nets take theirs from a global route of the session) and ``wires`` (the unchanged nets keep wires and guides,
only the changed nets are routed). The setup session also gained ``ECO_REPAIR_DESIGN=0``, which leaves out the
resizer's ``repair_design``. The rows of the table below are trials E9 to E15, in order.

=====================================  ==============================  ================================================
Trial (database, repair)               Route                           Result
=====================================  ==============================  ================================================
run T14's repaired database            ``wires``, 4 threads            ``DRT-1010`` (non-orthogonal wire) 49 times, on
(331 changed nets)                                                     nets at the partitions' pins (y 10.5 to 15.96 um
                                                                       and 1,131 um); stopped
run T14's repaired database            ``guides``, 4 threads, 26 min   clean; setup -0.841 ns (the ECO's estimate
                                                                       +0.018, its full new route -1.317), hold +0.096
T15, repair with ``repair_design``     held (``eco_held.py``)          26 violations after pass 1, 40 after pass 2;
(83 buffers, 7 resized, 59 hold                                        stopped
buffers; 150 cells, 301 nets)
the same repair                        ``guides``, 4 threads, 30 min   clean; setup -0.354 ns at ``u_link0/rst_n`` and
                                                                       ``u_link1/rst_n``; hold +0.123 / +0.073 ns;
                                                                       4 capacitance pins (0.38 pF against 0.30) and 1
                                                                       diode's slew
T15, repair without ``repair_design``  held                            1 violation after pass 1, then 1, 4 and 5 in
(3 drivers resized, 60 hold                                            passes 2 to 4; stopped in pass 5
buffers; 123 nets)
the same repair                        ``guides``, 7 threads, 23 min   clean; setup -0.063 ns at 5 packing registers of
                                                                       stream 1; hold +0.129 / +0.075 ns; no pin over a
                                                                       limit
the last trial's database, a second    ``guides``                      stopped in the setup session's
round with the setup margin of 0.1 ns                                  ``repair_timing``: segmentation fault in the
                                                                       global router's callback
                                                                       (``GRouteDbCbk::instItermsDirty``)
=====================================  ==============================  ================================================

Causes read in the paths:

- ``wires``: the installed router stops on the kept wires that reach the partitions' pins, which stand off the top's
  routing grid, as it did at the SRAM pins of the partition (``runs/eco_incremental``).
- ``repair_design`` in the ECO buffers by the placement estimate and with the flow's slew and capacitance margins. On
  run T15's route it found 57 slew, 43 capacitance and 6 fanout "violations" (the fanout ones count antenna diodes as
  loads; the sign-off does not) where the timer reported 6 pins over a limit. One of its 83 buffers, ``fanout10656``
  (``sg13g2_buf_1``), split the datapath reset tree between its third and second levels and, routed, drove 0.383 pF
  with a 2.42 ns slew (1.66 ns of delay): the reset path to ``u_link1/rst_n`` went from met to -0.354 ns. Run T14's
  -0.841 ns along the same guides comes from the same kind of new nets.
- Without ``repair_design``, the route along the guides moved the worst path, ``slot_enable`` to the packing registers
  of stream 1, from +0.091 to -0.063 ns, with no cell on it changed. Its drivers are weak for their loads
  (``_14747_``, ``sg13g2_inv_2``, 0.356 pF and a 1.12 ns slew; ``rebuffer10465``, ``sg13g2_buf_1``, 0.173 pF), so that
  small changes in its wires move it by 0.15 ns.
- The held route came near (one violation) but did not close within its six passes; its later passes, which release
  the nets near the violations, left more each time, as in runs T13 and T14.

Run T15's ECO
-------------

The make rules took the result: the top's ECO routes in full along the guides (``TOP_ECO_ROUTE=full``,
``TOP_ECO_KEEP=guides``), the setup session leaves out ``repair_design`` and repairs setup to a margin of 0.1 ns.
``make top-eco TOP_CORES=7`` ran two rounds. The first: one cell sized up for setup (+0.113 ns by estimate), the three
drivers of the slew pins sized up, 60 hold buffers; 125 nets changed; route clean. ECO extraction of its database:
setup +0.071 ns, hold +0.115 ns (slow) and +0.063 ns (fast), no slew or capacitance pin over a limit at either corner.
The second round's setup session stopped in ``repair_timing`` with a segmentation fault in the global router's
callback (``GRouteDbCbk::instItermsDirty``, on ``swapMaster`` of a cell it sized up), the same as a trial of a second
round on the trial database above. The rules were set to one round (``TOP_ECO_ROUNDS=1``), the first round's database
put back as the stage's result and the ECO's stamp written again by hand (its inputs had changed only in that setting
and in comments), and ``make top-eco`` then made the final report and GDS from it.

Sign-off of run T15
-------------------

``signoff run signoff/zrtr_top.toml -j 8 --record`` on run T15's final database, with run L16's partition (23 minutes):
``SIGNOFF PASS zrtr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. A first run, started before
the rows ``zrtr_top:slack`` and ``zrtr_top:electrical`` were taken off the open list, had stopped on them ("nothing
fails under the pending row"); it was ended and run again without them.

===========  ==========================================================================================================
Check        Run T15 (run T14 in brackets)
===========  ==========================================================================================================
slack        setup +0.071 ns at the slow corner, ``slot_enable`` to ``g_stream[3].u_formatter.upper[0]`` (-1.317);
             hold +0.068 ns at the fast corner, ``up_data[70]`` to ``u_link0/up_data[70]`` (+0.070); recovery
             +2.295 ns (-0.002); typical setup +1.430, fast +1.866 ns
electrical   no pin over a limit: worst slew ``antenna_diode_1158/A`` 2.099 ns against 2.507, capacitance 250.8 fF
             against 300, fanout 8 against 8 (12 slew and 3 capacitance pins)
clocks       clock slew 78.8 ps at the typical corner (66.3); functional port registers within 0.297 ns of their clock's
             mean (at most 0.5)
ir           0.090% on VSS (1.08 mV), 0.087% on VDD (1.04 mV), against 1.0% (0.089%, 0.086%)
power        137.57 mW at the typical corner on the workload, the four partitions at run L16's figure (137.63)
drc, lvs     clean; antenna clean; ``levels`` passes (run L16's partition)
size         cell area 325,226 um2 (324,928); 14,747 logic cells, 16,520 with buffers (unchanged)
===========  ==========================================================================================================

The project's own checks on runs T15 and L16:

- clock report: insertion clk_core 4.312 to 4.765 ns, clk_link 4.386 to 5.063, clk_bin 4.328 to 5.014 (window 4.2
  to 5.1); skew within clocks 0.453, 0.677, 0.686 ns; per ratio core/link 0.501, core/bin 0.314, link/bin 0.260 ns;
  SRAM lead 0.278 ns. Fails the partition clock pins: 0.121, 0.122, 0.151 and 0.161 ns between the three pins of
  u_link0 to u_link3 (at most 0.1): clk_core reaches each partition 0.08 to 0.16 ns before clk_bin, and clk_link of
  u_link2 and u_link3 0.07 ns before that of u_link0 and u_link1.
- flat timing: slow functional setup -0.158 ns inside u_link3 (``now[8]`` on clk_bin to a merge's candidate register
  on clk_core, the pair of clocks whose pins differ by 0.161 ns there), hold met (+0.113 ns slow, +0.024 ns fast
  functional, +0.034 ns fast shift); run T14: -1.368 ns. The timer warns 14,924 times on the SPEF's entries for the
  antenna diodes, which the netlist leaves out (run T14's SPEF had them too), so their pin capacitance is not counted
  there.
- scan shift: 4 chains, 1,984 of 1,984 flip-flops; outline report passes.

Run T15 is the first top to give SIGNOFF PASS. Three of the project's own figures were still missed on it: the
partition clock pins (0.161 ns against 0.1), the flat timing across the hierarchy (-0.158 ns, between the two clocks
whose pins differ most) and the hand-off reports' timing on the flow's parasitics (-0.027 ns at 6 endpoints, where
the sign-off reads +0.071 ns).

The partition clock pins (T16)
------------------------------

The clock pins were traced stage by stage on run T15's database with the sign-off's parasitics (slow corner, derated
arrivals; a scratch script, not committed). The three trunks from the clock gates to the partitions have the same
cells and the same places, but the routed centre nets of clk_link and clk_bin, which run about 435 um each way, carry
0.088 and 0.101 ns of wire delay where clk_core's carries 0.033 ns, and clk_core's leaves are ``sg13g2_buf_16`` where
the others' are ``sg13g2_buf_8``: clk_core reaches each partition first. The tree's hook had balanced the pins to 0.01
ns by the placement estimate. The global route's parasitics do not foretell the routed spread either: on run T15's
global-route database they read 0.037 to 0.205 ns, in another order (u_link0 0.205 there, 0.144 routed; u_link2
0.037 there, 0.179 routed).

The ECO therefore balances the pins on the extracted wires (``eco_balance_link_pins`` in ``flow/common/eco.tcl``,
``ECO_LINK_PINS=1``): while a partition's three pins differ by more than a spread, a ``sg13g2_buf_2`` goes ahead of
the earliest (about 0.11 ns each), before the setup repair, which then sees the new latency.

==========  ================================================  ===================================================
Trial       ECO on run T15's base                             Result (ECO extraction; clock report)
==========  ================================================  ===================================================
T16x        spread 0.06 ns, setup margin 0.1 ns: 6 buffers    setup -0.056 ns at the packing registers of stream
            (u_link1 three, one of them on clk_bin)           1; hold +0.108 / +0.064 ns; pins 0.078 ns at most;
                                                              skew within clk_bin 0.731 ns (at most 0.7), since
                                                              u_link1's clk_bin pin came later
T16         spread 0.08 ns, setup margin 0.25 ns by sizing    setup +0.107 ns, hold +0.089 / +0.059 ns, no pin over
            only (``-skip_buffering``, ``-skip_gate_cloning``, a limit; every clock target met, pins 0.021 to
            ``-skip_buffer_removal``): 4 buffers, one on each  0.042 ns
            partition's clk_core pin; 5 cells sized up (the
            stream-1 path's ``_14747_`` and ``_20814_``
            ``sg13g2_inv_2`` to ``inv_4`` among them), 60
            hold buffers
==========  ================================================  ===================================================

The stream-1 packing registers show why the margin went up: their base slack was +0.113 ns; with no change on the
path the route along the guides left them at +0.116 ns in run T15 and at -0.063 ns in trial E14, because one net,
``rebuffer10465`` (``sg13g2_buf_1``, seven loads), was routed 22 fF longer (0.151 against 0.173 pF, 0.08 ns more in
that stage alone, 0.18 ns over the path with the slews that follow). Sizing keeps every net, so its estimate holds
after the route better than buffering's. Trial T16 was adopted as run T16: the make rules of commit fbeb28b are its
ECO, its result was put in the stage's folder and the ECO's stamp written again by hand (the rules' inputs had changed
only in the setup session's variables and comments), and ``make top-eco`` made the final report and GDS.

Sign-off of run T16
-------------------

``signoff run signoff/zrtr_top.toml -j 8 --record`` on run T16's final database, with run L16's partition (23 minutes):
``SIGNOFF PASS zrtr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``.

===========  ==========================================================================================================
Check        Run T16 (run T15 in brackets)
===========  ==========================================================================================================
slack        setup +0.107 ns at the slow corner, ``u_time_bin.time_bin[1]`` to ``g_stream[3].u_merge.reference[7]``
             (+0.071); hold +0.054 ns at the typical corner and +0.059 ns at the fast one, ``up_data[70]`` to
             ``u_link0/up_data[70]`` (+0.068 fast); recovery +2.317 ns (+2.295); typical setup +1.440, fast +1.869 ns
electrical   no pin over a limit: worst slew ``antenna_diode_1158/A`` 2.109 ns against 2.507, capacitance 253.1 fF
             against 300, fanout 8 against 8
clocks       clock slew 72.5 ps at the typical corner (78.8); functional port registers within 0.292 ns of their
             clock's mean (at most 0.5)
ir           0.090% on VSS (1.07 mV), 0.087% on VDD (1.04 mV), against 1.0%
power        137.57 mW at the typical corner on the workload, the four partitions at run L16's figure
drc, lvs     clean; antenna clean; ``levels`` passes (run L16's partition)
size         cell area 325,355 um2 (325,226); 14,747 logic cells, 16,520 with buffers
===========  ==========================================================================================================

The project's own checks on runs T16 and L16:

- clock report: every target met. Insertion clk_core 4.303 to 4.903 ns, clk_link 4.384 to 5.074, clk_bin 4.337 to
  4.985 (window 4.2 to 5.1); skew within clocks 0.600, 0.691, 0.647 ns; per ratio core/link 0.387, core/bin 0.247,
  link/bin 0.262 ns; SRAM lead 0.278 ns; partition clock pins 0.021, 0.041, 0.042 and 0.042 ns (at most 0.1).
- flat timing: slow functional setup -0.129 ns, from ``u_link0/g_merge[1].u_merge.cand_packet[25]`` through the top to
  ``u_link3/g_link[1].g_stream[1].u_prefetch.fill[1]``, then -0.058 and -0.047 ns; the top's sign-off times that path
  through the partition's Liberty view and meets it. Hold met (+0.113 ns slow, +0.034 ns fast functional, +0.021 ns
  fast shift). Run T15: -0.158 ns inside ``u_link3``.
- scan shift: 4 chains, 1,984 of 1,984 flip-flops; outline report passes.
- hand-off reports: the top's slow setup on the flow's parasitics reads -0.090 ns at one endpoint (``runs/handoff``).

What is left at the top
-----------------------

Run T16 gives SIGNOFF PASS and meets every target of the project's clock report. Still missed: flat timing across the
hierarchy (-0.129 ns, on a path that the partition's view times within its budget), and the hand-off reports' timing
on the flow's parasitics. The top's held route, and a second ECO round along the guides, do not work at the top (open
list).
