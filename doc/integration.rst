Integration notes
=================

Zebulonite-RTR is delivered as one hard macro, ``zrtr_top``, of 3,480 by 1,600 um. It contains four placements of
the hardened link partition ``zrtr_link`` along its south edge and the sixteen SRAMs inside them, and the chip carries
one instance. Its ports and registers are defined in the interface page.

Outline and pins
----------------

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the chip routes nothing over
the block and meets each signal pin at the edge. The pin places are fixed by the top's floorplan script, which centres
the west-edge pins on the band above the partitions. The figures below were read from trial E49's final database
(``make handoff-reports``).

=================================  =====  =====  =======  =========  ===========  =====================================
Ports                              Dir    Width  Edge     Layer      Pin (um)     Place (um)
=================================  =====  =====  =======  =========  ===========  =====================================
``up_data``                        in     512    south    Metal2     0.2 x 0.72   x 33.12 to 3,408.48, each under the
                                                                                  partition pin it feeds
``up_marker``                      in     32     south    Metal2     0.2 x 0.72   x 217.44 to 3,420.00, likewise
``core_phase[0]``, ``[1]``         out    2      north    Metal2     0.2 x 0.72   x 1,486.56 and 1,488.48
``core_bin_zero``                  out    1      north    Metal2     0.2 x 0.72   x 1,490.40
``frame_data[127:0]``              out    128    north    Metal2     0.2 x 0.72   x 1,494.24 to 1,738.08, streams 0 and 1
``frame_start``                    out    1      north    Metal2     0.2 x 0.72   x 1,740.00
``frame_data[255:128]``            out    128    north    Metal2     0.2 x 0.72   x 1,741.92 to 1,985.76, streams 2 and 3
``down_data[7:0]``                 in     8      west     Metal3     0.72 x 0.2   y 1,516.20 (bit 7) to 1,492.68 (bit 0)
``rst_bin_n``                      in     1      west     Metal3     0.72 x 0.2   y 1,489.32
``rst_link_n``                     in     1      west     Metal3     0.72 x 0.2   y 1,485.96
``rst_core_n``                     in     1      west     Metal3     0.72 x 0.2   y 1,482.60
``clk_core``                       in     1      west     Metal3     0.72 x 0.2   y 1,479.24
``clk_scan``                       in     1      west     Metal3     0.72 x 0.2   y 1,475.88
``test_mode``, ``scan_enable``     in     2      west     Metal3     0.72 x 0.2   y 1,472.52 and 1,469.16
``scan_in``, ``scan_out``          in,    20,    west     Metal3     0.72 x 0.2   y 1,465.80 (``scan_in[0]``) to
                                   out    20                                      1,334.76 (``scan_out[19]``),
                                                                                  alternating
``VDD``, ``VSS``                   inout         west,    TopMetal2  3.0 wide     full-width straps, see Power
                                                 east
=================================  =====  =====  =======  =========  ===========  =====================================

North-edge pins stand 1.92 um apart (four Metal2 tracks) and west-edge pins 3.36 um apart.

Clocks
------

``clk_core`` (140 MHz, 7.1429 ns) is the only functional clock pin. Inside the block it passes the root mux, which
selects ``clk_scan`` while ``test_mode`` is high, and three clock gates at the clock centre, which make ``clk_link``
(every second core cycle) and ``clk_bin`` (every fourth). The divided clocks never leave the block. ``clk_scan`` is
used only in shift mode and has no timing relation to ``clk_core``.

The block's tree must bring ``clk_core`` to every flip-flop and SRAM clock pin, in the partitions and on the divided
clocks too, between 4.2 and 5.1 ns after the ``clk_core`` pin at the slow corner with OCV. With the sign-off's derates
of 0.95 early and 1.05 late, every sink's early arrival must be at least 4.2 ns and its late arrival at most 5.1 ns, so
a nominal arrival must lie between 4.421 and 4.857 ns. The skew within each clock and across each ratio must be at most
0.7 ns, from one sink's late arrival to the other's early arrival, less the common path's pessimism. An SRAM clock pin
may lead its read-data flip-flops by at most 0.3 ns. The flow pads the tree to a nominal target of 4.75 ns, and the
chip's tree must treat the block as one sink with that latency, so that the block's registers and its neighbours' see
the same edge.

