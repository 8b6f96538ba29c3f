Second closure pass (L15, T11)
==============================

The pass starts from runs L14 and T10 and works by class. Its scripts are those of the commits named in each
section; ``make`` ran them with the partition on 12 threads and the top on 3 to 8.

Partition set-up (L15)
----------------------

Three changes go in ahead of the partition's run, each from a report of run L14:

- The outline grows by one row to 830 by 1,115.1 um. The floorplan's own figure is now ``utilization: 261658 um2 of
  cells over 484817 um2 of free core, 54.0%`` (53.97%), against 54.3% in run L14, whose outline predates the 2.1 um gap
  between the SRAMs of a pair. The die area, 925,532 um2, is within the outline goal of 926,000 um2.
- The bin counter gets a designed distribution (``flow/zrtr_link/bin_fanout.tcl``, after the placement's
  ``repair_design``). The repair's buffer tree of each bit goes, and one ``buf_8`` at the centre of the bit's loads in
  the merge band drives them, with a ``buf_4`` beside the register for the long run to the front ends. Run L14's worst
  path ran from ``now[7]`` through three ``buf_1`` fanout buffers in series. In a trial on run L15's global placement the
  worst ``clk_core`` path no longer starts at the counter (-0.416 ns before the placement's repair, from a prefetch
  head).
- The SRAM read clock's window in the tree's hook narrows from 0.03-0.25 to 0-0.18 ns, since the routed lead came out
  0.075 ns above the hook's figure at SRAM 0 (0.325 ns in run L14's clock report).

An RTL change was tried first and taken back before any run used it: registering each merge's age key on ``clk_bin``
took the counter's subtraction and fanout off the path, but the synthesized netlist grew by 6,637 um2 (ABC sized the
new logic up), which at 55.3% would have broken both the 54% target and the outline goal.

Partition route (L15)
---------------------

The first detailed route did not converge. Its fifth iteration left 91 violations, every one of them in the corner
where the east channel meets the merge band above the upper SRAM pair (x 740 to 820 um, y 760 to 800 um), and the
router's single-threaded guide-tile iteration then took 31 minutes to bring them to 74:

.. code-block:: text

   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0267] cpu time = 00:30:50, elapsed time = 00:30:49

The rows just above the pair's halo held 2,068 um2 of cells in 2,668 um2 (77%) at the channel's mouth, where the
channel's own nets and the clock trunk come up. The run was stopped there. A soft placement blockage now covers the
mouth (30 um over the SRAM's corner and the channel, 40 um up from the SRAM). A region adjustment of the global router
over the same corner was tried first and failed: the router derated Metal2 and Metal4 by -303% and -318% (resources
rose to 570,918 and 601,690), ended with 2,919 overflow and stopped (``GRT-0116``). The repair at global route then
stopped on the held bin-counter nets, whose inputs the resizer's pin swapping tried to move
(``ODB-0372 Attempt to disconnect iterm _14414_/A of dont_touch net now_merge_2_net7173``); the hook now releases the
held nets before that repair.

With the blockage the partition routed: the main route ended at iteration 4 with no violation (12,249 after the
first iteration), and the flow's antenna pass took 27 nets through a second route. The flow's own final report read
+0.16 ns of worst setup slack.

Partition ECO (L15)
-------------------

The ECO stage ran its two rounds (``make link-eco``, 12 threads, 46 minutes). Its extraction with the sign-off's
scaling reads the paths that the flow's report does not:

=======  ==========================  ==========================  ====================================
Round    Before repair (ns)          After repair, before route  Antenna nets after the route
=======  ==========================  ==========================  ====================================
1        -0.240, TNS -0.682          +0.105                      0 (28, then 1, before repair rounds)
2        -0.312, TNS -5.981          +0.105                      0
=======  ==========================  ==========================  ====================================

Each round's full route again moved the paths that its repair had met, by 0.3 to 0.4 ns, as in runs L13 and L14.
The antenna loop now takes up to five rounds and a ratio margin of 30 after the second; both rounds ended clean at the
ECO's own check, where run L14 kept three nets.

Partition sign-off (L15)
------------------------

``signoff run signoff/zrtr_link.toml -j 4 --record`` on the final database (11 minutes) fails on two checks and has
one open row:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row zrtr_link:antenna: remove the row
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst g_link[3].u_sram.u_ram/A_ADDR[0] 0.6172 ns (at most 0.5952)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.38956 ns (at least 0), g_link[2].u_queue_write.write_ptr[21]$_DFFE_PN0P_/Q
           to g_link[2].u_queue_read.read_ptr[22]$_DFF_PN0_/D; 34 of 4935 endpoints miss, by 7.549 ns in all

The antenna row is gone from the open list: the ECO's repair now holds through its route. The worst path now runs
between the partition's clocks: its ``clk_link`` launch arrives 0.39 ns after the ``clk_core`` capture at that pair
(2.000 against 1.607 ns), and two ``buf_1`` cells drive 116 and 122 fF after the last route. The bin counter's paths
meet (``now[7]`` to the candidate registers is no longer among the misses).

==========================  ==================  ==================
Figure                      Run L14             Run L15
==========================  ==================  ==================
setup, slow                 -0.406 ns (28)      -0.390 ns (34)
setup, typical / fast       +0.439 / +0.643     +0.894 / +1.306
hold, fast                  +0.040 ns           +0.016 ns
antenna                     3 nets              none
slew over, slow             none                2 SRAM address pins
clock slew                  78.9 ps             80.3 ps
IR drop                     0.087%              0.085%
power, typical              29.27 mW            28.99 mW
DRC, LVS                    clean               clean
SRAM clock lead             0.325 ns            0.281 ns
starting utilization        54.3%               54.0%
==========================  ==================  ==================

The project's own checks on the same database pass: the clock report (skew 0.301, 0.439 and 0.148 ns within the
clocks, 0.380, 0.131 and 0.243 ns across the ratios, SRAM lead 0.281 ns), scan shift through 4 chains of 591, and the
floorplan and scan check.

