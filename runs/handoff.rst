Hand-off reports of release trial R14
=====================================

Excerpts of ``make views`` and ``make handoff-reports`` on the final databases of release trial R14 (the partition
by make from a clean clone of commit 5eddd9f, the top by make at commit 871cdd4; ``runs/release_trial``), with R14's
partition views, on which R14's top was built. Both targets ran by make in R14's folder at commit 9e03548 after
``make signoff`` had stopped at the top's SIGNOFF FAIL (06:58 to 07:04, 12 threads), since ``make signoff`` ends
with them only when both levels pass. ``make views`` wrote both levels' views without a tool error and read each SDC
back without an unmatched name:

.. code-block:: text

   PASS build/views/zrtr_top/zrtr_top.func.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_top/zrtr_top.shift.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_link/zrtr_link.func.sdc: every name matches in build/views/zrtr_link/zrtr_link.v
   PASS build/views/zrtr_link/zrtr_link.shift.sdc: every name matches in build/views/zrtr_link/zrtr_link.v

The timing here comes from the flow's parasitics scaled per corner, so it reads differently from the sign-off's own
extraction (``handoff_parasitics`` in the open list): top slow setup -0.121 ns at 4 endpoints where the sign-off reads
-0.023 ns at 1, top fast hold -0.016 ns at 27 endpoints (the worst from ``up_data[258]`` into a partition) where the
sign-off reads +0.025 ns, and partition slow setup -0.060 ns where its sign-off reads +0.102 ns. The sign-off's figures are
the ones in the README.

Timing of the top by mode, corner and capturing clock
-----------------------------------------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup     0.641     0.000        438        0
   func   slow   clk_core  setup    -0.121    -0.305       1166        4
   func   slow   clk_link  setup     0.659     0.000       5285        0
   func   slow   clk_bin   hold      0.487     0.000        438        0
   func   slow   clk_core  hold      0.433     0.000       1160        0
   func   slow   clk_link  hold      0.157     0.000       5285        0
   func   fast   clk_bin   setup     1.839     0.000        438        0
   func   fast   clk_core  setup     2.723     0.000       1166        0
   func   fast   clk_link  setup     2.222     0.000       5285        0
   func   fast   clk_bin   hold      0.160     0.000        438        0
   func   fast   clk_core  hold      0.127     0.000       1160        0
   func   fast   clk_link  hold     -0.016    -0.191       5285       27
   shift  slow   clk_scan  setup    16.316     0.000       4133        0
   shift  slow   clk_scan  hold      0.191     0.000       4133        0
   shift  fast   clk_scan  setup    17.880     0.000       4133        0
   shift  fast   clk_scan  hold      0.037     0.000       4133        0

Timing of the partition
-----------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup     4.452     0.000         90        0
   func   slow   clk_core  setup    -0.060    -0.062       4823        2
   func   slow   clk_link  setup     0.385     0.000       2538        0
   func   slow   clk_bin   hold      0.232     0.000         90        0
   func   slow   clk_core  hold      0.240     0.000       4823        0
   func   slow   clk_link  hold      0.117     0.000       2538        0
   func   fast   clk_bin   setup     5.632     0.000         90        0
   func   fast   clk_core  setup     0.639     0.000       4823        0
   func   fast   clk_link  setup     1.354     0.000       2538        0
   func   fast   clk_bin   hold      0.039     0.000         90        0
   func   fast   clk_core  hold      0.036     0.000       4823        0
   func   fast   clk_link  hold      0.028     0.000       2538        0
   shift  slow   clk_scan  setup    16.604     0.000       4773        0
   shift  slow   clk_scan  hold      0.117     0.000       4773        0
   shift  fast   clk_scan  setup    17.988     0.000       4773        0
   shift  fast   clk_scan  hold      0.036     0.000       4773        0

Port budgets of the top
-----------------------

