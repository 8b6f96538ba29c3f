Hand-off reports of run T11
===========================

Excerpts of ``make views`` and ``make handoff-reports`` on the final databases of runs T11 and L15 (commit 0b5a73b's
make rules). ``make views`` wrote every view of both levels and read each SDC back without an unmatched name:

.. code-block:: text

   PASS build/views/zrtr_top/zrtr_top.func.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_top/zrtr_top.shift.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_link/zrtr_link.func.sdc: every name matches in build/views/zrtr_link/zrtr_link.v
   PASS build/views/zrtr_link/zrtr_link.shift.sdc: every name matches in build/views/zrtr_link/zrtr_link.v

The timing here comes from the flow's parasitics scaled per corner, so its slow-corner setup reads worse than the
sign-off's own extraction (top -0.758 against -0.636 ns, partition -0.599 against -0.390 ns). The sign-off's figures
are the ones in the README.

Timing by mode, corner and capturing clock
------------------------------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup     0.827     0.000        438        0
   func   slow   clk_core  setup    -0.758   -18.683       1166      115
   func   slow   clk_link  setup     0.103     0.000       5285        0
   func   slow   clk_bin   hold      0.400     0.000        438        0
   func   slow   clk_core  hold      0.308     0.000       1160        0
   func   slow   clk_link  hold      0.416     0.000       5285        0
   func   fast   clk_bin   setup     1.915     0.000        438        0
   func   fast   clk_core  setup     2.970     0.000       1166        0
   func   fast   clk_link  setup     2.280     0.000       5285        0
   func   fast   clk_bin   hold      0.125     0.000        438        0
   func   fast   clk_core  hold      0.094     0.000       1160        0
   func   fast   clk_link  hold      0.104     0.000       5285        0
   shift  slow   clk_scan  setup    16.723     0.000       4133        0
   shift  slow   clk_scan  hold      0.197     0.000       4133        0
   shift  fast   clk_scan  setup    17.938     0.000       4133        0
   shift  fast   clk_scan  hold      0.084     0.000       4133        0

Port budgets of the top
-----------------------

.. code-block:: text

   mode   corner ports                              dir  count        budget    SDC min, max    setup     hold  verdict
   func   slow   up_*                               inp    544        0, 2.9    0.000, 2.900    1.251    0.638  PASS
   func   slow   down_*                             inp      8        0, 3.6    0.000, 3.600    0.827    0.476  PASS
   func   slow   frame_*                            out    257        0, 3.2    0.000, 3.200    1.770    0.903  PASS
   func   slow   core_phase*                        out      2        0, 3.2    0.000, 3.200    2.121    1.233  PASS
   func   slow   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    2.816    0.745  PASS
   func   slow   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   slow   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   func   fast   up_*                               inp    544        0, 2.9    0.000, 2.900    2.706    0.235  PASS
   func   fast   down_*                             inp      8        0, 3.6    0.000, 3.600    1.915    0.154  PASS
   func   fast   frame_*                            out    257        0, 3.2    0.000, 3.200    2.970    0.328  PASS
   func   fast   core_phase*                        out      2        0, 3.2    0.000, 3.200    3.034    0.517  PASS
   func   fast   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    3.386    0.249  PASS
   func   fast   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   fast   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   shift  slow   scan_in*                           inp     20         0, 10   0.000, 10.000   26.197    0.197  PASS
   shift  slow   scan_out*                          out     20         0, 10   0.000, 10.000   24.441    0.774  PASS
   shift  fast   scan_in*                           inp     20         0, 10   0.000, 10.000   27.656    0.084  PASS
   shift  fast   scan_out*                          out     20         0, 10   0.000, 10.000   27.246    0.263  PASS

Clock report of the top, with the partitions
--------------------------------------------

.. code-block:: text

   note parasitics: 815 drivers unannotated and 0 partly, 0 of them in the clock network
   PASS clock at every sink: 11472 of 11472 flip-flop and SRAM clock pins reached by one of clk_core, clk_link, clk_bin []
   note not counted as sinks: 10 sg13g2_dllrq_1
   PASS insertion clk_core: 4.424 to 4.837 ns over 6509 sinks (window 4.2 to 5.1)
   PASS skew clk_core: 0.413 ns, g_stream[2].u_formatter.upper[22]$_DFFE_PN0P_/CLK to u_link1/g_link[1].g_stream[0].u_prefetch.entry[11]$_DFFE_PN0P_/CLK (at most 0.7)
   PASS insertion clk_link: 4.482 to 4.995 ns over 4737 sinks (window 4.2 to 5.1)
   PASS skew clk_link: 0.514 ns, u_status_counters.count[971]$_DFFE_PN0P_/CLK to u_link0/g_link[0].u_frontend.class_window_drop$_DFF_PN0_/CLK (at most 0.7)
   PASS insertion clk_bin: 4.441 to 4.934 ns over 226 sinks (window 4.2 to 5.1)
   PASS skew clk_bin: 0.493 ns, u_config.data[12]$_DFFE_PN0P_/CLK to u_link0/link_enable_q[2]$_DFF_PN0_/CLK (at most 0.7)
   PASS partition clock pins: 0.045 ns between the three pins of u_link2 (at most 0.1)
   PASS skew clk_core/clk_link: 0.397 ns over 36143 flip-flop pairs, u_link3/g_link[3].u_queue_read.read_ptr[13]$_DFF_PN0_ to u_link3/g_link[3].u_queue_write.write_ptr[9]$_DFFE_PN0P_ (at most 0.7)
   PASS skew clk_core/clk_bin: 0.196 ns over 5403 flip-flop pairs, u_link2/now[7]$_DFF_PN0_ to u_link2/g_merge[1].u_merge.cand_packet[11]$_DFF_PN0_ (at most 0.7)
   PASS skew clk_link/clk_bin: 0.214 ns over 37135 flip-flop pairs, u_link1/window_min_q[3]$_DFF_PN0_ to u_link1/g_link[0].u_frontend.class_window_drop$_DFF_PN0_ (at most 0.7)
   PASS SRAM lead: 0.281 ns at u_link0/g_link[0].u_sram.u_ram, 16 SRAMs (at most 0.3)
   note skew report in build/views/logs/clock/zrtr_top_skew.txt
   PASS zrtr_top: every clock target met
