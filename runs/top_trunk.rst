T5 and T6: top clock tree with a hand-built trunk
=================================================

Run T3 showed that the stock tree builder reaches the partitions' clock pins too late for the insertion window. In
run T5 the trunk is built by script before the tree stage (``flow/zrtr_top/cts_trunk.tcl``):

- six ``sg13g2_buf_8`` repeaters carry the root from the clock mux to the three gates at the clock centre
- each gate drives an H-tree of ten buffers of its own to the four partitions' pins for its clock, each clock in its
  own rows, with ``sg13g2_buf_16`` leaves on ``clk_core``, whose partition pin loads 0.1 pF
- each gate also drives one tap beside it, and the tree builder builds the top's register tree below the taps only
  (``-clk_nets`` on the three tap nets)

The post-tree hook balances the three pins of each partition, pads the root until the middle of the partitions'
insertion delay is at 4.65 ns, and pads each tap until the middle of its registers' insertion delay is there too. A
partition flip-flop's insertion delay is its pin's arrival plus the ``max_clock_tree_path`` of its view (1.523, 1.764
and 1.756 ns for ``clk_core``, ``clk_link`` and ``clk_bin``, views of run L5's tree).

The top's own scan chains were stitched at global placement in the same run: four chains of 496 flip-flops, one
lockup latch where chain 0 passes from ``clk_core`` to ``clk_link`` and one where chain 3 passes to ``clk_bin``.

Insertion delay at the slow corner, from ``4_1_cts.log``:

.. code-block:: text

   clock tree as built: all clock pins 2.719 to 4.309 ns
   clock tree: 4 pads at the root
   clock tree after repair: clk_link registers   1581 pins, insertion delay 4.532 to 4.824 ns, mean 4.589 ns
   clock tree after repair: clk_core registers    297 pins, insertion delay 4.352 to 4.919 ns, mean 4.484 ns
   clock tree after repair: clk_bin registers     106 pins, insertion delay 4.488 to 4.778 ns, mean 4.524 ns
   clock tree after repair: clk_core partitions     4 pins, insertion delay 4.480 to 4.487 ns, mean 4.484 ns
   clock tree after repair: clk_link partitions     4 pins, insertion delay 4.671 to 4.676 ns, mean 4.674 ns
   clock tree after repair: clk_bin partitions      4 pins, insertion delay 4.681 to 4.683 ns, mean 4.682 ns
     u_link1 pins: clk_core 2.964, clk_link 2.911, clk_bin 2.926, spread 0.052 ns

==============================  ==================  ==================
Target                          Run T3              Run T5
==============================  ==================  ==================
insertion delay, 4.2 to 5.1 ns  3.11 to 6.34 ns     4.352 to 4.919 ns
skew within a clock, 0.7 ns     2.1 to 2.3 ns       0.567 ns
partition pin spread, 0.1 ns    0.10 to 0.24 ns     0.048 to 0.053 ns
==============================  ==================  ==================

The partitions' figures of run T5 count each flip-flop at its view's latest internal latency, and all arrivals are
late (derated by 5%). Measured flat with the partition's netlist inside, nominal arrivals (``clock_report.py``), the
partitions' earliest ``clk_core`` and ``clk_link`` flip-flops sat at 3.938 and 4.038 ns, below the window, and
``clk_core`` spread 0.739 ns.

Timing after the tree's repair, each corner and mode in a session of its own (``4_cts_corners.rpt``, estimated
parasitics):

=====  ======  ====================  ================  ================  ================
Mode   Corner  Check                 ``clk_core``      ``clk_link``      ``clk_bin``
=====  ======  ====================  ================  ================  ================
func   slow    setup WNS (ns)        -0.328            +0.749            +1.015
func   slow    hold WNS (ns)         +0.359            +0.423            +0.513
func   fast    setup WNS (ns)        +2.525            +2.038            +2.031
func   fast    hold WNS (ns)         +0.079            +0.087            +0.119
shift  slow    setup / hold (ns)     +16.423 / +0.359  (``clk_scan``)
shift  fast    setup / hold (ns)     +17.696 / +0.079  (``clk_scan``)
=====  ======  ====================  ================  ================  ================

