// One receive direction: lane FIFO, deskew, lane map, descrambler, flit checks and replay matching.
// Lane words cross from the word clock into the core clock in the FIFO; everything after it runs on clk
// and takes at most one word or beat per cycle without stalling.
module d2d_rx (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_in_n,
  input  logic                     test_mode,
  input  logic                     wclk,
  input  logic                     lock,
  input  logic [287:0]             lane_word,
  input  logic                     sb_valid,
  input  logic [63:0]              sb_data,
  input  logic [179:0]             cfg_skew,
  input  d2d_pkg::lane_map_t       cfg_map,
  input  d2d_pkg::dir_cfg_t        cfg,
  input  logic [47:0]              timestamp,
  input  logic                     nak_in_valid,
  input  logic [7:0]               nak_in_seq,
  output logic                     nak_out_valid,
  output logic [7:0]               nak_out_seq,
  output d2d_pkg::beat_t           beat,
  output d2d_pkg::flit_status_t    status,
  output d2d_pkg::replay_status_t  replay,
  output d2d_pkg::dir_events_t     events,
  output d2d_pkg::dir_status_t     dir_status
);

  // Lane FIFO
  logic         marker_toggle;
  logic         word_valid;
  logic [287:0] word;
  logic         word_marker;
  logic         word_restart;
  logic         word_in_reset;

  d2d_lane_fifo u_fifo (
    .wclk          (wclk),
    .lock          (lock),
    .rst_in_n      (rst_in_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lane_word     (lane_word),
    .marker_toggle (marker_toggle),
    .word_valid    (word_valid),
    .word          (word),
    .word_marker   (word_marker),
    .word_restart  (word_restart),
    .word_in_reset (word_in_reset)
  );

  // Deskew
  logic         deskew_valid;
  logic [287:0] deskew_word;
  logic         deskew_marker;
  logic         deskew_restart;
  logic         ovr_applied;
  logic         ovr_active;

  d2d_deskew u_deskew (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (word_valid),
    .in_word     (word),
    .in_marker   (word_marker),
    .in_restart  (word_restart),
    .cfg_skew    (cfg_skew),
    .ovr_enable  (cfg.ovr_enable),
    .ovr_skew    (cfg.ovr_skew),
    .ovr_commit  (cfg.ovr_commit),
    .out_valid   (deskew_valid),
    .out_word    (deskew_word),
    .out_marker  (deskew_marker),
    .out_restart (deskew_restart),
    .ovr_applied (ovr_applied),
    .ovr_active  (ovr_active)
  );

  // Sideband decode
  d2d_pkg::lane_map_t msg_map;
  logic               msg_is_retrain;
  logic               ev_message;
  logic               ev_unknown;

  d2d_sb_decode u_sb (
    .clk            (clk),
    .rst_n          (rst_n),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .msg_map        (msg_map),
    .msg_is_retrain (msg_is_retrain),
    .marker_toggle  (marker_toggle),
    .ev_message     (ev_message),
    .ev_unknown     (ev_unknown)
  );

  // Lane map and framing
  d2d_pkg::beat_t     map_beat;
  logic               lfsr_reset;
  d2d_pkg::lane_map_t active_map;
  logic               sync;
  logic               ev_framing_error;
  logic               ev_lost;

  d2d_lane_map u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (deskew_valid),
    .in_word          (deskew_word),
    .in_marker        (deskew_marker),
    .in_restart       (deskew_restart),
    .ovr_applied      (ovr_applied),
    .ovr_active       (ovr_active),
    .cfg_map          (cfg_map),
    .msg_map          (msg_map),
    .msg_is_retrain   (msg_is_retrain),
    .beat             (map_beat),
    .lfsr_reset       (lfsr_reset),
    .active_map       (active_map),
    .sync             (sync),
    .ev_framing_error (ev_framing_error),
    .ev_lost          (ev_lost)
  );

  // Descrambler
  d2d_descramble u_descr (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (map_beat),
    .lfsr_reset (lfsr_reset),
    .beat_out   (beat)
  );

  // The map moves with the beats: a flit's map is the one in force when its beats left the lane map,
  // one cycle before the descrambler register that the flit checks read.
  d2d_pkg::lane_map_t beat_map;

  always_ff @(posedge clk) begin
    beat_map <= active_map;
  end

  // Flit checks
  d2d_flit_asm u_flit (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (beat),
    .timestamp  (timestamp),
    .active_map (beat_map),
    .status     (status)
  );

  // Replay matching
  logic ev_match;
  logic ev_mismatch;
  logic ev_not_seen;

  d2d_replay_match u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (word_in_reset),
    .beat_in       (beat),
    .status        (status),
    .nak_in_valid  (nak_in_valid),
    .nak_in_seq    (nak_in_seq),
    .nak_out_valid (nak_out_valid),
    .nak_out_seq   (nak_out_seq),
    .replay        (replay),
    .ev_match      (ev_match),
    .ev_mismatch   (ev_mismatch),
    .ev_not_seen   (ev_not_seen)
  );

  // Events and status
  logic status_crc_error;

  assign status_crc_error = status.valid & status.sync & (status.crc0_bad | status.crc1_bad);

  assign events.flit = status.valid;
  assign events.crc_error = status_crc_error;
  assign events.kept = 1'b0;
  assign events.dropped_full = 1'b0;
  assign events.lost = ev_lost;
  assign events.replay_match = ev_match;
  assign events.replay_mismatch = ev_mismatch;
  assign events.replay_not_seen = ev_not_seen;
  assign events.nak = nak_out_valid;
  assign events.framing_error = ev_framing_error;
  assign events.sb_message = ev_message;
  assign events.sb_unknown = ev_unknown;

  assign dir_status.sync = sync;
  assign dir_status.word_in_reset = word_in_reset;
  assign dir_status.ovr_active = ovr_active;
  assign dir_status.map = active_map;

endmodule
