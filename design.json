{
  "top": "d2dcap",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/d2d_sync.sv",
    "rtl/d2d_rst_sync.sv",
    "rtl/d2d_clkgate.sv",
    "rtl/d2d_clkmux.sv",
    "rtl/d2d_fifo_ram.sv",
    "rtl/d2d_hist_ram.sv",
    "rtl/d2d_trace_ram.sv",
    "rtl/d2d_lane_fifo.sv",
    "rtl/d2d_phy_regs.sv",
    "rtl/d2d_deskew.sv",
    "rtl/d2d_sb_decode.sv",
    "rtl/d2d_lane_map.sv",
    "rtl/d2d_descramble.sv",
    "rtl/d2d_crc16.sv",
    "rtl/d2d_crc32.sv",
    "rtl/d2d_flit_asm.sv",
    "rtl/d2d_replay_match.sv",
    "rtl/d2d_rx.sv",
    "rtl/d2d_matcher.sv",
    "rtl/d2d_match_bank.sv",
    "rtl/d2d_trig_seq.sv",
    "rtl/d2d_trace_buf.sv",
    "rtl/d2d_trace_out.sv",
    "rtl/d2d_ahb_slave.sv",
    "rtl/d2d_csr.sv",
    "views/d2d_rxphy_stub.v",
    "rtl/d2dcap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low"}],
  "bench": {
    "top": "d2dcap_tb",
    "files": ["tb/d2d_bench_pkg.sv", "tb/d2dcap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=repair",
      "+test=replay",
      "+test=deskew",
      "+test=ahbcsr",
      "+test=wrap",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_lock",
      "+test=scanlock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/capture.py",
  "macros": ["d2d_rxphy", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
