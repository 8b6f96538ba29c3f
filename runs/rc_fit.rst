Wire parasitics fitted to the extraction
========================================

Why the partition's routed setup fell short of every estimate before it, and what commit f1e74b7 changed. All
sessions below ran outside make, on 1 to 7 pinned threads, in folders of their own; none of their databases is kept
in the repository.

Correlation on trial R10's partition
------------------------------------

Release trial R10's base flow (commit c907991's flow, kept by trials R11 and R12) reads +0.025 ns of setup at the slow
corner after its global route and repair, by the flow's own estimate (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``). The ECO's extraction of the same partition after its detailed route (``6_final.odb``, the kit's
rules, the technology LEF's cut resistances, capacitance scaled by 1.12 as the sign-off's is) reads -0.689 ns, TNS
-4.777 ns. Its worst path:

.. code-block:: text

   Startpoint: g_link[3].u_queue_read.claimed[3]$_DFF_PN0_   Endpoint: g_link[3].u_queue_read.read_ptr[20]$_DFF_PN0_
   Fanout   Cap    Slew   Delay   Time
     7    0.371  2.328  1.915   3.949 ^ g_link[3].u_queue_read.claimed[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.172  0.877  0.772   5.415 v _13723_/Y (sg13g2_inv_1)
     3    0.245  1.588  1.144   7.000 ^ _14058_/Y (sg13g2_nor2_2)
   ...                                -0.689   slack (VIOLATED)

The same path through the same cells reads +0.686 ns by the global route's estimate: ``claimed[3]`` carries 0.231 pF
there and 0.371 pF extracted, ``_14058_`` 0.132 and 0.245 pF. The flip-flop stands in the merge band (y 789 um) and
four of its seven loads in the front-end band (y 58 to 119 um), so its net runs round the SRAM pairs through the east
channel: 1,362 um routed (Metal4 688 um, Metal5 539 um), 1,656 um of guides. Its wire capacitance is 0.209 pF by the
estimate and 0.349 pF extracted, on the same route.

The estimate's values per um are the platform's (its ``setRC.tcl``, "correlation result (aes, gcd, ibex, riscv32i,
spi)"), with the cut resistances and the corner scaling of ``flow/common/layer_rc.tcl``. ``scripts/rc_fit.py`` fits
per-layer values to the extraction: it reads each routed net's wire per layer and cuts per via layer from the DEF, its
total capacitance and the sum of its resistors from the unscaled SPEF, and fits by least squares, clock nets left out.
On trial R10's base route (``make link-rc-fit`` does the same from a build's own base route), 8,956 signal nets of
20 um or more:

=========  ==========================  ==========================
Layer      resistance, ohm/um          capacitance, fF/um
           fitted (platform)           fitted (platform)
=========  ==========================  ==========================
Metal2     0.440 (2.535)               0.1759 (0.1691)
Metal3     0.441 (1.543)               0.1792 (0.1828)
Metal4     0.437 (0.631)               0.2020 (0.1665)
Metal5     0.439 (0.684)               0.1713 (0.0857)
Via1-4     20.1 ohm a cut (20, the technology LEF's, as ``layer_rc.tcl`` sets them)
=========  ==========================  ==========================

The capacitance fit leaves an rms residual of 5.59 fF (12.4% mean relative error); the signal wires' mean is 0.1823
fF/um and 0.440 ohm/um. By routed length, the extracted capacitance over the platform's values on the same routed
wire: 1.033 (20 to 100 um, 6,767 nets), 1.057 (100 to 300 um), 1.146 (300 to 600 um) and 1.217 (600 um and more, 440
nets). The long nets run on Metal4 and Metal5, where the platform's values lie furthest off.

Each net's wire capacitance by the global route's estimate on ``5_1_grt.odb`` was then set against its extracted
value, for the 4,858 of the 9,446 nets of the first fit's list that ``report_net`` found by name (names with bus
brackets were not found; the list of that first fit also held 290 clock nets). Extracted over estimated, in total,
with the platform's values and with the fitted values:

==================  =======  ========================  ========================
Routed length       Nets     platform (median, p90)    fitted (median, p90)
==================  =======  ========================  ========================
20 to 100 um        3,662    0.818 (0.813, 1.027)      0.800 (0.795, 1.008)
100 to 300 um       847      0.951 (0.939, 1.119)      0.914 (0.914, 1.090)
300 to 600 um       169      1.086 (1.030, 1.351)      0.980 (0.988, 1.172)
600 um and more     180      1.135 (1.092, 1.502)      0.968 (0.962, 1.121)
==================  =======  ========================  ========================

