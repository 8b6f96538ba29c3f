Specification
=============

Zebulonite-RTR is the readout router of the vertex-detector concentrator chip, in IHP SG13G2. It takes sixteen pixel
front-end uplinks, descrambles each word, filters packets against a time-bin window, queues them by output stream in
sixteen two-port SRAMs, merges them oldest time bin first and packs them into fixed frames for four output serializers.
An 8-bit downlink configures it. What is visible at the ports and registers is defined in the interface page. This page
describes how the block is built and derives its main sizes and margins.

Levels
------

=================  ===============  =========  ===============  ===============================================
Level              Module           Instances  Planned size     Contents
=================  ===============  =========  ===============  ===============================================
Link partition     ``zrtr_link``    4          15,000 cells     four uplinks, four SRAMs and their queues,
                                                                prefetch, four stream merges
Top                ``zrtr_top``     1          13,000 cells     global merge and crossbar, four formatters,
                                                                time-bin counter, configuration, status
                                                                counters, clock root and reset control
=================  ===============  =========  ===============  ===============================================

The partition is hardened once and placed four times, all in R0. Partition ``k`` (instance ``u_link<k>``) serves
links ``4k`` to ``4k+3``. Its sizing parameter is ``PREFETCH_DEPTH``, the prefetch entries for each link and stream
(3 to 6, 3 as built), set in the package ``zrtr_pkg``.

Depth 3 is the smallest whose prefetch loop keeps up with one link (see Read scheduler and prefetch), and at it the
partition is above its planned size. The counts are those of the flow's synthesized netlist (ABC area script, slow
corner), without buffers and tie cells unless the row says otherwise, and the top's count is its own logic with the
partitions as black boxes.

==============  ==============  ==================================================================
Level           Logic cells     Run
==============  ==============  ==================================================================
partition, 2    14,549          first synthesis, ``PREFETCH_DEPTH`` = 2
partition, 3    16,622          first synthesis, ``PREFETCH_DEPTH`` = 3
partition, 4    19,930          first synthesis, ``PREFETCH_DEPTH`` = 4
partition, 3    18,735          synthesis of commit 06abb79 with the loop of five cycles, buffers
                                and tie cells included (synthesis statistics report)
top             about 11,200    first synthesis of the top's own logic (Yosys, typical library)
==============  ==============  ==================================================================

The prefetch buffers are most of the difference, 32 flip-flops and their multiplexers per entry, 16 buffers in each
partition.

Partition ports
~~~~~~~~~~~~~~~

Every signal that crosses the partition edge is launched and captured by the same clock on both sides.

================  =====  =====  ============  ==========================================================
Port              Dir    Width  Clock         Function
================  =====  =====  ============  ==========================================================
``clk_core``      in     1                    core clock from the top's gate
``clk_link``      in     1                    link clock from the top's gate
``clk_bin``       in     1                    bin clock from the top's gate
``rst_n``         in     1      ``clk_core``  datapath reset, active low
``up_data``       in     128    ``clk_link``  local link ``l`` on bits ``32l+31:32l``
``up_marker``     in     8      ``clk_link``  local link ``l`` on bits ``2l+1:2l``
``cand_packet``   out    128    ``clk_core``  candidate of stream ``s`` on bits ``32s+31:32s``, stored form
``cand_valid``    out    4      ``clk_core``  candidate present, one bit per stream
``cand_pop``      in     4      ``clk_core``  the top takes the candidate in this cycle
``time_bin``      in     10     ``clk_bin``   the top's bin counter
``window_min``    in     8      ``clk_bin``   next value of the top's register
``window_max``    in     8      ``clk_bin``   next value of the top's register
``link_enable``   in     4      ``clk_bin``   next value of the top's register, local links
``stat_event``    out    16     ``clk_link``  one-cycle pulses, bit ``4l+k`` for local link ``l`` and
                                              event ``k`` (0 accepted, 1 window drop, 2 full drop,
                                              3 marker error)
``scan_in``       in     4      ``clk_scan``  chain inputs
``scan_out``      out    4      ``clk_scan``  chain outputs, tied low in the RTL until insertion
``scan_enable``   in     1                    shift enable
``test_mode``     in     1                    test mode
================  =====  =====  ============  ==========================================================

