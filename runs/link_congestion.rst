L5 to L11: partition congestion across the SRAM rows
====================================================

The partition's global route overflows over its SRAM pairs (run L4). Each attempt below was judged by a global route of
the placed database with the partition's layer settings and 30 congestion iterations (``global_route
-allow_congestion``), before any tree, and by counting the nets that have pins on both sides of a pair.

Diagnosis
---------

In run L5 (the flow of 8ffd95f rebuilt), 8,763 of the 9,791 units of vertical overflow lie in global-route cells of
zero capacity, over the SRAMs between x = 0 and 600 um. The east channel itself stays nearly free. The router keeps a
net close to its bounding box, so a net whose cells lie west of the channel on both sides of a pair is routed
straight over the SRAM, where Metal2 to Metal4 are blocked. The SRAM's Metal4 obstruction has 32 gaps of about 4.9 um,
but its own supply pins, 4.42 um wide, fill them, so no vertical track passes an SRAM below Metal5.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           92825         65270           70.32%             1 /  5 / 4303
   Metal3          110848         77283           69.72%             5 /  1 / 710
   Metal4           92762         32990           35.56%             1 /  6 / 5480
   Metal5          115729         26084           22.54%             7 /  1 / 1280
   Total           412164        201627           48.92%            14 / 13 / 11773

410 nets cross the lower pair and 361 the upper, where the specification estimated about 200. Many are nets of
synthesized logic whose cells the placer split between two bands. With every cell assigned to the band of its function
(registers by module, the rest by the majority of their neighbours), 315 and 393 nets would still cross. That is about
the vertical capacity of a cell-free channel: 111 um at a 0.48 um pitch is 231 tracks a layer, or about 370 on Metal2
and Metal4 after adjustments of 0.3 and 0.1. So neither placement nor layer settings alone can bring the overflow to
zero in this floorplan. By driver, the lower pair would be crossed by 105 outputs of front-end registers (the write data
of SRAMs 1 to 3), 163 nets of synthesized logic, 27 configuration and bin signals and 16 queue and prefetch register
outputs; the upper pair by 270 nets of synthesized logic, 42 front-end outputs (the write data of SRAM 3), 50 queue and
prefetch register outputs and 27 configuration and bin signals. Kinds with fewer than four nets are not counted here.
That conclusion did not hold. The merge band was too small for its cells, so the count by neighbours put merge-band
logic below the upper pair, and the floorplan of runs L9 to L11 routes with no overflow (last section).

Attempts
--------

=====  ============================================  ==================================================================
Run    Change                                        Outcome
=====  ============================================  ==================================================================
L5     flow of 8ffd95f: soft blockage over the       placed setup met; overflow 11,773 at placement; after the tree
       east channel during global placement only     the post-tree repair reached setup WNS -0.041 ns and hold +0.050 ns
L6     one placement region per band (front end,     the global placer diverged (GPL-0305, GPL-0307) or the detailed
       interface, merge), every cell assigned by     placer failed on 3,911 cells that joined no region; the one run
       module and neighbours, port buffers made at   that completed placed at WNS -10.78 ns with 4,038 nets crossing
       the floorplan so that they join the bands     the lower pair (overflow 484,041); not kept
L7     a buffer for every crossing net in a column   478 and 377 nets split, but the column overflowed and 147 of 796
       of 16 or 28 um at the channel's east edge     buffers were legalized west over the bands; placed WNS -1.19 and
                                                     -2.78 ns, overflow 13,520 and 17,572; not kept
L8     hard blockage over the channel beside each    placed WNS -0.07 ns; overflow 11,644 at placement (Metal2 3,451,
       pair, Metal4 layer adjustment 0.1 instead     Metal3 1,080, Metal4 5,263, Metal5 1,850); 8,589 of 8,725 units
       of 0.3                                        of vertical overflow still over the SRAMs; kept (commit c6ca698)
=====  ============================================  ==================================================================

Runs L6 and L7 were made with scripts that are not in the repository; this record is their only trace. Run L8 was
taken through the clock tree, where the post-tree repair ended at setup WNS -0.245 ns and hold +0.050 ns (slow and fast
corner in one session, estimated parasitics), and into global routing (see the run table).

Experiments on copies of the flow
---------------------------------

Further variants were placed and routed globally from copies of the flow in a scratch folder, with the synthesized
netlist of run L8. None is committed.

