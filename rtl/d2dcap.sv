// Passive UCIe link capture front end: two receive directions from the PHY tap, matchers, trigger
// sequencer, trace banks and the AHB-Lite register slave. The beat streams of both directions meet in
// the matcher bank in the centre, and the trace banks drain to the interleaved north-edge ports.
module d2dcap #(
  parameter int N_MATCH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         trc_a_valid,
  input  logic         trc_a_ready,
  output logic [255:0] trc_a_data,
  output logic [15:0]  trc_a_tag,
  output logic         trc_b_valid,
  input  logic         trc_b_ready,
  output logic [255:0] trc_b_data,
  output logic [15:0]  trc_b_tag,

  input  logic [3:0]   xtrig_in,
  output logic [3:0]   xtrig_out,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  d2d_rst_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  d2d_rst_sync u_fabric_rst (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // PHY tap
  logic [287:0] lane_a;
  logic [287:0] lane_b;
  logic         phy_wclk_a;
  logic         phy_wclk_b;
  logic         lock_a;
  logic         lock_b;
  logic         sb_a_valid;
  logic [63:0]  sb_a_data;
  logic         sb_b_valid;
  logic [63:0]  sb_b_data;
  logic [179:0] cfg_a_skew;
  logic [1:0]   cfg_a_width;
  logic [11:0]  cfg_a_repair;
  logic [179:0] cfg_b_skew;
  logic [1:0]   cfg_b_width;
  logic [11:0]  cfg_b_repair;

  d2d_rxphy u_phy (
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .wclk_a       (phy_wclk_a),
    .wclk_b       (phy_wclk_b),
    .lock_a       (lock_a),
    .lock_b       (lock_b),
    .sb_a_valid   (sb_a_valid),
    .sb_a_data    (sb_a_data),
    .sb_b_valid   (sb_b_valid),
    .sb_b_data    (sb_b_data),
    .cfg_a_skew   (cfg_a_skew),
    .cfg_a_width  (cfg_a_width),
    .cfg_a_repair (cfg_a_repair),
    .cfg_b_skew   (cfg_b_skew),
    .cfg_b_width  (cfg_b_width),
    .cfg_b_repair (cfg_b_repair),
    .clk          (clk)
  );

  // Word clocks, core clock in test mode
  logic wclk_a;
  logic wclk_b;

  d2d_clkmux u_wclk_a_mux (
    .clk0    (phy_wclk_a),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (wclk_a)
  );

  d2d_clkmux u_wclk_b_mux (
    .clk0    (phy_wclk_b),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (wclk_b)
  );

  // PHY output registers
  logic               sb_a_valid_q;
  logic [63:0]        sb_a_data_q;
  logic [179:0]       cfg_a_skew_q;
  d2d_pkg::lane_map_t cfg_a_map_q;
  logic               sb_b_valid_q;
  logic [63:0]        sb_b_data_q;
  logic [179:0]       cfg_b_skew_q;
  d2d_pkg::lane_map_t cfg_b_map_q;

  d2d_phy_regs u_phy_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sb_a_valid   (sb_a_valid),
    .sb_a_data    (sb_a_data),
    .cfg_a_skew   (cfg_a_skew),
    .cfg_a_width  (cfg_a_width),
    .cfg_a_repair (cfg_a_repair),
    .sb_b_valid   (sb_b_valid),
    .sb_b_data    (sb_b_data),
    .cfg_b_skew   (cfg_b_skew),
    .cfg_b_width  (cfg_b_width),
    .cfg_b_repair (cfg_b_repair),
    .sb_a_valid_q (sb_a_valid_q),
    .sb_a_data_q  (sb_a_data_q),
    .cfg_a_skew_q (cfg_a_skew_q),
    .cfg_a_map_q  (cfg_a_map_q),
    .sb_b_valid_q (sb_b_valid_q),
    .sb_b_data_q  (sb_b_data_q),
    .cfg_b_skew_q (cfg_b_skew_q),
    .cfg_b_map_q  (cfg_b_map_q)
  );

  // Registers
  d2d_pkg::dir_cfg_t                 cfg_a;
  d2d_pkg::dir_cfg_t                 cfg_b;
  d2d_pkg::match_cfg_t [N_MATCH-1:0] match_cfg;
  d2d_pkg::trig_cfg_t                trig_cfg;
  logic [47:0]                       timestamp;

  // Receive directions
  logic                    nak_a_valid;
  logic [7:0]              nak_a_seq;
  logic                    nak_b_valid;
  logic [7:0]              nak_b_seq;
  d2d_pkg::beat_t          beat_a;
  d2d_pkg::beat_t          beat_b;
  d2d_pkg::flit_status_t   status_a;
  d2d_pkg::flit_status_t   status_b;
  d2d_pkg::replay_status_t replay_a;
  d2d_pkg::replay_status_t replay_b;
  d2d_pkg::dir_events_t    rx_events_a;
  d2d_pkg::dir_events_t    rx_events_b;
  d2d_pkg::dir_status_t    dir_status_a;
  d2d_pkg::dir_status_t    dir_status_b;

  d2d_rx u_rx_a (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_in_n      (rst_n),
    .test_mode     (test_mode),
    .wclk          (wclk_a),
    .lock          (lock_a),
    .lane_word     (lane_a),
    .sb_valid      (sb_a_valid_q),
    .sb_data       (sb_a_data_q),
    .cfg_skew      (cfg_a_skew_q),
    .cfg_map       (cfg_a_map_q),
    .cfg           (cfg_a),
    .timestamp     (timestamp),
    .nak_in_valid  (nak_b_valid),
    .nak_in_seq    (nak_b_seq),
    .nak_out_valid (nak_a_valid),
    .nak_out_seq   (nak_a_seq),
    .beat          (beat_a),
    .status        (status_a),
    .replay        (replay_a),
    .events        (rx_events_a),
    .dir_status    (dir_status_a)
  );

  d2d_rx u_rx_b (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_in_n      (rst_n),
    .test_mode     (test_mode),
    .wclk          (wclk_b),
    .lock          (lock_b),
    .lane_word     (lane_b),
    .sb_valid      (sb_b_valid_q),
    .sb_data       (sb_b_data_q),
    .cfg_skew      (cfg_b_skew_q),
    .cfg_map       (cfg_b_map_q),
    .cfg           (cfg_b),
    .timestamp     (timestamp),
    .nak_in_valid  (nak_a_valid),
    .nak_in_seq    (nak_a_seq),
    .nak_out_valid (nak_b_valid),
    .nak_out_seq   (nak_b_seq),
    .beat          (beat_b),
    .status        (status_b),
    .replay        (replay_b),
    .events        (rx_events_b),
    .dir_status    (dir_status_b)
  );

  // Matchers
  logic               hit_valid_a;
  logic [15:0]        hits_a;
  logic               hit_valid_b;
  logic [15:0]        hits_b;
  logic [N_MATCH-1:0] match_active;

  d2d_match_bank #(
    .N_MATCH (N_MATCH)
  ) u_match (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_a      (beat_a),
    .beat_b      (beat_b),
    .cfg         (match_cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .active      (match_active)
  );

  // Trigger sequencer
  logic [3:0] trig_out;
  logic       fire_a;
  logic       fire_b;
  logic       trig_fired;
  logic [1:0] trig_stage;

  d2d_trig_seq u_trig (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg         (trig_cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .xtrig_in    (xtrig_in),
    .xtrig_out   (trig_out),
    .fire_a      (fire_a),
    .fire_b      (fire_b),
    .fired       (trig_fired),
    .stage       (trig_stage)
  );

  // The sequencer clears its output register only at a clk edge of the reset, so the pins are
  // gated with the reset port itself. The register stays clear until two clk edges after rst_n
  // rises, so the gate's release makes no pulse. The synchronized reset would do as well, but its
  // tree reaches these west-edge pins too late for their output budget.
  assign xtrig_out = trig_out & {4{rst_n}};

  // Trace buffers
  logic         trace_a_valid;
  logic [255:0] trace_a_data;
  logic [15:0]  trace_a_tag;
  logic         trace_a_ready;
  logic         trace_b_valid;
  logic [255:0] trace_b_data;
  logic [15:0]  trace_b_tag;
  logic         trace_b_ready;
  logic         kept_a;
  logic         dropped_a;
  logic         kept_b;
  logic         dropped_b;

  d2d_trace_buf u_trace_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_in         (beat_a),
    .hit_valid       (hit_valid_a),
    .hits            (hits_a),
    .keep_all        (cfg_a.keep_all),
    .keep_mask       (cfg_a.keep_mask),
    .status          (status_a),
    .replay          (replay_a),
    .fire            (fire_a),
    .out_valid       (trace_a_valid),
    .out_data        (trace_a_data),
    .out_tag         (trace_a_tag),
    .out_ready       (trace_a_ready),
    .ev_kept         (kept_a),
    .ev_dropped_full (dropped_a)
  );

  d2d_trace_buf u_trace_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_in         (beat_b),
    .hit_valid       (hit_valid_b),
    .hits            (hits_b),
    .keep_all        (cfg_b.keep_all),
    .keep_mask       (cfg_b.keep_mask),
    .status          (status_b),
    .replay          (replay_b),
    .fire            (fire_b),
    .out_valid       (trace_b_valid),
    .out_data        (trace_b_data),
    .out_tag         (trace_b_tag),
    .out_ready       (trace_b_ready),
    .ev_kept         (kept_b),
    .ev_dropped_full (dropped_b)
  );

  // North-edge trace registers
  d2d_trace_out u_trace_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .a_valid     (trace_a_valid),
    .a_data      (trace_a_data),
    .a_tag       (trace_a_tag),
    .a_ready     (trace_a_ready),
    .b_valid     (trace_b_valid),
    .b_data      (trace_b_data),
    .b_tag       (trace_b_tag),
    .b_ready     (trace_b_ready),
    .trc_a_valid (trc_a_valid),
    .trc_a_data  (trc_a_data),
    .trc_a_tag   (trc_a_tag),
    .trc_a_ready (trc_a_ready),
    .trc_b_valid (trc_b_valid),
    .trc_b_data  (trc_b_data),
    .trc_b_tag   (trc_b_tag),
    .trc_b_ready (trc_b_ready)
  );

  // Counter events
  d2d_pkg::dir_events_t events_a;
  d2d_pkg::dir_events_t events_b;

  always_comb begin
    events_a = rx_events_a;
    events_a.kept = kept_a;
    events_a.dropped_full = dropped_a;
    events_b = rx_events_b;
    events_b.kept = kept_b;
    events_b.dropped_full = dropped_b;
  end

  // AHB-Lite slave and register handshake
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        core_ready;

  d2d_ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .core_ready    (core_ready)
  );

  d2d_csr #(
    .N_MATCH (N_MATCH)
  ) u_csr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .core_ready   (core_ready),
    .cfg_a        (cfg_a),
    .cfg_b        (cfg_b),
    .match_cfg    (match_cfg),
    .trig_cfg     (trig_cfg),
    .match_active (match_active),
    .trig_fired   (trig_fired),
    .trig_stage   (trig_stage),
    .ev_a         (events_a),
    .ev_b         (events_b),
    .st_a         (dir_status_a),
    .st_b         (dir_status_b),
    .timestamp    (timestamp)
  );

  // Scan chains are stitched in the layout; scan_in is read only there.
  assign scan_out = 16'h0000;

endmodule
