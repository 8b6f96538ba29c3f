{
  "top": "zrtr_link",
  "files": [
    "rtl/zrtr_pkg.sv",
    "rtl/zrtr_sram_2p.sv",
    "rtl/zrtr_link_frontend.sv",
    "rtl/zrtr_queue_write.sv",
    "rtl/zrtr_queue_read.sv",
    "rtl/zrtr_prefetch.sv",
    "rtl/zrtr_stream_merge.sv",
    "rtl/zrtr_link.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.1429, "target_ns": 7.1429},
    {"port": "clk_link", "period_ns": 14.2858, "target_ns": 14.2858},
    {"port": "clk_bin", "period_ns": 28.5715, "target_ns": 28.5715}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "zrtr_tb",
    "files": [
      "rtl/zrtr_clock_mux.sv",
      "rtl/zrtr_clock_gate.sv",
      "rtl/zrtr_reset_sync.sv",
      "rtl/zrtr_reset_control.sv",
      "rtl/zrtr_time_bin.sv",
      "rtl/zrtr_config.sv",
      "rtl/zrtr_reply_queue.sv",
      "rtl/zrtr_status_counters.sv",
      "rtl/zrtr_global_merge.sv",
      "rtl/zrtr_formatter.sv",
      "rtl/zrtr_frame_sequencer.sv",
      "rtl/zrtr_top.sv",
      "tb/zrtr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": ["+test=workload", "+test=window +seed=3", "+test=full +seed=6", "+test=latency +seed=2", "+test=uplink +seed=5",
                 "+test=scan +seed=12", "+test=merge +seed=13", "+test=rate +seed=14"]
  },
  "spec": "doc/specification.rst",
  "model": "model/zrtr_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/zrtr_link/config.mk", "sdc": ["constraints/zrtr_link.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
