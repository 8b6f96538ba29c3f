L5 to L8: partition congestion across the SRAM rows
===================================================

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
===================================================  ===========  ==========  ===========

Even with no derating on Metal2 and Metal4 the best of them keeps 2,032 units of overflow, so no global-route setting
closes it with this netlist and outline. The timing at placement also moved by 0.74 ns between two variants that
differ only in the layer adjustments that the placer reads, so it is no stable margin. SRAM columns turned upright
failed legalization, and a placement region for the prefetch cells alone stopped the global placer (GPL-0301, 115.8%),
because it keeps every other cell out of the region.

What follows
------------

The three attempts missed, and the item stays open in the sign-off list with the best figure, 11,644 at placement
(run L8). Detailed routing was not started. The best figure seen is 4,198 at placement, with the pairs centred and no rows
under the channels (not committed). Closing the rest takes fewer signals across the pairs, which is a change of the
data path, or channels wider than the 54% starting utilization leaves room for.