One endpoint misses, on the pop loop (``u_link0/cand_packet[89]`` to ``u_link0/cand_pop[2]``): a ``sg13g2_nand3_1``
drives 0.074 pF to a repair buffer 330 um away. With both corners loaded in one session, the flow's own repair read
hold on the divided clocks with the wrong latency (2,294 failing endpoints, none of them real), so a hold step with one
corner loaded follows it; it found 10 endpoints under the margin (the eight ``down_data`` inputs and two chain inputs)
and fixed them with 11 delay cells.

Run T6
------

In run T6 the post-tree hook counts each partition by both latencies of its view (1.123 to 1.523 ns on ``clk_core``,
1.258 to 1.764 ns on ``clk_link``, 1.645 to 1.756 ns on ``clk_bin``) and measures nominal arrivals, the late arrival
less its 5% derate. The root then takes 3 pads and the taps 6, 3 and 6. Placement and trunk are those of run T5.

.. code-block:: text

   clock tree after repair: clk_link registers   1581 pins, insertion delay 4.498 to 4.777 ns, mean 4.553 ns
   clock tree after repair: clk_core registers    297 pins, insertion delay 4.414 to 4.953 ns, mean 4.539 ns
   clock tree after repair: clk_bin registers     106 pins, insertion delay 4.543 to 4.820 ns, mean 4.577 ns
   clock tree after repair: clk_core partitions     8 pins, insertion delay 4.317 to 4.724 ns, mean 4.520 ns
   clock tree after repair: clk_link partitions     8 pins, insertion delay 4.405 to 4.915 ns, mean 4.660 ns
   clock tree after repair: clk_bin partitions      8 pins, insertion delay 4.809 to 4.921 ns, mean 4.865 ns
     u_link0 pins: clk_core 3.357, clk_link 3.309, clk_bin 3.324, spread 0.048 ns

The project's clock report, flat with run L5's partition inside and parasitics estimated from placement:

.. code-block:: text

   PASS insertion clk_core: 4.316 to 4.945 ns over 6509 sinks (window 4.2 to 5.1)
   PASS skew clk_core: 0.630 ns
   PASS insertion clk_link: 4.415 to 4.924 ns over 4737 sinks (window 4.2 to 5.1)
   PASS skew clk_link: 0.509 ns
   PASS insertion clk_bin: 4.535 to 4.933 ns over 226 sinks (window 4.2 to 5.1)
   PASS skew clk_bin: 0.398 ns
   PASS skew clk_core/clk_link: 0.521 ns over 36143 flip-flop pairs
   PASS skew clk_core/clk_bin: 0.446 ns over 5403 flip-flop pairs
   PASS skew clk_link/clk_bin: 0.397 ns over 37135 flip-flop pairs
   PASS SRAM lead: 0.216 ns at u_link0/g_link[3].u_sram.u_ram, 16 SRAMs (at most 0.3)
   PASS zrtr_top: every clock target met

Timing after repair, one corner and mode a session (``4_cts_timing.rpt``): every check is met.

=====  ======  ====================  ================  ================  ================
Mode   Corner  Check                 ``clk_core``      ``clk_link``      ``clk_bin``
=====  ======  ====================  ================  ================  ================
func   slow    setup WNS (ns)        +0.006            +0.678            +0.987
func   slow    hold WNS (ns)         +0.359            +0.423            +0.436
func   fast    setup WNS (ns)        +2.525            +2.004            +2.019
func   fast    hold WNS (ns)         +0.079            +0.050            +0.091
shift  slow    setup / hold (ns)     +16.336 / +0.359  (``clk_scan``)
shift  fast    setup / hold (ns)     +17.663 / +0.079  (``clk_scan``)
=====  ======  ====================  ================  ================  ================

These figures rest on the partition's views and netlist from its tree (run L5), with estimated parasitics on both
levels. They will move once the partition is routed and its views are written again.

A trial global route of run T6's database (five congestion iterations, the top's layer settings) ended with 7,357
units of overflow, 6,977 of them horizontal: over the band between x = 400 and 1,100 um, east of the configuration and
counter group, and over partitions 0 and 1 between y = 600 and 900 um, where the partition's abstract blocks every
layer. The nets named most often are the status counters' bits and the candidate packets of partitions 0 and 1. The
flow's own global route of run T5 was stopped after 40 minutes of congestion iterations. The top is not routed.
