Hand-off reports of run T16
===========================

Excerpts of ``make views`` and ``make handoff-reports`` on the final databases of runs T16 and L16 (the top's
ECO of commit fbeb28b, the partition's held rounds of commit c420de9), with the partition's views of run L16, on
which run T16 was built. ``make views`` wrote the top's views (the partition's were written from the same run L16
database by the run before it, for run T15, and left as they were) and read each SDC back without an unmatched name:

.. code-block:: text

   PASS build/views/zrtr_top/zrtr_top.func.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_top/zrtr_top.shift.sdc: every name matches in build/views/zrtr_top/zrtr_top.v
   PASS build/views/zrtr_link/zrtr_link.func.sdc: every name matches in build/views/zrtr_link/zrtr_link.v
   PASS build/views/zrtr_link/zrtr_link.shift.sdc: every name matches in build/views/zrtr_link/zrtr_link.v

The timing here comes from the flow's parasitics scaled per corner, so it reads differently from the sign-off's own
extraction: top slow setup -0.090 ns at 1 endpoint where the sign-off's setup is met, partition slow setup -0.044 against +0.104 ns and fast hold
-0.002 against +0.0075 ns. The sign-off's figures are the ones in the README.

Timing of the top by mode, corner and capturing clock
-----------------------------------------------------

.. code-block:: text

   mode   corner clock     check       WNS       TNS  endpoints  failing
   func   slow   clk_bin   setup     0.601     0.000        438        0
   func   slow   clk_core  setup    -0.090    -0.090       1166        1
   func   slow   clk_link  setup     0.893     0.000       5285        0
   func   slow   clk_bin   hold      0.543     0.000        438        0
   func   slow   clk_core  hold      0.477     0.000       1160        0
   func   slow   clk_link  hold      0.029     0.000       5285        0
   func   fast   clk_bin   setup     1.826     0.000        438        0
   func   fast   clk_core  setup     2.751     0.000       1166        0
   func   fast   clk_link  setup     2.184     0.000       5285        0
   func   fast   clk_bin   hold      0.178     0.000        438        0
   func   fast   clk_core  hold      0.165     0.000       1160        0
   func   fast   clk_link  hold      0.024     0.000       5285        0
   shift  slow   clk_scan  setup    16.554     0.000       4133        0
   shift  slow   clk_scan  hold      0.057     0.000       4133        0
   shift  fast   clk_scan  setup    17.843     0.000       4133        0
   shift  fast   clk_scan  hold      0.023     0.000       4133        0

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
   func   slow   up_*                               inp    544        0, 2.9    0.000, 2.900    1.898    0.029  PASS
   func   slow   down_*                             inp      8        0, 3.6    0.000, 3.600    0.601    0.658  PASS
   func   slow   frame_*                            out    257        0, 3.2    0.000, 3.200    1.998    0.477  PASS
   func   slow   core_phase*                        out      2        0, 3.2    0.000, 3.200    1.248    1.842  PASS
   func   slow   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    2.712    0.839  PASS
   func   slow   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   slow   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   func   fast   up_*                               inp    544        0, 2.9    0.000, 2.900    3.041    0.024  PASS
   func   fast   down_*                             inp      8        0, 3.6    0.000, 3.600    1.826    0.223  PASS
   func   fast   frame_*                            out    257        0, 3.2    0.000, 3.200    3.109    0.165  PASS
   func   fast   core_phase*                        out      2        0, 3.2    0.000, 3.200    2.751    0.703  PASS
   func   fast   core_bin_zero                      out      1        0, 3.2    0.000, 3.200    3.368    0.269  PASS
   func   fast   scan_in*                           inp     20        0, 3.6    0.000, 3.600        -        -  PASS (no timed path)
   func   fast   scan_out*                          out     20        0, 3.2    0.000, 3.200        -        -  PASS (no timed path)
   shift  slow   scan_in*                           inp     20         0, 10   0.000, 10.000   26.346    0.057  PASS
   shift  slow   scan_out*                          out     20         0, 10   0.000, 10.000   24.071    0.752  PASS
   shift  fast   scan_in*                           inp     20         0, 10   0.000, 10.000   27.743    0.023  PASS
   shift  fast   scan_out*                          out     20         0, 10   0.000, 10.000   27.120    0.248  PASS

Clock report of the top, with the partitions
--------------------------------------------

.. code-block:: text

   note parasitics: 815 drivers unannotated and 0 partly, 0 of them in the clock network
   PASS clock at every sink: 11472 of 11472 flip-flop and SRAM clock pins reached by one of clk_core, clk_link, clk_bin []
   note not counted as sinks: 10 sg13g2_dllrq_1
   PASS insertion clk_core: 4.303 to 4.903 ns over 6509 sinks (window 4.2 to 5.1)
   PASS skew clk_core: 0.600 ns, g_stream[2].u_formatter.upper[27]$_DFFE_PN0P_/CLK to u_link0/g_link[1].g_stream[0].u_prefetch.entry[11]$_DFFE_PN0P_/CLK (at most 0.7)
   PASS insertion clk_link: 4.384 to 5.074 ns over 4737 sinks (window 4.2 to 5.1)
   PASS skew clk_link: 0.691 ns, u_status_counters.count[313]$_DFFE_PN0P_/CLK to u_link1/g_link[0].u_frontend.class_window_drop$_DFF_PN0_/CLK (at most 0.7)
   PASS insertion clk_bin: 4.337 to 4.985 ns over 226 sinks (window 4.2 to 5.1)
   PASS skew clk_bin: 0.647 ns, u_config.link_enable[10]$_DFF_PN1_/CLK to u_link2/link_enable_q[2]$_DFF_PN0_/CLK (at most 0.7)
   PASS partition clock pins: 0.042 ns between the three pins of u_link3 (at most 0.1)
   PASS skew clk_core/clk_link: 0.387 ns over 36143 flip-flop pairs, u_link3/g_link[3].u_queue_read.read_ptr[20]$_DFF_PN0_ to u_link3/g_link[3].u_queue_write.write_ptr[9]$_DFFE_PN0P_ (at most 0.7)
   PASS skew clk_core/clk_bin: 0.247 ns over 5403 flip-flop pairs, u_frame_sequencer.cycle[4]$_DFF_PN1_ to u_reply_queue.full$_DFF_PN0_ (at most 0.7)
   PASS skew clk_link/clk_bin: 0.262 ns over 37135 flip-flop pairs, u_link1/window_min_q[3]$_DFF_PN0_ to u_link1/g_link[0].u_frontend.class_window_drop$_DFF_PN0_ (at most 0.7)
   PASS SRAM lead: 0.278 ns at u_link0/g_link[0].u_sram.u_ram, 16 SRAMs (at most 0.3)
   note skew report in build/views/logs/clock/zrtr_top_skew.txt
   PASS zrtr_top: every clock target met

The per-ratio skew report (``zrtr_top_skew.txt``) and the worst paths per mode and corner (``*.paths.txt``) are in
``build/views/reports``; they are generated and not committed.