A stored packet keeps bits 9:2 of its 10-bit bin in bits 31:24, and the address, hit map and charge below. The two low
bin bits equal the stream number.

Clocking
--------

================  ==========================  ===========  ==================================================
Clock             Source                      Period (ns)  Domain
================  ==========================  ===========  ==================================================
``clk_core``      port ``clk_core``           7.1429       SRAM reads, prefetch, merges, frame packing,
                                                           phase counter, reset control
``clk_link``      gate, every second cycle    14.2858      uplinks, descrambler, window, SRAM writes,
                                                           frame words, status counters, reply queue
``clk_bin``       gate, every fourth cycle    28.5715      time-bin counter, downlink, configuration
``clk_scan``      port ``clk_scan``           40           shift mode only
================  ==========================  ===========  ==================================================

The root mux (``zrtr_clock_mux``) beside the ``clk_core`` pin selects ``clk_scan`` when ``test_mode`` is high. It feeds
three equal clock gates (``zrtr_clock_gate``, each an ``sg13g2_slgcp_1``) placed side by side at the clock centre. The
``clk_core`` gate is always enabled. A 2-bit phase counter on ``clk_core`` enables the ``clk_link`` gate when its value
is 1 or 3, and the ``clk_bin`` gate when it is 3. The gate latches its enable while the clock is low, so each divided
clock passes the high phase of ``clk_core`` that follows, and rises with the edges at which the counter becomes 0 or 2
(``clk_link``) or 0 (``clk_bin``). ``clk_link`` is therefore high 25% of its period (``-edges {1 2 5}``) and
``clk_bin`` 12.5% (``-edges {1 2 9}``). All three clocks pass through one cell type at one place, so they track the
root across corners. ``scan_enable`` opens all three gates through their test enable.

The specification's periods are rounded (7.1429, 14.2858 and 28.5715 ns), and 28.5715 is not four times 7.1429. The
constraints therefore give ``clk_core`` 7.142875 ns, a quarter of 28.5715, so that the three periods are exact
multiples and a timer finds their common period. No period is longer than the specification's.

Paths across a ratio are ordinary synchronous paths, timed at one core period from the nearer edge. No path between
functional clocks carries an exception. A value that crosses from ``clk_link`` or ``clk_bin`` into ``clk_core`` is
held for the whole slower period, and one that crosses the other way is sampled on the next edge of the slower clock.

Clock budget
~~~~~~~~~~~~

The insertion delay from the ``clk_core`` port to every flip-flop and SRAM clock pin, the divided clocks included, must
lie between 4.2 and 5.1 ns at the slow corner with OCV. With the sign-off's derates of 0.95 early and 1.05 late, every
sink's early arrival must be at least 4.2 ns and its late arrival at most 5.1 ns, so a nominal arrival must lie between
4.421 and 4.857 ns, a band of 0.436 ns. Skew within each clock, and between ``clk_core`` and each divided clock at the
flip-flops that talk across a ratio, is at most 0.7 ns at the same corner. Each skew runs from one sink's late arrival
to the other's early arrival, less the common path's pessimism. An SRAM clock pin may lead its read-data flip-flops by
at most 0.3 ns.

The top's flow pads its tree to a nominal target of 4.75 ns. The partitions' own trees take 1.6 to 1.8 ns from their
pins, so the top must reach the partition pins at about 2.95 to 3.15 ns while its own registers sit at the target. The
stock tree builder's trunk from the west-edge pin reaches the partitions at 3.1 to 4.5 ns (run T3), so the top's trunk
is built by hand. Repeaters carry the root from the mux to the three gates at the clock centre. Each gate drives an
H-tree of its own to the four partitions' pins and one tap beside it, below which the tree builder makes the top's
register tree. After the tree, the partitions' pins are balanced: each partition's three within 0.06 ns of each other
and all twelve within 0.1 ns, by buffers ahead of the earlier pins. The root is then padded until the middle of the
partitions' flip-flops' estimated spread reaches the target, and each tap until the mean of its own registers does. A
partition's flip-flops are estimated as its pin's arrival plus the earliest and latest latency of its view. The route
moves these arrivals, so every setup session of the top's ECO times them again on the extracted wires. It balances the
pins again (each partition within 0.07 ns), taking back balance buffers that earlier sessions added as well as adding
new ones. Each tap then takes back pads or adds buffers so that the clock's own registers lie among its partitions'
flip-flops without making the clock's latest sink later.

