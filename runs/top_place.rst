T1: top placed
==============

The top was placed with four instances of the partition's abstract, written from the placed partition (run L3) one
corner per session. The die is 3,480 by 1,600 um with the partitions in a row along the south edge, 40.24 um channels
and the top's logic in a 476 um band along the north edge.

.. code-block:: text

   clk_core  WNS  -0.247 ns  TNS -0.568 ns   869 endpoints, 3 failing
   clk_link  WNS  +0.506 ns  TNS  0
   clk_bin   WNS  +1.346 ns  TNS  0

The three failing endpoints are ``cand_pop`` pins, from ``u_link3``'s candidate through the global merge and back to
``u_link3``, ``u_link0`` and ``u_link2``. The top's share of the worst path is 3.947 ns, within what the partition's
constraints leave it, but the partition's views exceed their own budgets (clock to ``cand_packet`` 1.27 ns, setup at
``cand_pop`` 1.96 ns), and its candidate pins are spread over 160 to 827 um of its north edge, so ``u_link3``'s pins
lie 1.3 to 1.7 mm from the merge. The miss is 3.5% of the core period. The clock gates landed at x = 1,350 um and the
counters spread over x = 956 to 2,584 um, where the specification puts them at the middle and the west end.

Setup repair went from -1.201 to -0.306 ns and stopped (RSZ-0062). The next run groups the candidate pins, places the
global merge and clock gates at the middle by script and keeps the configuration side at the west end.

.. image:: ../doc/images/zrtr_top_place.png