.. code-block:: text

   mode   corner ports                              dir  count        budget    SDC min, max    setup     hold  verdict
   func   slow   up_*                               inp    544        0, 2.9    0.000, 2.900    1.616    0.157  PASS
   func   slow   down_*                             inp      8        0, 3.6    0.000, 3.600    0.641    0.656  PASS
   func   slow   frame_*                            out    257        0, 3.2    0.000, 3.200    2.040    0.465  PASS
   func   slow   core_phase*                        out      2        0, 3.2    0.000, 3.200    1.101    1.329  PASS
   func   slow   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    2.316    1.157  PASS
   func   slow   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   slow   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   func   fast   up_*                               inp    544        0, 2.9    0.000, 2.900    2.960   -0.016  FAIL hold at up_data[258]
   func   fast   down_*                             inp      8        0, 3.6    0.000, 3.600    1.839    0.227  PASS
   func   fast   frame_*                            out    257        0, 3.2    0.000, 3.200    3.135    0.157  PASS
   func   fast   core_phase*                        out      2        0, 3.2    0.000, 3.200    2.723    0.570  PASS
   func   fast   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    3.227    0.378  PASS
   func   fast   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   fast   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   shift  slow   scan_in*                           inp     20         0, 10   0.000, 10.000   25.795    0.191  PASS
   shift  slow   scan_out*                          out     20         0, 10   0.000, 10.000   25.675    0.677  PASS
   shift  fast   scan_in*                           inp     20         0, 10   0.000, 10.000   27.672    0.037  PASS
   shift  fast   scan_out*                          out     20         0, 10   0.000, 10.000   27.535    0.225  PASS

Clock report of the top, with the partitions
--------------------------------------------

.. code-block:: text

   note parasitics: 811 drivers unannotated and 0 partly, 0 of them in the clock network
   PASS clock at every sink: 11472 of 11472 flip-flop and SRAM clock pins reached by one of clk_core, clk_link, clk_bin []
   note not counted as sinks: 10 sg13g2_dllrq_1
   PASS insertion clk_core: 4.354 to 4.774 ns over 6509 sinks (window 4.2 to 5.1)
   PASS skew clk_core: 0.420 ns, g_stream[2].u_formatter.lower[2]$_DFFE_PN0P_/CLK to u_link0/g_link[1].g_stream[0].u_prefetch.entry[31]$_DFFE_PN0P_/CLK (at most 0.7)
   PASS insertion clk_link: 4.443 to 4.893 ns over 4737 sinks (window 4.2 to 5.1)
   PASS skew clk_link: 0.450 ns, g_stream[0].u_formatter.frame_word[20]$_DFF_PN0_/CLK to u_link0/g_link[2].u_frontend.desc_valid$_DFF_PN0_/CLK (at most 0.7)
   PASS insertion clk_bin: 4.401 to 4.731 ns over 226 sinks (window 4.2 to 5.1)
   PASS skew clk_bin: 0.330 ns, u_config.window_min[0]$_DFF_PN0_/CLK to u_link0/now[1]$_DFF_PN0_/CLK (at most 0.7)
   PASS partition clock pins: 0.053 ns between the three pins of u_link1 (at most 0.1)
   PASS skew clk_core/clk_link: 0.336 ns over 36143 flip-flop pairs, u_link1/g_link[3].u_queue_read.read_ptr[3]$_DFF_PN0_ to u_link1/g_link[3].u_queue_write.write_ptr[6]$_DFFE_PN0P_ (at most 0.7)
   PASS skew clk_core/clk_bin: 0.200 ns over 5403 flip-flop pairs, u_frame_sequencer.cycle[2]$_DFF_PN1_ to u_reply_queue.full$_DFF_PN0_ (at most 0.7)
   PASS skew clk_link/clk_bin: 0.273 ns over 37135 flip-flop pairs, u_link1/window_min_q[6]$_DFF_PN0_ to u_link1/g_link[3].u_frontend.class_packet$_DFF_PN0_ (at most 0.7)
   PASS SRAM lead: 0.134 ns at u_link1/g_link[3].u_sram.u_ram, 16 SRAMs (at most 0.3)
   note skew report in build/views/logs/clock/zrtr_top_skew.txt
   PASS zrtr_top: every clock target met

The per-ratio skew report (``zrtr_top_skew.txt``) and the worst paths per mode and corner (``*.paths.txt``) are in
``build/views/reports``; they are generated and not committed.