Inside a partition each clock reaches each band through a tap of its own, and the tree builder adds only the trees
below the taps, so no tree net passes an SRAM pair. A buffer below each clock pin feeds the merge band's tap and a
trunk that runs straight down the east channel, with a buffer at each end of each pair, to the interface and
front-end taps. After the tree, buffers ahead of the earlier taps bring every band's mean latency up to the latest
band's, and buffers at the ``clk_link`` and ``clk_bin`` pins bring those clocks up to ``clk_core``.

A partition is hardened with its three clocks starting at its pins, but in the top they reach those pins over
separate branches. Every path between two of a partition's clocks is therefore closed with an extra uncertainty, setup
and hold, on top of the specification's. It is the sum of two parts, measured on the routed top (runs T11 and T16,
slow corner, nominal arrivals):

==========================================  ============  ============  ===================================================
Part                                        Run T11 (ns)  Run T16 (ns)  Source
==========================================  ============  ============  ===================================================
difference between the three pins of one    0.045         0.042         clock report, ``u_link2`` in run T11 (0.013 to
instance                                                                0.045 over the four instances), ``u_link3`` in run
                                                                        T16 (0.021 to 0.042); at most 0.1 allowed to the
                                                                        top's tree
5% of both separate branches                0.128         0.134         from the end of the shared trunk
                                                                        (``clock_trunk_6``, 1.689 and 1.702) to the pins
                                                                        (run T11: 2.944 and 2.989, branches 1.255 and
                                                                        1.300; run T16: 3.025 and 3.067, branches 1.323
                                                                        and 1.365)
total                                       0.173         0.176
==========================================  ============  ============  ===================================================