Top (T11)
---------

The top was built on run L15's final views (``make link-abstract``, one corner a session, checked by
``check-link-views``) with four changes from run T10's reports:

- Reset trees by location for ``dp_rst_n`` and ``cfg_rst_n`` (``flow/zrtr_top/reset_tree.tcl``, after the
  placement's ``repair_design``): 284 and 1,694 sinks, 58 and 313 buffers, in place of 46 and 294 repair buffers. Run
  T10's recovery miss (-0.158 ns through chains of ``buf_1``) is gone. A first version left eight ``buf_16`` on the
  reset gate, and an exploratory global route of it (run T11x, partition views of run L13) put 2.77 ns of slew on
  their inputs, so the tree now ends in one buffer at the gate.
- Clock clusters held to 150 um (``-sink_clustering_max_diameter``). Run T10's worst leaf spanned 1,542 um; the
  typical-corner clock slew fell from 183.7 ps at 8 pins to 175.4 ps at one.
- Slew and capacitance margins of 40% and 30% for ``repair_design`` in the flow and the ECO: 19 slew and 43
  capacitance pins over in run T10, two capacitance pins over in run T11.
- The tree's padding target raised from 4.65 to 4.75 ns: ``clk_core``'s earliest sink moved from 4.148 to 4.424 ns.

The top's flow was restarted once at its clock-tree stage, after the session of a stopped run removed the stage's
log (``mv: cannot stat 4_1_cts.tmp.log``); the stage's database was complete and ``do-4_cts`` was run on it. The ECO
ran one round (``make top-eco TOP_ECO_ROUNDS=1``, now the default): before repair -0.476 ns (TNS -8.658) at the slow
corner with 50 electrical violators, after repair +0.002 ns and none, then the full new route and three antenna
rounds (90 nets, then 2, then none).

``signoff run signoff/zrtr_top.toml -j 8 --record`` (35 minutes) fails on IR drop and on two rows of the open list
that now pass, and has four open rows:

.. code-block:: text

   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire14318/X 318.7 fF (at most 300)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.63618 ns (at least 0), u_link3/cand_packet[28] to
                      g_stream[0].u_formatter.lower_valid$_DFFE_PN0P_/D; 55 of 4652 endpoints miss, by 7.173 ns in all
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 175.36 ps (at most 150), u_time_bin.time_bin[2]$_DFF_PN0_/CLK
   FAIL  ir           fail drop/VDD: 1.1002 % (at most 1), 13.2 mV at antenna_diode_186 (52.08, 1134)
   FAIL  lvs          fail pending/*: nothing fails under the pending row zrtr_top:lvs: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row zrtr_top:drc: remove the row

==========================  ==================  ==================
Figure                      Run T10             Run T11
==========================  ==================  ==================
setup, slow                 -1.056 ns (74)      -0.636 ns (55)
recovery, slow              -0.158 ns           met
slew / capacitance over     19 / 43 pins        0 / 2 pins
clock slew, typical         183.7 ps (8 pins)   175.4 ps (1 pin)
LVS                         185 pins at edge    clean
DRC                         4 M2.d markers      clean (31 minutes)
antenna                     none                none
IR drop                     0.78% (VSS)         1.10% (VDD)
clk_core insertion          4.148 to 4.715      4.424 to 4.837
SRAM clock lead             0.325 ns            0.281 ns
flat timing, slow func      -1.310 ns           -0.732 ns
==========================  ==================  ==================

The worst setup path is the one run T10 named: a partition candidate output to a formatter register, now through a
``nand4_1`` on 60 fF (1.09 ns of slew) and a ``buf_1`` fanout on 142 fF that the ECO's full new route left. The
IR drop is new: the worst point lies in the row just above partition 0's north-west corner, where the status counters
are densest. Its cause was not analysed further in this pass.

The project's own checks on runs T11 and L15 pass but for flat timing: the clock report meets every clock target,
including the three clock pins of each instance (0.013 to 0.045 ns apart), the outline report passes (54.0%, channels
39.76 um), scan shift passes through the top's 4 chains of 496, and ``make flat-timing`` reads -0.732 ns at the slow
corner (hold +0.017 ns at the fast one).
