Design review
=============

The plan was reviewed twice before design work. Each finding below was shown on a concrete failing case, and the plan
was corrected before the RTL was written. The last column names the test or run that covers the finding; a cover that
has not run yet is marked as planned.

First review
------------

=====  ==============================================  ========  ==============================================  ==============================================
Ref    Failing case                                    Severity  Fix                                             Cover
=====  ==============================================  ========  ==============================================  ==============================================
R1     Window 0 to 255 with one stream saturated: a    serious   Merges compare ages, ``(now - bin) mod 1024``,  testbench run ``window`` (saturated stream from
       packet accepted at age 255 waits about 300                all against one ``now``, which is exact to      one partition, a light link in another);
       bins and then meets a fresh packet 555 bins               1023 bins against a worst age of about 860.     Murphi pipeline model checks the age compare
       apart. A modulo-1024 compare of bins sends the
       fresh one first and is not transitive.
R2     All three resets low stop ``clk_link`` and      serious   Every pin is synchronized on ``clk_core``,      testbench run ``reset_order`` (releases in every
       ``clk_bin``. Releasing ``rst_bin_n`` first                which never stops. The phase counter is held    order, a write in the first bin after
       waits for edges that come only after                      only while all three are asserted.              ``rst_bin_n`` releases with ``rst_core_n`` low)
       ``rst_core_n`` releases, so the downlink is
       ignored.
R3     With only ``rst_bin_n`` low the uplinks go on   serious   A bin reset also resets the datapath, and no    testbench run ``reset_pins`` (``rst_bin_n``
       against bin 0 and default windows, and queued             uplink word is taken or counted during it.      alone in mid-traffic, a word in the first link
       bins refer to the old count after release.                The front ends reset their count with it.       cycle after release)
R4     Formatters in the datapath reset lose           serious   Frame sequencers, replies and counters belong   testbench run ``reset_long`` (long
       replies: no frame starts, the four-entry queue            to the configuration side. Frames go on empty   ``rst_link_n`` and ``rst_core_n`` with
       overflows, and a reset mid-frame loses the                during a datapath reset, and a reply leaves     back-to-back writes, one reply per write)
       reply with the trailer.                                   the queue only after its trailer.
R5     One domain's reset asserted asynchronously      serious   Internal resets change only at bin edges, and   static timing of recovery, removal and
       just before a link edge corrupts a running                their clear-to-output paths are timed like      clear-to-output paths in both modes; testbench
       counter whose increment falls inside its                  data.                                           run ``reset_cycles`` (each reset pin        
       setting time.                                                                                             alone and all three together at the minimum
                                                                                                                 length, asserted and released in each core
                                                                                                                 cycle of a bin and of a frame, in traffic)
R6     A 77 um east channel has about 225 routable     serious   Pointers and schedulers sit beside their own    partition global route with no overflow and
       tracks and the plan sent about 438 wires past             SRAM, so about 200 wires cross a row. The       its congestion report; runs L4 to L8
       each SRAM row.                                            channel is 120 um; revised in the floorplan     overflowed (best 11,644), run L11 routes
                                                                 review below.                                   globally with none
R7     An SRAM clock 0.5 ns early falls below the      serious   An SRAM clock may lead its read-data flops by   the project's insertion and skew report, which
       4.2 ns insertion floor.                                   at most 0.3 ns and stays inside the window.     includes every SRAM clock pin: lead 0.216 ns
                                                                                                                 at run T6's tree, estimated parasitics
R8     Equal-bin packets of two links interleave       serious   Order is promised only within one link and      every testbench run checks per-link order and
       (a0 a1 a2 a3 b0 a4 a5), so a tie order                    stream. The tie rule applies only among         exactly-once delivery, and no order between
       between links can't be kept.                              candidates present in one cycle.                links
R9     ``clk_bin`` written as 25% duty places a        minor     ``clk_link`` 25% (``-edges {1 2 5}``),          generated clocks in both modes' constraints,
       falling edge the gate can't make.                         ``clk_bin`` 12.5% (``-edges {1 2 9}``).         and sign-off's pulse-width check
=====  ==============================================  ========  ==============================================  ==============================================

Second review
-------------

=====  ==============================================  ========  ==============================================  ==============================================
Ref    Failing case                                    Severity  Fix                                             Cover
=====  ==============================================  ========  ==============================================  ==============================================
S1     All three resets stop ``clk_link``, so a        serious   Every flip-flop behind an internal reset is     four-state reset simulation from power-up;
       synchronously reset ``clk_link`` stage never              cleared asynchronously, and the partition's     testbench run ``reset_pins`` (all three
       sees the reset, and old packets leave after a             reset stages clear each other at once, so no    together in mid-traffic)
       warm reset.                                               clock edge is needed to reset.