The figures below are from the clock report (``make clock-report-top``) of release trial R18, both levels built by
make on commit 223a2bf, and of trial E49b, with trial E49's partition inside it, at the slow corner under OCV: each insertion is the earliest early arrival and the latest late arrival, and
each skew runs from one sink's late arrival to another's early arrival, less the common path's pessimism.

=========================  ===================  ====================  ====================
Figure                     Limit (ns)           Release trial R18     Trial E49b (ns)
                                                (ns)
=========================  ===================  ====================  ====================
``clk_core`` insertion     4.2 to 5.1           4.247 to **5.266**    4.225 to **5.234**
``clk_link`` insertion     4.2 to 5.1           4.270 to **5.363**    **4.177** to **5.453**
``clk_bin`` insertion      4.2 to 5.1           4.443 to **5.387**    4.290 to **5.487**
skew ``clk_core``          0.7                  **0.806**             **0.757**
skew ``clk_link``          0.7                  **0.836**             **1.066**
skew ``clk_bin``           0.7                  0.660                 **0.986**
skew core/link             0.7                  **0.761**             0.684
skew core/bin              0.7                  **0.934**             0.680
skew link/bin              0.7                  **0.865**             0.696
SRAM clock lead            0.3                  0.127 (nominal)       0.127 (nominal)
partition pins, spread     0.1                  0.057 (nominal)       0.054 (nominal)
=========================  ===================  ====================  ====================

The figures in bold miss their limits. In R18 the latest sinks are the top's own registers for ``clk_core`` and
``clk_bin`` and an SRAM clock pin in ``u_link1`` for ``clk_link``; every clock's nominal mean lies above the middle of
the band (4.774, 4.722 and 4.908 ns against 4.639 ns). In E49b the latest sinks of every clock lie in ``u_link2``,
whose clock pins the ECO's fix rounds had delayed to keep each partition's three pins together.

Port timing
-----------

Every functional port is timed against ``clk_core``, from the mean arrival of ``clk_core`` at the block's registers.
An input budget is the time after that edge by which the chip must have the data at the pin, and its minimum of 0
means the data may not change before the edge. An output budget is the part of the cycle left to the chip after the
data leaves the pin, up to the next edge. The block's constraints assume that every input is driven by an
``sg13g2_buf_2`` and that every output sees 20 fF.

====================================  =====  ================  ============  ==========================================
Ports                                 Dir    Max, min (ns)     Clock         Chip's side
====================================  =====  ================  ============  ==========================================
``up_data``, ``up_marker``            in     2.9, 0            ``clk_core``  change only at link edges, hold for two
                                                                             core cycles
``down_data``                         in     3.6, 0            ``clk_core``  change only at bin edges, hold for the bin
``frame_data``, ``frame_start``       out    3.2, 0            ``clk_core``  sample at any core edge, words change at
                                                                             link edges
``core_phase``, ``core_bin_zero``     out    3.2, 0            ``clk_core``  sample at every core edge
``scan_in``, ``scan_out``, shift      in,    10, 0             ``clk_scan``  tester
                                      out
``scan_in``, ``scan_out``, func       in,    3.6, 0 and        ``clk_core``  held still by the tester, cut by false
                                      out    3.2, 0                          paths
reset pins                            in     7.1429 to the                   asynchronous, no relation to the clock
                                             synchronizers
====================================  =====  ================  ============  ==========================================

Worst slack at the port groups, setup at the slow corner and hold at the fast one, from ``make handoff-reports`` on
trial E49b, timed on trial E49's partition views. These reports use the flow's parasitics scaled per corner.

====================================  ======================
Ports                                 Trial E49b setup, hold
====================================  ======================
``up_data``, ``up_marker``            1.615, 0.019
``down_data``                         0.698, 0.199
``frame_data``, ``frame_start``       2.296, 0.133
``core_phase``                        1.175, 0.722
``core_bin_zero``                     2.707, 0.296
``scan_in``, shift                    25.653, 0.085
``scan_out``, shift                   24.599, 0.225
====================================  ======================

Phase outputs and the front ends
--------------------------------