Run T16's branches were read by a scratch script on its final database with the flow's extraction, the late arrival
less its 5% derate; its pins there read up to 0.008 ns later than in the clock report. The partition's constraints
first carried 0.15 ns, derived before the top's tree was routed from a pin difference of 0.1 ns and about 1 ns of
branch; the routed branches are longer, so the derived figure exceeded that by 0.023 ns (run T11) and 0.026 ns (run
T16). The constraints now carry 0.18 ns, setup and hold, the derived figure rounded up. On run L17's final database
(the flow's extraction, scaled per corner as the sign-off scales its own, read in sta; not a sign-off run) the worst paths between the partition's clocks had
0.238 ns of setup slack (``clk_bin`` to ``clk_core``, slow corner) and 0.105 ns of hold slack (``clk_core`` to
``clk_link``, fast corner) with 0.15 ns, so the 0.03 ns more was expected to close without a change of structure.

Resets
------

Each reset pin enters a synchronizer of three flip-flops on ``clk_core`` (``zrtr_reset_sync``). The pin clears the first
two directly, and release passes them in two core edges. The third has no clear and samples the second at every core
edge, so that the assertion, which can fall at any moment, is resampled once before the reset controller and the phase
counter take it as data. Assertion therefore reaches the synchronizer output at the first core edge after the pin falls,
and release at the third core edge at which the pin is sampled high. No other flip-flop sees a reset pin. The reset
controller (``zrtr_reset_control``) drives two internal resets from flip-flops on ``clk_core``:

``dp_rst_n``
  the datapath reset, asserted while any of the three synchronized resets is asserted;

``cfg_rst_n``
  the configuration reset, asserted while the synchronized ``rst_bin_n`` is asserted.

Both change only at bin edges, so every clock sees them enter and leave on its own edges. While all three synchronized
resets are asserted, the phase counter is held at 0, which stops ``clk_link`` and ``clk_bin``, and both internal resets
are asserted at the next core edge without waiting for a bin edge. Every flip-flop behind them has an asynchronous
clear, so it is cleared whether or not its own clock is running. In shift mode ``test_mode`` holds both internal resets
inactive.

The partition receives ``dp_rst_n`` as ``rst_n``. It registers it on ``clk_core`` at its edge and again on
``clk_link``, each stage cleared at once by the previous one and released on its own clock. The second stage clears
every flip-flop of the partition. ``test_mode`` holds both the partition's internal reset and the first stage's clear
of the second inactive, because the first stage holds scan data while the chains shift. The partition's ``clk_bin``
copies of the window settings and link enables clear to zero and load at ``E+4``, before the first word is classified
at ``E+10``. After a release at bin edge ``E`` the partition's logic leaves reset at ``E+2``, and
its port registers sample their first word at ``E+4``.

The release and clear paths are timed as data: recovery and removal at every flip-flop, and the clear-to-output arcs of
flip-flops in reset into the logic that keeps running, such as ``stat_event`` into the counters.

A pin held low for 4 core cycles is sampled low at 4 core edges or more. The third stage's output is then low from the
first of them until the third edge after the last, so the reset controller reads it low at no fewer than 6 consecutive
core edges, which always include a bin edge. That is the minimum length. Every flip-flop is cleared directly by the
internal reset, so no pipeline or handshake needs further edges to be cleared.

Data path
---------

The word pipeline of one link, in core edges after the link edge ``E0`` from which the word is presented:

=====  ============  ===========  ========================================================================
Edge   Clock         Level        Stage
=====  ============  ===========  ========================================================================
+2     ``clk_link``  partition    port register at the south pins
+4     ``clk_link``  partition    descrambler: the word and the two before it give the 58-bit history
+6     ``clk_link``  partition    classify: marker, enable, age, window, stream, 10-bit bin
+8     ``clk_link``  partition    SRAM write on port A, write pointer, ``stat_event``
+9     ``clk_core``  partition    read scheduler issues the read on port B
+10    ``clk_core``  partition    read-data register along the SRAM pins
+11    ``clk_core``  partition    prefetch entry in the merge band
+12    ``clk_core``  partition    stream-merge candidate register at the north pins
+13    ``clk_core``  top          global merge pops it into the formatter's packing register
+14    ``clk_link``  top          frame word presented (upper slot; +15 for a lower slot)
=====  ============  ===========  ========================================================================

The classify stage extends the 8-bit bin with the partition's copy of the bin counter ``now``:
``bin = (now - age) mod 1024``. The partition registers the top's ``time_bin`` on ``clk_bin``, so during the classify
stage its copy equals the bin in which the word was presented.

Queues
~~~~~~

Each SRAM (``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``zrtr_sram_2p``) holds the four stream queues of one link, at
address ``{stream, index[5:0]}``. Port A writes on ``clk_link``, port B reads on ``clk_core``, and ``A_DLY`` and
``B_DLY`` are tied to 1. Each queue has a 7-bit write pointer on ``clk_link`` and a 7-bit read pointer on ``clk_core``,
and both sit beside the SRAM's pins with the comparisons, so no pointer crosses an SRAM row. A queue is full when the
pointers differ by 64.

A write at link edge ``L`` moves the write pointer at ``L``, so the reader sees the entry from ``L+1`` on. The read at
core edge ``R`` moves the read pointer at ``R``, so the writer can reuse that slot at the next link edge after ``R`` at
the earliest. The two ports therefore never meet on one address at one edge, and the SRAM needs no collision logic.

Read scheduler and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link and stream has a prefetch buffer of ``PREFETCH_DEPTH`` entries in the merge band. The scheduler beside each
SRAM keeps a credit count for each stream: the free entries of the buffer less the reads in flight. A credit counts in
the cycle in which it returns. In every core cycle the scheduler reads one packet for the stream whose queue is not
empty and whose credit is highest and above zero, the lower stream on a tie. The count is kept as its complement, the
entries held plus the reads in flight, which clears to zero.

A popped entry is back as a candidate five core cycles after its pop. With the candidate popped at core edge ``P``:

=====  ======================================================================================
Edge   Step
=====  ======================================================================================
P      the pop is registered in the merge band and returns down the channels as a credit
P+1    the scheduler counts the credit at once and reads
P+2    the read data is registered along the SRAM pins
P+3    the entry is written into the buffer
P+4    the stream merge loads it into the candidate register
P+5    the global merge can pop it
=====  ======================================================================================

One link and stream therefore gets ``PREFETCH_DEPTH`` entries per five core cycles. At depth 3 that is 3/5 packet per
core cycle, or about 16.8 over a frame's 28 slots, which is more than the 16 packets that one link sends in a frame at
one packet per link cycle. One link keeps up alone, and two such links (1.2 packets per core cycle) saturate a stream at
7/8. Depth 2 would give 2/5, about 11 a frame, which is why the range starts at 3.

Stream merge and pop loop
~~~~~~~~~~~~~~~~~~~~~~~~~

For each stream the partition keeps a candidate register: the oldest of the four buffers' heads, by age
``(now - bin) mod 1024`` against the partition's ``now``, the lower link on a tie, together with its link number. In
every cycle it computes the next candidate twice, as if the current one is popped (the popped link's second entry
replaces its head) and as if it is not. The returning ``cand_pop`` only selects between the two, and advances the
buffer of the candidate's link. A ``cand_pop`` while ``cand_valid`` is low has no effect. A packet written into an empty
buffer becomes a head one cycle after it is written.

The compare needs no subtraction in the loop. With ``k`` the bits 9:2 of ``now - stream``, packet ``i`` is at least as
old as packet ``j`` exactly when ``b_i > k`` and ``b_j <= k``, or both lie on the same side of ``k`` and
``b_i <= b_j``, where ``b`` is the stored bin field. This was checked against every combination of the three 8-bit
values.

The partition's constraints share out the loop's 7.14 ns as 1.2 ns from the clock to ``cand_packet`` and 2.3 ns from
``cand_pop`` to its registers, which leaves the top 3.64 ns for two wires of up to 1.3 mm and the compare, less the
uncertainty, and they assume 20 fF on each candidate pin. The routed top takes about 4.3 ns and loads a candidate pin
with up to 45 fF (trial E48), so the partition's ECO ends with a round that repairs the loop's own ports against the
45 fF and against budgets 0.25 ns tighter at ``cand_packet`` and ``cand_valid`` and 0.1 ns tighter at ``cand_pop``.
Each stream's merge is placed at the midpoint of that stream's
candidate pins across the four partitions, and the candidate and pop wires carry repeaters at most 1 mm apart.

The top compares, for each stream, the four partitions' candidates by age against its own bin counter, the lower
partition on a tie, raises ``cand_pop`` to the winner when the formatter has a slot in that cycle, and registers the
winner. The loop, from a partition's candidate register through the top's compare and back to the same register, is
one core cycle. The longest wire, from partition 0 or 3 to the middle of the top, is about 1.3 mm each way.

Ages are exact to 1023 bins. A packet at the head of its link's queue leaves once it is the oldest candidate, at most
``window_max`` (255) plus the time to drain all its stream's queued and prefetched entries at 7/8 after its own bin.
That drain is 16 links times (64 + 6) entries in 16 x 70 x 8/7 = 1280 core cycles, or 320 bins, so a head leaves by
about 575 bins. A packet behind it in the same queue waits for it and can be up to ``window_max`` older, about 830 bins
when the head leaves. Draining the rest of that link's own queue at 3/5 then takes about 70 x 5/3 = 117 core cycles, or
29 bins. The largest age at a merge is therefore near 860 bins, below the 1024 bins at which the compare wraps.

Formatter
~~~~~~~~~

A frame is 32 core cycles, and the frame sequencer counts them on ``clk_core`` from the configuration side, so frames
continue through a datapath reset. With ``F`` the edge from which a header is presented, word ``w`` is presented from
``F+2w``. Each stream's packing register takes one packet at every core edge ``F+c`` with ``c`` from 0 to 27: the
lower half of word ``c/2+1`` when ``c`` is even and the upper half when it is odd. No packet is taken at ``c`` from 28
to 31, while the trailer and the next header are presented. The frame word register on ``clk_link`` loads the packed
word at ``F+2w``, and the slot mask and the CRC follow it on ``clk_link``.

The header's reply slots come from the reply queue, which lies on ``clk_link`` because replies enter it at bin edges and
leave it at header edges.

Rates and latency
~~~~~~~~~~~~~~~~~

A frame carries 28 packets in 32 core cycles, exactly 7/8, so the global merge must pop in every slot cycle while a
stream has packets. Each partition offers a new candidate right after a pop, so back-to-back pops work, and sixteen
links' buffers feed each stream. Without contention a packet waits 13 core edges to be popped and 1 or 2 more to be
presented, 14 or 15 in all. If it arrives while the trailer and header pass, it waits up to 4 more, which gives at most
19 core cycles against the limit of 24. The testbench reads 875 packets per 1000 core cycles on the slowest stream
and an uncontended latency of at most 18 core cycles (its figures at commit aeb1cf3).

Configuration and counters
--------------------------

The downlink byte is registered on ``clk_bin`` at the west pins. The decoder assembles packets in the interface page's
format, checks the CRC-8, and executes a packet at the bin edge after the one that sampled its last byte, so that the
decision has a whole bin. The registers sit on ``clk_bin`` beside the decoder. The partitions' copies of
``window_min``, ``window_max`` and ``link_enable`` are registered from the next value of the top's registers, so both
change at the same edge.

The 64 status counters are 16 bits, saturating, on ``clk_link``, and count ``stat_event`` pulses. A write that clears a
counter and the capture of its previous value for the reply happen at the same link edge, which is the executing bin
edge, and the counter is loaded there with that edge's own event.

Floorplan
---------

The partition's outline follows from 54% starting utilization at the depth as built, measured as standard-cell area
(scan flip-flops included, synthesis buffers left out) over the core area left after the SRAMs and their 10 um halos.
At ``PREFETCH_DEPTH`` 3 the netlist has 314,668 um2 of cells at the floorplan, which need 314,668 / 0.54 = 582,719 um2
of free core. The two SRAM pairs, with their halos and the 2.1 um between the SRAMs of a pair, take 427,973 um2. The
width is set by the SRAM (702.83 um) and the two channels beside it, which make the core 824.16 um wide, and the height
by the utilization. With 325 rows of 3.78 um (1,228.5 um) the core leaves 584,507 um2 free, 53.83%, in an outline of
830 by 1,236.06 um.

The die is 3,480 by 1,600 um, 2.18 times as wide as tall. The four partitions stand in a row along the south edge,
all in R0, with channels of at most 40 um and a strip of three rows (11.34 um) under them for the top's uplink input
buffers. The partitions stand 0.84 um above the strip, and the top's logic, the pop-loop wiring and the clock centre
fill the band of about 348 um between them and the north edge.

Inside a partition the four SRAMs (702.83 by 136.97 um, pins on one long edge, Metal1 to Metal4 blocked) are placed in
two back-to-back pairs, centred across the core, with a channel between each pair's halo and the core edge on either
side (50.48 um west and 50.85 um east, since the pairs stand on the 0.48 um track grid). The channels carry everything that passes the SRAM rows on Metal2 and Metal4. They have neither rows
nor cells, so their Metal2 and Metal4 tracks serve only those nets, and the global router derates Metal2 by 0.2 and
Metal4 not at all. With the pairs flush west and one east channel of 111 um, the nets that pass a pair were routed
over the SRAMs, where no vertical track is free, because the router keeps a net near its bounding box and the channel
lay up to 700 um away (run L8). A channel at each end halves that distance and the traffic at each band's mouth.

The front-end and interface bands are sized by the cells that they hold, about 63,700 um2 in the front-end band at the
floorplan. The merge band holds the rest, the prefetch buffers among them, and takes the rest of the core's height. With
a 190 um front-end band the merge band was 79% full, and the placer spilled prefetch cells below the upper pair, whose
outputs then crossed it. The plan counted about 200 signals across each pair: the write data of the links above it or
the read data of those below (about 35 bits each), prefetch credits, the bin counter, the window settings and the
counter events.

=================================  ========  ==========================================================================
Region (south to north)            Height    Contents
=================================  ========  ==========================================================================
front-end band                     130 um    port registers, descramblers, classify and write stages of all four links,
                                             queue control and read-data registers of SRAM 0
SRAM 0 (R0) and SRAM 1 (MX)        276 um    SRAM 0's pins face the front-end band
interface band                     80 um     queue control and read-data registers of SRAMs 1 and 2
SRAM 2 (R0) and SRAM 3 (MX)        276 um    SRAM 2's pins face the interface band
merge band                         466 um    queue control and read-data registers of SRAM 3, prefetch buffers, stream
                                             merges, candidate registers and the north pins
=================================  ========  ==========================================================================

A soft placement blockage covers the mouth of the east channel above the upper pair (30 um over the SRAM's corner and
the channel, 40 um up), where the channel's nets and the clock trunk meet the merge band. With the rows there 77% full
the detailed router did not converge (run L15, first route).

Two nets with many loads are distributed by script rather than by the repair's buffering. Each bit of the partition's
bin counter drives one buffer at the centre of its loads in the merge band, where the age keys of the stream merges
take one core period, and one beside the register for the long run to the front ends, which have a full link period.
The top's two internal resets, ``dp_rst_n`` and ``cfg_rst_n``, each get a tree built by location, so that their release
reaches every register within one ``clk_core`` period. The sinks are halved along the longer side of their spread until
every group has at most 8 sinks (the library's fanout limit) within 250 um of width plus height, and a ``buf_4`` at the
centre of each group drives it. The group buffers are joined in the same way by ``buf_8`` and then ``buf_16`` levels of
at most 8 to a buffer, up to one buffer on the reset net, and repair leaves the trees alone.

The top's configuration decoder, counters and reset controller sit at the west end of the top band near their pins.
The clock centre, bin counter, global merge and crossbar sit in the middle, between partitions 1 and 2, with the four
formatters beside them and the frame pins grouped in the middle of the north edge, stream 0 to 3 from west to east.

Power
-----

==========  =================  ==========================================  ============  ==============
Level       Signals            Grid                                        Supply pins   IR drop share
==========  =================  ==========================================  ============  ==============
partition   Metal1 to Metal5   Metal5 and TopMetal1, Metal5 stripes        TopMetal1     2.0%
                               across the SRAMs' Metal4 supply pins
top         up to TopMetal1    TopMetal1 and TopMetal2, joined to the      TopMetal2     1.0%
                               partitions' TopMetal1 from TopMetal2
==========  =================  ==========================================  ============  ==============

The drops of the two levels add, so the specification's 3% is shared as above.

Test
----

Every flip-flop is a scan flip-flop. There are four chains in each partition and four in the top, balanced by length and
ordered by clock tree with a lockup latch wherever a chain passes from one tree to another. No chain ends on a
synchronizer's first stage. Scan ports are declared in the RTL with their outputs tied low until insertion.

Verification
------------

The reference model (``model/zrtr_model.py``) implements the interface page: scrambling and descrambling,
classification, window and counters, frames and their CRC, the downlink decoder and replies. It generates the test
cases in ``tests/cases`` with the results the testbench expects. The testbench checks every packet (each accepted
packet leaves exactly once, on its stream, in order within its link and stream) and every counter and reply, and
measures throughput and latency. The ordering of the queues, prefetch and merges and the configuration protocol are
model-checked in Murphi (``model/*.m``).

RTL freeze
----------

The RTL under ``rtl/`` was frozen at commit 0ae69dc, the RTL of the first full pass to GDS (runs L11 and T7) and of
every run before commit 06abb79. That pass called for no RTL change. Its setup misses are electrical: at the
partition, long wires around an SRAM pair driven by small cells and two hold delay cells on the write-pointer path
into SRAM 3's read address (-1.419 ns at the slow corner), which sizing and buffering against the routed layout's
extracted parasitics met before routing (+0.004 ns, ECO trial on run L11); at the top, nets of 188 and 190 fF on
``buf_1`` and ``a22oi_1`` cells on the pop loop, left by a flow that skipped its repair after global routing. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit. Commit 06abb79
changes the prefetch loop to five cycles at ``PREFETCH_DEPTH`` 3 and adds the synchronizers' third stage.
