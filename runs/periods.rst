L1: rounded clock periods
=========================

The first placement of the partition, with ``PREFETCH_DEPTH`` at 4, reported a setup miss of 5 ns on both functional
clocks:

.. code-block:: text

   clk_bin   WNS   5.336 ns  TNS     0.000 ns     60 endpoints, 0 failing
   clk_core  WNS  -5.442 ns  TNS  -796.594 ns   5477 endpoints, 262 failing
   clk_link  WNS  -5.089 ns  TNS   -84.669 ns   1752 endpoints, 20 failing
   [WARNING STA-1010] No common period was found between clocks clk_link and clk_bin.
   [WARNING STA-1010] No common period was found between clocks clk_bin and clk_core.

The worst path ran from the partition's ``clk_bin`` copy of the bin counter into a ``clk_link`` classify register,
and was checked against a capture edge a few picoseconds after its launch. The specification's periods are rounded
(7.1429, 14.2858 and 28.5715 ns), and 28.5715 is not four times 7.1429, so the timer found no common period and paired
edges that the clock gates never produce. The stock flow's four-digit SDC did the same.

Fix: ``clk_core`` is constrained at 7.142875 ns, a quarter of 28.5715 ns, so the three periods are exact multiples,
and none is longer than the specification's. The flow writes its SDC with six digits. With this change the same paths
met (run L3).