The divided clocks are visible only as data. ``core_phase`` holds the phase of the last core edge, which counts 0 to
3. A bin edge is a core edge of phase 0 and a link edge one of phase 0 or 2. A front end that registers
``core_phase`` at a core edge holds the phase of the edge before, so the edge at which it registered 3 is a bin edge,
and those at which it registered 1 or 3 are link edges. While all three resets are asserted ``core_phase`` stays 0.

The uplink front ends present each word from a link edge and hold it until the next link edge, where it is sampled.
A word belongs to the bin in which its link edge lies, and the packet's 8-bit time bin is counted against that bin.
The front ends keep bin counts of their own for the packets' time bins. Each must reset its count together with
``rst_bin_n`` and should load it from ``core_bin_zero``, which is high in the first core cycle of every bin numbered 0 and while the
configuration side is in reset. A front end that starts its count from the reset pin instead can be one bin off,
because the block releases its own count only at a bin edge after the pin's synchronizer.

The frame outputs change only at link edges. ``frame_start`` is high while the header word is presented, and all
four streams start their frames together.

Downlink
--------

The configuration source sends one byte per bin on ``down_data``. A byte is presented from a bin edge, held for the
whole bin and sampled at the next bin edge. The idle byte is 8'h00. A packet is five bytes in consecutive bins
(command, address, data high, data low, CRC-8), and idle bytes may stand between packets.

After a configuration reset the decoder hunts, and takes the first command that follows five idle bytes in a row. A
bad CRC or an unknown command sends it back to hunting. After a lost reply the source must send nine idle bytes
before its next command, because a corrupted byte can start a false packet that absorbs four of them. A reply that
the first header after its executing edge does not carry was lost, and a configuration reset loses every waiting
reply. The packet format, the CRC and the registers are given in the interface page.

Resets
------

The three reset pins are asynchronous and active low. Each enters a synchronizer of three flip-flops on ``clk_core``,
whose first two it clears directly, and the block asserts and releases its internal resets only at bin edges. A pin
sampled low at a core edge asserts its resets at the first bin edge after it. A domain is released at the first bin
edge that comes at least three core edges after the first core edge at which every pin that resets it is sampled
high. The chip needs no timing relation between a reset pin and the clock.

=================  =================================================  ==============================================
Pin asserted       Resets                                             Keeps running
=================  =================================================  ==============================================
``rst_core_n``     datapath: uplinks, queues, prefetch, merges,       time bin, configuration, counters, frames
                   frame packing
``rst_link_n``     datapath, as above                                 as above
``rst_bin_n``      datapath, time bin, configuration, reply queue,    clocks
                   counters, frame sequencer
all three          all of the above, ``core_phase`` held at 0         ``clk_core``
=================  =================================================  ==============================================

A pin must be held low for at least 4 core cycles while ``clk_core`` runs, which keeps its synchronizer's output low
over a bin edge. At power-up all three pins must be asserted together. During a configuration reset ``frame_data``
and ``frame_start`` are 0.

Test
----

In functional mode ``test_mode`` and ``scan_enable`` are low. In shift mode both are high. The root mux then passes
``clk_scan`` and every clock gate is open, so every flip-flop is clocked by ``clk_scan`` in every cycle, and
``scan_in[i]`` shifts to ``scan_out[i]`` through chain ``i``. The reset pins must be held high while the chains shift,
because each clears the first two flip-flops of its synchronizer directly and those flip-flops are in the chains. The
shift constraints assume them high.

==============  =================  ================  ==================================================
Chains          Lie in             Flip-flops each   Lockup latches
==============  =================  ================  ==================================================
0 to 3          the top            496, 497, 497,    one in chain 0 and one in chain 3
                                   497
4k+4 to 4k+7    partition ``k``    731               one in chain 4k+6 and one in chain 4k+7
==============  =================  ================  ==================================================

The lengths were measured by ``make scan-shift-top`` and ``make scan-shift-link`` on trial E49's final databases,
and the lockup latches (``scan_lockup_*``, ``sg13g2_dllrq_1``) read from their netlists. Loading every chain takes
731 shift cycles at ``clk_scan``'s 40 ns period. A chain is ordered by clock tree and has a lockup latch where it passes from
one tree to the next. The latch is open while the launching tree's clock is low. Only shift is constrained. Capture
with ``test_mode`` high and ``scan_enable`` low is not timed by the block's constraints.

Power
-----

