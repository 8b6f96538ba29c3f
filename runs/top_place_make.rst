T4: top placement by make
=========================

``make top-place`` on commit 883e152 rebuilt the partition's views from its newest placed database, then the top's
synthesis, floorplan and placement, in 4 minutes 35 seconds on 4 threads. It is the reproducible form of run T2, with
the channels rounded down to the track grid.

.. code-block:: text

   u_link0 at 20.16 15.12, 830.00 by 1103.76 um
   u_link1 at 889.92 15.12, 830.00 by 1103.76 um
   u_link2 at 1759.68 15.12, 830.00 by 1103.76 um
   u_link3 at 2629.44 15.12, 830.00 by 1103.76 um
   clk_bin   WNS   0.592 ns  TNS     0.000 ns    332 endpoints, 0 failing
   clk_core  WNS   0.128 ns  TNS     0.000 ns    869 endpoints, 0 failing
   clk_link  WNS   0.263 ns  TNS     0.000 ns   3706 endpoints, 0 failing
   pop loop: worst slack 0.128 ns at the slow corner, u_link3/cand_packet[89] to u_link3/cand_pop[2];
   candidate out at 0.620 ns, pop in at 4.980 ns, required 5.108 ns, top's share 4.360 ns

The channels are 39.76 um. Setup is met on every clock at the slow corner with ideal clocks. The first attempt stopped
in the floorplan hook, whose check_setup filter passed a port name where a pin was expected (STA-0511); the filter now
takes either.

.. image:: ../doc/images/zrtr_top_place.png
