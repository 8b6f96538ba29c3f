Third closure pass (L16, T12)
=============================

The pass starts from runs L15 and T11. Run L15's misses at the partition were both left by the ECO's full new route of
every signal net (its repair had met setup at +0.105 ns and the SRAM address slews), so the pass replaces that route
with one that keeps every wire it does not have to move. The trials that led to it (E5 to E8) are in
``eco_incremental``.

Held route (``flow/common/eco_held.sh``, ``eco_held.py``, ``eco_held.tcl``)
---------------------------------------------------------------------------

A held round runs the ECO's own repair sessions (``flow/common/eco.tcl``, setup and hold, no route), then:

1. writes the repaired database and the routed one as DEF, and lists the nets that the repair changed, together with
   the nets whose pins it swapped in cells that it left in place;
2. in a session of its own built from that DEF, turns every other routed net into a special net whose wire is fixed
   shapes (its path shapes, and the router's ``RECT`` patches taken from the routed database's DEF), and routes the
   listed nets, the nets whose Metal1, Via1 or Metal2 wires cross a changed cell, and, from the second pass on, the
   nets that the last pass's violations named (up to six passes; the round fails if violations remain);
3. repairs antennas on the new wires in that session (diodes and a new route, up to three times);
4. copies the new wires and diodes into the repaired database, checks each copied wire's shapes, and gives every kept
   net its wire from the routed database again (the repair's extraction rewrites all wires and drops the patches);
5. checks antennas, placement and that every net is routed, fills, and writes the database for the flow's final
   report and GDS.

The partition's ECO stage is now two full rounds (variant ``reroute``, as in run L15) and three held rounds (variant
``eco``); the top's is two held rounds on its routed database.

Partition (L16)
---------------

``make link-eco`` (8 threads) ran the held rounds on run L15's ECO result (``reroute``, unchanged; its inputs did not
change). The ECO's extraction, scaled as the sign-off's parasitics, gives before and after each repair:

=====  ================  ================  =======================================  =====================
Round  Before repair     After repair      Nets routed (changed, crossing, named)   Passes (violations)
=====  ================  ================  =======================================  =====================
1      -0.390 ns         +0.119 ns         96 (29, 52, 15)                          3 (30, 8, 0)
2      -1.015 ns         +0.116 ns         73 (22, 41, 10)                          2 (12, 0)
3      +0.104 ns         no change         0                                        1 (0)
=====  ================  ================  =======================================  =====================

Round 1's repair timed its new nets by placement estimate: a new ``fanout7650`` (``buf_1``) on the write pointer's net
came out driving 137 fF, and the route put round 1 at -1.015 ns, as the sign-off of that intermediate database also
read. Round 2 repaired on those routed wires, and its held route moved the worst path by 0.012 ns (+0.116 to
+0.104 ns), against 0.3 to 0.5 ns for each full new route of runs L13 to L15. Round 1's antenna repair placed 8
diodes (four nets over the Metal3 ratio after the first try, 299.5 against 200).