The block takes its supply on TopMetal2 straps that run the full width of the outline and end on the west and east
edges. They are its ``VDD`` and ``VSS`` pins.

=====  ======  =========  =========  ==========  ================================
Net    Straps  Width      Pitch      First       Centre lines (trial E49b)
=====  ======  =========  =========  ==========  ================================
VSS    25      3.0 um     64 um      y 5.28      y 5.28 + 64k um, k = 0 to 24
VDD    25      3.0 um     64 um      y 10.28     y 10.28 + 64k um, k = 0 to 24
=====  ======  =========  =========  ==========  ================================

Inside the block, Metal1 rails meet TopMetal1 straps, which meet the TopMetal2 straps. Each partition's grid reaches
its TopMetal1 supply pins, which the TopMetal2 straps cross. TopMetal2 is the kit's top metal and the abstract
obstructs it over the outline, so the chip's grid meets the straps at their ends.

The specification's static IR drop of 3% per rail is used up inside the block: 2.0% in each partition and 1.0% in
the top's grid. The block's analysis feeds each net over the whole length of its TopMetal2 straps, so the drop along
the straps themselves and everything up to their ends belongs to the chip's analysis. ``signoff run`` measured
0.088% (1.06 mV) in trial E49's partition and 0.129% (1.55 mV) in trial E49b's top, within their shares (together
0.22%, against 3%). Power at the typical corner on the workload is 34.80 mW a partition and 160.65 mW for the whole
block (trials E49 and E49b).

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/zrtr_top`` and ``build/views/zrtr_link`` from each
level's final database, the result of its ECO stage. The partition's set is delivered for hierarchical LVS and for
flat timing. The chip top needs only the top's set.

=====================  ==========================================  =============================================
View                   Files                                       Made from
=====================  ==========================================  =============================================
layout                 ``zrtr_top.gds``                            the flow's final GDS, copied
abstract               ``zrtr_top.lef``                            ``write_abstract_lef`` on the final database
timing model           ``zrtr_top_slow.lib``, ``_typ.lib``,        ``write_timing_model``, one corner a session;
                       ``_fast.lib``                               checks moved by the derates (see below)
netlist                ``zrtr_top.v``                              ``write_verilog``, without fill and decap cells
netlist with supplies  ``zrtr_top.pg.v``                           ``write_verilog -include_pwr_gnd``, every cell
parasitics             ``zrtr_top_slow.spef``, ``_typ.spef``,      the final extraction, capacitance scaled by
                       ``_fast.spef``                              the ``*C_UNIT`` header
constraints            ``zrtr_top.func.sdc``,                      the modes of ``constraints/``, with every
                       ``zrtr_top.shift.sdc``                      budget's reference register written out
manifest               ``build/views/MD5SUMS``                     checksums of the views of both levels
=====================  ==========================================  =============================================

The partition's folder holds the same files under ``zrtr_link``, except that its abstract and timing models are
copies of the views that the top was built on (``make link-abstract``).

=========  ======================================  =====================================================  =========
Corner     Cell library                            SRAM library                                           C_UNIT
=========  ======================================  =====================================================  =========
slow       ``sg13g2_stdcell_slow_1p08V_125C``      ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``    1.12
typical    ``sg13g2_stdcell_typ_1p20V_25C``        ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``      1
fast       ``sg13g2_stdcell_fast_1p32V_m40C``      ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``    0.88
=========  ======================================  =====================================================  =========

The parasitics are scaled only through their ``*C_UNIT`` header, so a reader that ignores the header times every
corner at typical capacitance.

The functional constraints are the flow's final SDC, the form against which the final database was repaired. The
shift constraints are ``constraints/zrtr_top.shift.sdc`` read on the final database with its clock tree propagated,
as the flow's tree stage reads it, and written back. Both name the register whose clock arrival serves as each port
budget's reference (``-reference_pin``), so they are plain SDC that needs none of the project's scripts.