(The platform's column counts 94 nets more, since its session found a few more names.) With the fitted values
the estimate on ``5_1_grt.odb`` reads -0.442 ns (TNS -3.973 ns) where the platform's read +0.025 ns, against the
extraction's -0.689 ns after the route; ``claimed[3]`` is estimated at 0.310 pF against 0.371 pF extracted. The short
nets stay overestimated by the global route's grid, the long ones come within 3% in total.

``scripts/rc_fit.py`` was seen to fail on a bad input: given the slow corner's scaled SPEF it stops with "expected
C_UNIT 1 PF (unscaled), found \*C_UNIT 1.12 PF" and exit status 1.

Trials E33 to E37
-----------------

From a clean clone of commit 7f6e41a with the change named, the partition's base flow to its global route on 7 pinned
threads (``make link-grt``), two trials side by side:

=====  ===========================================  ===========================================================
Trial  Change                                        Result
=====  ===========================================  ===========================================================
E33    ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``    global route failed (GRT-0116): overflow 2,723, demand
                                                     226,765 against 161,877 in trial R10 (the cause of the
                                                     rise in demand was not read)
E34    ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2``    detailed placement failed (DPL-0036)
E35    fitted wire parasitics [1]                    placement and tree as before (74% and 76% of the core);
                                                     the global route passed (overflow 0 after 5 extra
                                                     iterations, 1,592,899 um against 1,539,014); its repair
                                                     found 72 slew, 8 fanout and 9 capacitance violations and
                                                     put 91 buffers on 89 nets (the legalizer moved one
                                                     220.1 um), and the incremental route stopped on GRT-0232:
                                                     four cells of the grid one track over, x 741 to 749 um,
                                                     y 410 to 482 um (the interface band's east end)
E36    E35 with Metal5 at 0.1 (from 0.15) in the     passed; repair after the route: 90 buffers, setup
       partition's global-route adjustment           repair ended at -0.158 ns (2 endpoints); the written
                                                     ``5_1_grt.odb`` reads -0.320 ns, TNS -1.077 ns (clk_link
                                                     to clk_core, ``g_link[1].u_queue_write.write_ptr[1]`` to
                                                     ``g_link[1].u_queue_read.read_ptr[27]``, through
                                                     ``_13442_``, sg13g2_nand2_2 driving 0.195 pF)
E37    E35 with Metal3 at 0.15 (from 0.2)            passed; setup repair ended at -0.221 ns (3 endpoints)
=====  ===========================================  ===========================================================

[1] E35 to E37 used the values of a first version of the fit, which left out only 290 of the 490 clock nets (0.1760,
0.1789, 0.2014 and 0.1723 fF/um, 0.1824 for the signal wires); commit f1e74b7 carries the values of the table above.
E36 and E37 ran from E35's tree (``make link-grt`` redid only the global route).

Padding was dropped: the bands have no room for it (E33, E34). Commit f1e74b7 takes the fitted values and E36's
Metal5 adjustment. Release trial R13 (``runs/release_trial``) runs them from a clean clone.

Release trial R13's base route
------------------------------

Release trial R13 (clean clone of commit f1e74b7, 12 pinned threads; ``runs/release_trial``) made the partition's base
flow with the fitted values. Its global route's repair ended at +0.087 ns by the estimate (max legalizer moves 49.0 and
63.4 um), its detailed route took 20 minutes 47 seconds, and the flow's own final report reads +0.14 ns. The ECO's
extraction of that base route reads -0.179 ns, TNS -0.317 ns, before the first repair, against -0.689 ns and TNS -4.777
ns on trial R10's base route with the platform's values.

``make link-rc-fit`` on that base route (3 threads, beside the trial) fits 8,865 signal nets: Metal2 0.1716, Metal3
0.1812, Metal4 0.2069 and Metal5 0.1697 fF/um, 0.438 to 0.441 ohm/um (rms residual 6.02 fF), within 3% of the values
that the flow carries, which were left as they are.

Trial E40: the top with the fitted values
-----------------------------------------

A clean clone of commit f1e74b7 with trial R10's base partition (``base/6_final.odb`` and ``.sdc``, no SPEF) copied in,
``make top-grt`` on 3 pinned threads beside trial R13: the partition's views were written from that base, and the
top's base flow reached its global route in 16 minutes (overflow 0, 2,803,327 um, 40 buffers from the repair, largest
legalizer moves 45.4 and 29.5 um). Its setup repair ended at -0.530 ns, and the written global route reads -0.534 ns
(TNS -1.029 ns, an sta session) at ``u_status_counters.count[248]``'s scan input: ``scan_lockup_0_0``
(sg13g2_dllrq_1, on clk_core's falling edge) drives 0.136 pF, 608 um of wire to a sg13g2_buf_8. The flow's
constraints leave ``scan_enable`` free, so that scan path is timed at the functional clocks; the sign-off's functional
mode holds ``scan_enable`` low and its shift mode runs at 40 ns. Next, ``u_link3/cand_pop[2]`` read -0.258 ns through
those early views. The trial showed that the top's flow runs through its global route with the fitted values; its
timing, on views of an unfinished partition, was not carried further.