===================================================  ===========  ==========  ===========
Variant                                              Placed WNS   Overflow    Crossings
===================================================  ===========  ==========  ===========
run L8 as committed                                  -0.07        11,644      410 / 361
no rows under the east channel                       -0.07        11,438      410 / 361
SRAM pairs centred, a channel of 63 um each side     -0.74        10,646      474 / 458
centred, no rows under the channels                  -0.74        8,663       474 / 458
centred, no rows, Metal2 adjustment 0.2, Metal4 0    0.00         4,198       455 / 481
the same, Metal2 adjustment 0 (no derating at all)   0.00         2,032       455 / 481
130 um front-end band, pairs flush west              -0.036       4,481       221 / 327
the same, every cell moved into its band before      -0.323       4,997       223 / 336
the global placer (no initial placement)
130 um band, flush west, a buffer at the channel     n/a          3,887       221 / 327
mouth for each crossing net
130 um band, pairs centred, no rows under the        +0.093       0           n/a
channels, Metal2 0.2 and Metal4 0
===================================================  ===========  ==========  ===========

With the 190 um front-end band, even no derating on Metal2 and Metal4 kept 2,032 units of overflow, so no global-route
setting closed it in that floorplan. The last four rows, made after the band areas were measured (next section), use
the same netlist and outline with a 130 um front-end band. The timing at placement also moved by 0.74 ns between two variants that
differ only in the layer adjustments that the placer reads, so it is no stable margin. SRAM columns turned upright
failed legalization, and a placement region for the prefetch cells alone stopped the global placer (GPL-0301, 115.8%),
because it keeps every other cell out of the region.

L9 to L11: bands sized by area, centred pairs and a tree in taps
-----------------------------------------------------------------

The crossing counts above hid the cause. The cell area that each band must hold, with registers assigned by module and
the rest by the majority of their neighbours, was 63,742 um2 in the front-end band, 23,816 in the interface band and
173,887 in the merge band. With a 190 um front-end band the merge band was 79.3% full against 43.2% in the front-end
band, so the placer pushed prefetch cells below the upper pair, and their outputs then crossed it (85 nets of
prefetch to merge logic across the upper pair). A 130 um front-end band leaves both near 65%. With that change alone
and the pairs still flush west, the placed overflow fell from 11,644 to 4,481 (a copy of the flow). What was left lay
over the SRAMs and at the interface band's east end, whose horizontal tracks (about 250 at a cut) had to take every net
that entered it from the one channel (268 measured at x = 700 um). Centring the pairs gives each band a mouth at both
ends, and the same copy then placed with no overflow at all (placed WNS +0.093 ns).

.. code-block:: text

   cell area by band at the floorplan        front end   interface   merge
   190 um front-end band (run L8)            43.2%       48.8%       79.3%
   130 um front-end band (runs L9 to L11)    65.2%       48.4%       64.6%

Two things then still overflowed after the tree. Run L9 kept the tree's non-default rule, and its upper nets, at
double width and spacing, crossed the pairs (1,850). Run L10 took the rule off (``-apply_ndr none``) and still had
1,566, all but 189 of it vertical over the SRAMs. The guides showed eight tree nets routed straight over the pairs.
The global router finds the clock nets through the timer (``GRT-0019 Found 572 clock nets``) and routes the upper
ones in a pass of their own, which did not detour: routed as signal nets, the same database had 146 of overflow, at
the interface band's ends. Run L11 therefore builds the tree in taps: each clock has a tap in each band, the tree
builder works only below the taps (``-clk_nets``), and the trunk from the pins to the interface and front-end taps runs
straight down the east channel with a buffer at each end of each pair. After the tree, 3 to 10 buffers ahead of the
earlier taps bring each band's mean latency within 0.02 ns of the latest. For the global route, Metal3 keeps 80% of its
tracks and Metal5 85% (``PRE_GLOBAL_ROUTE_TCL``), which took the database that still had 146 to none.

=====  ====================================================  ================  ===================================
Run    Change                                                After the tree    Global route
=====  ====================================================  ================  ===================================
L9     130 um front-end band, pairs centred, channels        setup +0.097 ns,  1,850 (Metal2 881, Metal3 57,
       without rows, Metal2 0.2 and Metal4 0 (not            hold +0.050 ns    Metal4 773, Metal5 139)
       committed)
L10    outline 830 by 1,111.32 um for 54.0%, rows that       setup +0.100 ns,  1,566 (Metal2 669, Metal3 38,
       reach into a channel removed, tree without its        hold +0.051 ns    Metal4 708, Metal5 151)
       non-default rule (not committed)
L11    tree in taps, trunk down the east channel, Metal3     setup -0.061 ns,  0; after the router's repair setup
       0.2 and Metal5 0.15 at global route                   hold +0.050 ns    -0.220 ns, hold +0.055 ns
=====  ====================================================  ================  ===================================

Setup after the tree is the post-tree repair's own figure, slow and fast corner in one session with estimated
parasitics; after the global route it is the flow's repair on global-route parasitics. Runs L9 and L10 were made with
the working tree between commits; their changes are all in L11's commit.