The timing models cover the functional mode. Their delay arcs (clock to output, and input to output) are written
without derates, which the chip's constraints apply to them as to any cell. A timer does not derate check arcs, so
each setup and hold value at an input is moved by what the block's own derates (0.95 early, 1.05 late) add inside
it: the input is timed against its clock with and without the derates, and the difference of the worst slacks is
added (``flow/common/model_derates.tcl``; 0.007 to 0.235 ns at the top's slow view and 0.095 to 0.158 ns at the
partition's, on trial R3's databases, ``runs/view_derates``). The model writer sets the derates aside while it
measures, so without this step the values read better than the block's own timing. Every arc refers to ``clk_core``.
The registers on the divided clocks are modelled as ``clk_core`` registers, whose edges coincide with theirs,
because the model writer makes arcs only to clocks that start at a port. The chip's timer then checks each port at
the next core edge, as the block's own constraints do. The ``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk_core`` hold the full latency to the earliest and latest sink, the partitions' own latency included.

``make views`` fails if a tool reports an error while writing a view, if a constraint file names an object that the
netlist does not have (each SDC is read back into OpenSTA on its netlist with the cell, SRAM and partition Liberty),
or if the checksums in the partition views' stamp are not those of the partition's final database. The last check
keeps a top that was built on older partition views from being handed off with a newer partition.

============================  ============================================================  =======================
Variable                      Meaning                                                       Default
============================  ============================================================  =======================
``VIEWS_TOP_RESULTS``         folder of the top's ``6_final.odb``, ``.gds``, ``.sdc``,      the top's ECO results
                              ``.spef``
``VIEWS_LINK_RESULTS``        the same for the partition                                    the partition's ECO
                                                                                            results
``VIEWS_LINK_VIEWS``          the partition views that the top was built on                 ``build/zrtr_link_views``
``VIEWS_DIR``                 output folder                                                 ``build/views``
``VIEWS_THREADS``             threads of each tool session                                  3
============================  ============================================================  =======================

``make handoff-reports`` times both levels from the same views and writes into ``build/views/reports``:

====================================  =====================================================================
Report                                Contents
====================================  =====================================================================
``zrtr_top_timing.txt``               worst setup and hold slack, total negative slack and failing endpoints
                                      by mode, corner and capturing clock
``zrtr_top.MODE.CORNER.paths.txt``    the worst setup and hold path of each clock group
``zrtr_top_ports.txt``                each port group's budget, the delays that the constraints set, and its
                                      worst setup and hold slack
``zrtr_top_skew.txt``                 insertion delay, skew within each clock and per ratio, SRAM clock lead
                                      (``make clock-report-top``)
``zrtr_top_clock_targets.txt``        the clock report's verdict on each target
``zrtr_top_pins.txt``                 every port group's edge, layer, pin size and span, and the supply straps
====================================  =====================================================================

The partition's timing and port reports carry the same names with ``zrtr_link``. The top is timed with the
partitions by their Liberty views, and misses are reported without stopping the target.

Open items
----------

The tables of these notes carry trial E49's partition and trial E49b's top, which both give SIGNOFF PASS in
``signoff run`` and were laid out partly outside make, and the clock figures of release trial R18, whose two levels
were built by make on commit 223a2bf and whose top gives SIGNOFF FAIL on the fanout of one clock buffer
(``runs/relayout``). Every open item is listed in
``signoff/pending``. Those that reach the chip are:

* The clock tree misses the window under OCV (table above). In release trial R18, the layout of the present flow,
  the latest late arrival is 5.387 ns against 5.1 ns, the skew within ``clk_link`` 0.836 ns and the skew between
  ``clk_core`` and ``clk_bin`` 0.934 ns against 0.7 ns; in E49b 5.487 ns and 1.066 ns, with the per-ratio skews
  met. The chip's tree must allow for the block's spread.
* In R18, flat timing across the hierarchy misses setup by 0.071 ns between two partitions' global merge
  candidates and fast hold by 0.118 ns inside ``u_link1``, at an SRAM's data input.
* Flat timing across the hierarchy misses setup by 0.057 ns at the slow corner, from the phase counter through the
  bin adder to a reference register of the global merge, a path that the sign-off reads at +0.154 ns. Flat timing
  reads the flow's parasitics, the sign-off its own extraction. The pop loop reads +0.029 ns flat and +0.097 ns at
  the sign-off.
* The hand-off reports time the views with the flow's parasitics and read the top's slow setup as -0.057 ns at the
  same register, where the sign-off reads +0.097 ns at its worst endpoint.
* Capture in test mode has no constraints, and the timing models cover the functional mode only.