``signoff run signoff/zrtr_link.toml -j 8 --record`` on the final database:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS zrtr_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==========================================================================
Figure                         Run L16
=============================  ==========================================================================
Setup, slow / typical / fast   +0.104 / +0.894 / +1.307 ns (worst: link 2's write pointer to read pointer)
Hold, fast corner              +0.0075 ns (``scan_in[3]`` to a scan input); slow +0.126 ns
Recovery, slow corner          +0.475 ns
Slew, capacitance (slow)       0 pins over; worst SRAM ``B_ADDR[2]`` 0.587 ns (limit 0.595), 289 fF (300)
Static IR drop                 VDD 0.085% (1.02 mV), VSS 0.079% (0.945 mV), against 2.0%
Power, typical, workload       29.01 mW
DRC, LVS, antenna              clean
Mutants                        93.3% (28 of 30) and control 100% (20 of 20)
=============================  ==========================================================================

The sign-off of the round-1 database (before round 2 existed) read -1.015 ns of setup and passed the electrical
check; it was stopped before its DRC and is not recorded. The pending rows ``zrtr_link:slack`` and
``zrtr_link:electrical`` were removed before the recorded run.

The project's own checks on run L16: ``make scan-shift-link`` passes (4 chains of 591, 2,364 flip-flops);
``make clock-report-link`` passes every target (skew 0.297, 0.439 and 0.147 ns within the clocks; 0.381, 0.131 and
0.243 ns per ratio; SRAM lead 0.278 ns, at most 0.3).

Top (T12, exploratory)
----------------------

Run T12 rebuilt the top from its floorplan on run L15's partition views (``make top-final``, 7 threads) to try two
changes, and then the top's held ECO. It is not a release run: the partition is now run L16, whose views the top
has not been built on.

- The band's first row above the partitions is taken out (``flow/zrtr_top/rows.tcl``). Run T11's static drop on VDD,
  1.10%, was all in that row: the supply straps stop short of the partitions, so the row's lower rail, 2.94 um above
  them, had no via down from a strap and was fed along Metal1 from the channels. Every other row of run T11 dropped
  0.1% or less.
- The tree's hook moves sinks farther than 300 um from their leaf driver onto a copy of that driver at their centre
  (``flow/zrtr_top/post_cts.tcl``). In run T12 it split two ``clk_bin`` leaves into four (13 sinks) and moved two
  ``clk_core`` sinks; run T11's leaf of ``u_time_bin.time_bin[2]`` spanned 1,500 um.

Run T12's ECO extraction read -0.711 ns before the first repair and +0.020 ns after it (139 cells added, resized or
moved, 270 nets changed). Its held route at the top was slow to converge and slow to run:

=====================================  ===============  ============================  =====================
Held-route settings                    Nets routed      Violations after each pass    Time a pass
=====================================  ===============  ============================  =====================
named nets only, 8 iterations          578 to 658       183, 82 (stopped)             about 20 minutes
named and nets within 1 um of them     578 to 1,329     183, 75 (stopped)             about 20 minutes
=====================================  ===============  ============================  =====================

A pass's time went to the router (about 7 minutes, of which its last iterations moved the count little: 79, 67, 67,
61) and to the antenna check on the whole top (about 4 minutes, run twice a pass). The top's configuration therefore
routes 16 iterations a pass, releases the nets within 1 um of each violation, and checks antennas only on a pass that
ends clean (``ECO_HELD_ITERATIONS``, ``ECO_HELD_NEAR``, ``ECO_HELD_ANTENNA_LAST``; the partition keeps the defaults
that run L16 used). Both trials were stopped when run T13 started, and no sign-off was run on run T12. One change of
commit 85ee5c5 reaches the partition too: the router's reports escape brackets in net names, and such names are now
matched to the database's, where run L16's passes skipped them. Run L16 was made by the scripts of commit c420de9; a
rebuild at a later commit may route a few more nets in its passes and was not run.

Top on run L16 (T13)
--------------------

Run T13 is ``make top-eco`` (8 threads) on run L16's partition views, with the held route's top settings above: the
views, the top's flow from synthesis, and the ECO's two held rounds. Its flow read -0.580 ns at the ECO's first
extraction (46 slew, capacitance and fanout violators), and its first repair reached -0.034 ns (no violators); the
fast corner needed no hold repair (+0.102 ns). Its first held round changed 174 cells and 336 nets (plus 46 whose
pins were swapped), and routed 732 nets in its first pass and 1,244 in its second:

=====  ==============  ==================================================================================
Pass   Nets routed     Router's violations by iteration (16 a pass)
=====  ==============  ==================================================================================
1      732             ended at 93, every one on Metal2 (80 spacing, 13 shorts), 89 of them between two nets
2      1,244           12,162, 3,931, 3,629, 601, 277, 176, 163, 146, 138, 129, 120, 119, 104, 96, 92
=====  ==============  ==================================================================================

At the top the held route does not converge as it did at the partition: each pass releases the nets at the last
pass's violations, and about as many new ones arise where the released nets are routed again. Three settings were
tried (named nets only; named and nearby nets at 8 iterations; the same at 16 iterations) and none came below 75.
The partition's first round changed 15 cells; the top's changes 174, spread over the band. The run was left to go on
after this record was written, and none of its later figures are reported here. The top's figures therefore remain
those of run T11 (full new route, one ECO round).
