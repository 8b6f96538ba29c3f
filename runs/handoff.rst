Hand-off reports of run T14
===========================

Excerpts of ``make views`` and ``make handoff-reports`` on the final databases of runs T14 and L16 (the top's
ECO of commit 04dbefb, the partition's held rounds of commit c420de9), with the partition's views of run L16, on
which run T14 was built. ``make views`` wrote every view of both levels and read each SDC back without an
unmatched name:

.. code-block:: text

   PASS build/views/zrtr_top/zrtr_top.func.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_top/zrtr_top.shift.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_link/zrtr_link.func.sdc: every name matches in build/views/zrtr_link/zrtr_link.v
   PASS build/views/zrtr_link/zrtr_link.shift.sdc: every name matches in build/views/zrtr_link/zrtr_link.v

The timing here comes from the flow's parasitics scaled per corner, so it reads differently from the sign-off's own
extraction: top slow setup -1.509 against -1.317 ns, partition slow setup -0.044 against +0.104 ns and fast hold
-0.002 against +0.0075 ns. The sign-off's figures are the ones in the README.

Timing of the top by mode, corner and capturing clock
-----------------------------------------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup    -0.125    -0.125        438        1
   func   slow   clk_core  setup    -1.509   -40.163       1166       97
   func   slow   clk_link  setup    -0.118    -0.425       5285        7
   func   slow   clk_bin   hold      0.548     0.000        438        0
   func   slow   clk_core  hold      0.471     0.000       1160        0
   func   slow   clk_link  hold      0.044     0.000       5285        0
   func   fast   clk_bin   setup     1.851     0.000        438        0
   func   fast   clk_core  setup     2.763     0.000       1166        0
   func   fast   clk_link  setup     2.213     0.000       5285        0
   func   fast   clk_bin   hold      0.183     0.000        438        0
   func   fast   clk_core  hold      0.156     0.000       1160        0
   func   fast   clk_link  hold      0.046     0.000       5285        0
   shift  slow   clk_scan  setup    16.605     0.000       4133        0
   shift  slow   clk_scan  hold      0.150     0.000       4133        0
   shift  fast   clk_scan  setup    17.872     0.000       4133        0
   shift  fast   clk_scan  hold      0.050     0.000       4133        0

Timing of the partition
-----------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup     4.351     0.000         90        0
   func   slow   clk_core  setup    -0.044    -0.133       4823        6
   func   slow   clk_link  setup     0.197     0.000       2538        0
   func   slow   clk_bin   hold      0.484     0.000         90        0
   func   slow   clk_core  hold      0.230     0.000       4823        0
   func   slow   clk_link  hold      0.113     0.000       2538        0
   func   fast   clk_bin   setup     5.596     0.000         90        0
   func   fast   clk_core  setup     0.654     0.000       4823        0
   func   fast   clk_link  setup     1.483     0.000       2538        0
   func   fast   clk_bin   hold      0.164     0.000         90        0
   func   fast   clk_core  hold      0.039     0.000       4823        0
   func   fast   clk_link  hold     -0.002    -0.002       2538        1
   shift  slow   clk_scan  setup    16.666     0.000       4773        0
   shift  slow   clk_scan  hold      0.113     0.000       4773        0
   shift  fast   clk_scan  setup    18.009     0.000       4773        0
   shift  fast   clk_scan  hold      0.034     0.000       4773        0

Port budgets of the top
-----------------------

.. code-block:: text

   mode   corner ports                              dir  count        budget    SDC min, max    setup     hold  verdict
   func   slow   up_*                               inp    544        0, 2.9    0.000, 2.900    1.857    0.044  PASS
   func   slow   down_*                             inp      8        0, 3.6    0.000, 3.600    0.593    0.626  PASS
   func   slow   frame_*                            out    257        0, 3.2    0.000, 3.200    2.163    0.471  PASS
   func   slow   core_phase*                        out      2        0, 3.2    0.000, 3.200    1.313    1.943  PASS
   func   slow   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    2.631    0.907  PASS
   func   slow   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   slow   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   func   fast   up_*                               inp    544        0, 2.9    0.000, 2.900    2.976    0.046  PASS
   func   fast   down_*                             inp      8        0, 3.6    0.000, 3.600    1.851    0.205  PASS
   func   fast   frame_*                            out    257        0, 3.2    0.000, 3.200    3.153    0.167  PASS
   func   fast   core_phase*                        out      2        0, 3.2    0.000, 3.200    2.763    0.739  PASS
   func   fast   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    3.337    0.293  PASS
   func   fast   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   fast   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   shift  slow   scan_in*                           inp     20         0, 10   0.000, 10.000   26.263    0.150  PASS
   shift  slow   scan_out*                          out     20         0, 10   0.000, 10.000   24.044    0.715  PASS
   shift  fast   scan_in*                           inp     20         0, 10   0.000, 10.000   27.717    0.050  PASS
   shift  fast   scan_out*                          out     20         0, 10   0.000, 10.000   27.117    0.233  PASS

Clock report of the top, with the partitions
--------------------------------------------

.. code-block:: text

   note parasitics: 815 drivers unannotated and 0 partly, 0 of them in the clock network
   PASS clock at every sink: 11472 of 11472 flip-flop and SRAM clock pins reached by one of clk_core, clk_link, clk_bin []
   note not counted as sinks: 10 sg13g2_dllrq_1
   PASS insertion clk_core: 4.324 to 4.796 ns over 6509 sinks (window 4.2 to 5.1)
   PASS skew clk_core: 0.473 ns, g_stream[2].u_formatter.upper[27]$_DFFE_PN0P_/CLK to u_link1/g_link[1].g_stream[0].u_prefetch.entry[11]$_DFFE_PN0P_/CLK (at most 0.7)
   PASS insertion clk_link: 4.413 to 5.030 ns over 4737 sinks (window 4.2 to 5.1)
   PASS skew clk_link: 0.617 ns, u_status_counters.count[344]$_DFFE_PN0P_/CLK to u_link3/g_link[0].u_frontend.class_window_drop$_DFF_PN0_/CLK (at most 0.7)
   PASS insertion clk_bin: 4.331 to 5.013 ns over 226 sinks (window 4.2 to 5.1)
   PASS skew clk_bin: 0.682 ns, u_config.window_max[3]$_DFF_PN1_/CLK to u_link0/link_enable_q[2]$_DFF_PN0_/CLK (at most 0.7)
   FAIL partition clock pins: 0.154 ns between the three pins of u_link3 (at most 0.1)
   PASS skew clk_core/clk_link: 0.506 ns over 36143 flip-flop pairs, u_link3/g_link[3].u_queue_read.read_ptr[20]$_DFF_PN0_ to u_link3/g_link[3].u_queue_write.write_ptr[9]$_DFFE_PN0P_ (at most 0.7)
   PASS skew clk_core/clk_bin: 0.306 ns over 5403 flip-flop pairs, u_link3/now[7]$_DFF_PN0_ to u_link3/g_merge[1].u_merge.cand_packet[11]$_DFF_PN0_ (at most 0.7)
   PASS skew clk_link/clk_bin: 0.193 ns over 37135 flip-flop pairs, u_link3/window_min_q[3]$_DFF_PN0_ to u_link3/g_link[0].u_frontend.class_window_drop$_DFF_PN0_ (at most 0.7)
   PASS SRAM lead: 0.278 ns at u_link0/g_link[0].u_sram.u_ram, 16 SRAMs (at most 0.3)
   note skew report in build/views/logs/clock/zrtr_top_skew.txt
   FAIL zrtr_top: 1 clock targets missed: partition clock pins

The per-ratio skew report (``zrtr_top_skew.txt``) and the worst paths per mode and corner (``*.paths.txt``) are in
``build/views/reports``; they are generated and not committed.