S2     A front end that samples ``rst_bin_n`` itself   serious   The block drives ``core_bin_zero``, high in     testbench runs read the bin from
       can start its bin count one bin apart from the            the first core cycle of every bin 0, and the    ``core_bin_zero`` and age packets against it
       block, and every age is then off by one.                  front ends load their count from it.
S3     A partition's ratio paths are closed at its     serious   Paths between a partition's clocks carry        partition constraints; the project's skew
       pins, but the top adds different arrivals at              0.15 ns of extra uncertainty, and the top's     report at all four instances (planned with the
       the three pins, and 5% variation on separate              tree holds the three pins of each instance      top's clock tree)
       branches turns a 0.02 ns hold slack negative.             within 0.1 ns.
S4     The downlink has no framing, so a decoder       serious   The idle byte 8'h00 is never a command. After   testbench run ``config`` (release in the middle
       released mid-packet stays out of step and                 reset or an error the decoder waits for five    of back-to-back packets); Murphi configuration
       loses every later write.                                  idle bytes, which only a packet's end can       model
                                                                 give.
S5     Clearing a counter over a whole bin erases      serious   The reply value is captured and the counter     testbench run ``config`` (clears in
       events that reach neither the reply nor the               cleared at one link edge, and the counter is    mid-traffic, reply plus new count equals the
       new count.                                                loaded with that edge's own event.              events)
=====  ==============================================  ========  ==============================================  ==============================================

Model checking
--------------

=====  ==============================================  ========  ==============================================  ==============================================
Ref    Failing case                                    Severity  Fix                                             Cover
=====  ==============================================  ========  ==============================================  ==============================================
M1     An idle byte received as 8'h57 while in step    serious   A sender sends nine idle bytes after a lost     Murphi configuration model (variant with five
       starts a false packet that absorbs four idle              reply: four that a false packet can absorb and  fails); testbench run ``config`` case C1 and C2
       bytes; five more idle bytes then leave the                five for the hunt.                              (eight idle bytes ignored, nine executed)
       decoder hunting, and the next read is lost.
M2     With one downlink byte per bin at most two      minor     The interface states it; the full-queue rule    Murphi configuration model (covers a full queue
       replies enter in a frame, so the full reply               stays as a guard that no test can reach.        only with faster bytes)
       queue can't be reached.
M3     A merge that compares bins, not ages, pops a    serious   Ages against one ``now`` in every merge, as     Murphi pipeline model (variant with a short age
       younger packet when ages reach the bin range.             in R1.                                          range fails); testbench run ``window``
=====  ==============================================  ========  ==============================================  ==============================================

Floorplan review
----------------

The partition's floorplan was revised after runs L4 to L8 failed to route: the SRAM pairs centred with a channel on
each side, the channels without rows, a 130 um front-end band, and an outline of 830 by 1,111.32 um for 54% starting
utilization. The revision was reviewed against the requirements and the specification before any run of it.

=====  ==============================================  ========  ==============================================  ==============================================
Ref    Failing case                                    Severity  Fix                                             Cover
=====  ==============================================  ========  ==============================================  ==============================================
F1     The channels have no rows, so the 54% over the  serious   None to the outline: 54% is the                 outline report and floorplan check (54.0%);
       free core is 62.0% over the rows that can                 specification's measure, over the core left     the bands' own figures are in the congestion
       take cells (65.2%, 48.5% and 63.2% by band),              after the SRAMs and their halos. The bands'     record; global route of run L11 with no
       and 71 to 74% once the tree and repair add 15             fill is reported beside it.                     overflow after the tree
       to 20%.
F2     Counted from the placed netlist, 315 to 481     serious   Measured rather than counted: with the bands    run L11, global route with no overflow
       nets cross a pair, about the tracks of two                sized by their cell area the placed partition
       50 um lanes after derating.                               routes with no overflow.
F3     Rows that straddle a pair's edge keep 8         moderate  Every row that reaches into a channel is        floorplan check (channel rows, channel cells);
       pieces inside the channels, and the floorplan             removed.                                        run L10 and later
       check's channel-rows item fails on them.
F4     Metal2 0.2 and Metal4 0 apply to the whole      moderate  Kept: the bands' own vertical wiring passed at  run L11 global route, and the detailed
       partition, not only the channels.                         global route with these settings, and the       route's violation count
                                                                 detailed route judges them.
F5     The specification gives one channel width;      minor     Both widths given; the read-data registers of   specification, Floorplan
       the script makes 50.48 um west and 50.85 um               SRAM 0 named in the front-end band.
       east.
F6     The top's settings describe a 870.24 um pitch   minor     Comment corrected to the 869.76 um pitch and    outline report (channels 39.76 um)
       and 40.24 um channels; the flow places at                 39.76 um channels that the script makes.
       869.76 um, 39.76 um channels.
=====  ==============================================  ========  ==============================================  ==============================================

