L3: partition placed
====================

The partition at depth 2 was placed in an outline of 830 by 1,103.76 um, which gives 54.0% starting utilization
(261,658 um2 of standard cells, scan flip-flops included, over the core left after the four SRAMs and their 10 um
halos). The specification's planned 1,290 um assumed depth 4, which gave 1,360.8 um. Placement grew the cells to
285,652 um2 (59.0%).

.. code-block:: text

   clk_core  WNS  +0.018 ns  TNS 0   (cand_pop[0] -> g_merge[0].u_merge.cand_packet[7], the pop loop)
   clk_link  WNS  +1.404 ns  TNS 0   (read_ptr -> write_ptr)
   clk_bin   WNS  +4.952 ns  TNS 0
   SRAM read path B_CLK -> fill_data  +0.49 ns

Setup was met on every clock at the slow corner with ideal clocks. The pop loop binds, as planned. Hold was not
judged before the tree. The flow's own stop checks were each seen to fail once on a bad input: a misspelled port in
an SDC, a disconnected supply pin, an overlapping SRAM, a flip-flop left without its scan twin, and unconstrained
scan pins.

.. image:: ../doc/images/zrtr_link_place.png
