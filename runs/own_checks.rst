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

The top's chains have not been stitched yet, so the top has not been run.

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
