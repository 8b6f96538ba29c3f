Own checks
==========

The project's own scripts cover what the sign-off command does not measure. Each was run on the design and on a
deliberately wrong input.

Four-state reset
----------------

``scripts/xreset/run.sh`` synthesizes the whole top to generic gates and simulates it in Icarus from unknown
flip-flops and memories, with all three reset pins low for 8 core cycles, then released, then ``rst_link_n`` alone for
6 cycles. No control output (``frame_start``, ``core_phase``, ``core_bin_zero``) may be unknown from the third core
edge on, nor ``frame_data`` from cycle 60. Icarus cannot read the RTL's variable part-selects of packed arrays, which
is why the synthesized netlist is simulated.

.. code-block:: text

   design (726506d):                      XRESET PASS 613 cycles
   phase counter not held in reset:       cycle 11: unknown control output start=0 phase=xx bin_zero=1
                                          XRESET FAIL 610 unknown outputs

Scan shift
----------

``scripts/scan_shift/run.py`` writes the netlist of a database, models the cells from the typical Liberty, drives
every clock pin from one clock with ``test_mode`` and ``scan_enable`` high, shifts 2,600 pseudo-random bits into every
chain and finds where each output repeats its input. The chains together must hold every scan flip-flop once.

.. code-block:: text

   partition after the clock tree:        chain 0: 591 flip-flops ... chain 3: 591 flip-flops
                                          SCAN SHIFT PASS zrtr_link: 4 chains, 2364 of 2364 scan flip-flops
   heads of chains 0 and 1 swapped:       chain 0: FAIL, output does not repeat the input at any delay
                                          SCAN SHIFT FAIL zrtr_link: 4 chains, 1182 of 2364 scan flip-flops

The partition's chains were run again on the tree database of run L8, and
the top's four chains on the tree database of run T6 (``make scan-shift-top``), with each partition a stub whose
outputs are held low; the partitions' own chains are checked in the partition's run.

.. code-block:: text

   partition after the tree (run L8):     SCAN SHIFT PASS zrtr_link: 4 chains, 2364 of 2364 scan flip-flops
   top after the tree (run T6):           SCAN SHIFT PASS zrtr_top: 4 chains, 1984 of 1984 scan flip-flops,
                                          16 chains of partitions left to their own run
   chain 1 rewired in a copy:             SCAN SHIFT FAIL (exit 1)

Floorplan and scan settings
---------------------------

``scripts/check_floorplan.py`` holds the partition's placed database and its flow settings to the floorplan targets:
54% starting utilization, SRAM halos, pin sides, SRAM orientations and routing layers, and the chains once stitched.
CI runs it on every landing (``make floorplan-check``).

.. code-block:: text

   placed partition (3fb38f0):                    PASS floorplan and scan targets
   a copy of the flow settings with
   MAX_ROUTING_LAYER = TopMetal1:                  FAIL routing layers (exit 1)
   a copy of the placed database with SRAM 1
   turned to R0:                                  7 failures (exit 1)
   a missing database:                            exit 1

Clock insertion, skew per ratio and SRAM lead
---------------------------------------------

``scripts/clock_report.py`` writes each level's netlist, reads it in one sta session at the slow corner (at the top
with the four partitions' netlists and parasitics inside it) and measures the nominal arrival, midway between the early
and late derated one, at every flip-flop and SRAM clock pin from the top's ``clk_core`` port. Skew across a ratio is
judged on the pairs of flip-flops joined by a timed data path, capture arrival less launch arrival. It writes the
per-ratio report that is handed over (``make clock-report-link``, ``make clock-report-top``). Parasitics were estimated
from placement in these runs, since no level is routed.

.. code-block:: text

   partition tree (run L5), from its pins:  PASS skew clk_core 0.400, clk_link 0.505, clk_bin 0.111 ns
                                            PASS skew clk_core/clk_link 0.277, clk_core/clk_bin 0.192,
                                                 clk_link/clk_bin 0.387 ns
                                            PASS SRAM lead 0.216 ns
   top tree (run T5) with run L5 inside:    FAIL insertion clk_core: 3.938 to 4.677 ns over 6509 sinks
                                            FAIL skew clk_core: 0.739 ns
                                            FAIL insertion clk_link: 4.038 to 4.587 ns over 4737 sinks
                                            PASS insertion clk_bin: 4.267 to 4.556 ns
                                            PASS skew clk_link 0.549, clk_bin 0.289 ns
                                            PASS skew clk_core/clk_link 0.521, clk_core/clk_bin 0.446,
                                                 clk_link/clk_bin 0.397 ns
                                            PASS SRAM lead 0.216 ns at 16 SRAMs
   a copy of the partition's constraints
   with clk_link 0.8 ns late:               FAIL skew clk_core/clk_link: 1.077 ns (exit 1)
   SRAM 0's B_CLK moved up its tree:        FAIL SRAM lead: 0.537 ns (exit 1)
   the top's parasitics given for the
   partition:                               FAIL clock drivers without full parasitics (exit 2)

The run T5 tree was padded against the latest latency of the partitions' views and late arrivals, so the partitions'
earliest flip-flops land below the window in this nominal measure; the tree hook now pads against both latencies and
nominal arrivals.

Outline and utilization
-----------------------

``scripts/outline_report.py`` reads both levels' databases: outlines, the partitions' placement and orientation,
the channels between them, the top's aspect ratio and the starting and final utilization.

.. code-block:: text

   top (run T6) with the partition of run L5:  die 3480 by 1600 um, 2.17 to 1; channels 39.76, 39.76, 39.76 um;
                                               starting utilization 261658 um2 over 484386 um2 free, 54.0%;
                                               partition at its tree 67.2%; top's own cells 18.0% of its core
                                               outside the partitions; PASS outline targets
   u_link3 moved 10 um east in a copy:          FAIL channels: 39.76 39.76 49.76 um (at most 40), exit 1

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's and the partition's netlists in one sta session, with each instance's
parasitics, per corner and mode. No level is routed, so it has run only on the tree databases of runs T5, T6 and L5
with parasitics estimated from placement, to try the mechanics; the figures are not sign-off figures.

.. code-block:: text

   T5 with L5, slow func    worst slack max -0.499 ns (the pop loop of u_link0)   worst slack min 0.020 ns
   T6 with L5, slow func    worst slack max -0.289 ns                             worst slack min 0.020 ns
   T6 with L5, slow shift   worst slack max 16.278 ns                             worst slack min 0.020 ns
   T6 with L5, fast func    worst slack max  1.819 ns                             worst slack min 0.033 ns
   T6 with L5, fast shift   worst slack max 17.619 ns                             worst slack min 0.033 ns
   a missing final netlist: FAIL flat timing: no netlist at ... (exit 1)

In run T6 the worst setup path lies inside ``u_link2``, from ``now[9]`` on ``clk_bin`` to a candidate register of
``g_merge[0]`` on ``clk_core``. Its cause has not been analysed yet.
