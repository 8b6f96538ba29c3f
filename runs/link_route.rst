L4: partition global route overflows
====================================

The partition with its four scan chains stitched and its clock tree built was routed globally. The tree stage ended
at WNS -1.75 ns and TNS -199.9 ns on setup at the slow corner (``4_cts_final.rpt``), and global routing stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           92825         71157           76.66%             1 /  6 / 6012
   Metal3          110848         86265           77.82%             5 /  1 / 1120
   Metal4           92762         41219           44.44%             1 /  9 / 10599
   Metal5          115729         34324           29.66%             5 /  1 / 654
   Total           412164        232965           56.52%            12 / 17 / 18385
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 6,212 congestion markers, nearly all are vertical and lie between y = 200 and 800 um, over and beside the two
SRAM pairs, from x = 100 to 700 um and in the east channel at x = 700 um. Over an SRAM the router has no vertical
capacity below Metal5, so the vertical demand of the signals that cross the SRAM rows exceeds what the 120 um east
channel offers on Metal2 and Metal4; this is the case of finding R6 of the design review, and it is not closed. The
marker histogram was read from ``congestion.rpt``; the congestion picture was not looked at. The run was not taken
further, and the rework of the partition's floorplan and layer settings was under way when this record was written.

The run was made at 21:15 to 21:29 with the partition's flow while it was being reworked; commit 8ffd95f holds the
flow as it stood after the run, which was not run again to global route.

Correction: ``4_cts_final.rpt`` is written before the post-tree hook repairs setup, since the stock repair after the
tree is skipped. The same flow rebuilt as run L5 ended its post-tree repair at setup WNS -0.041 ns and hold +0.050 ns
(``4_1_cts.log``), so the -1.75 ns above is the tree before repair, not its result.

