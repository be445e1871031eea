// The match bank's flit framing behind the lane map and descrambler of direction A, every input
// free and the core reset at any time. Beside the bank's in_flit_a_q runs the same rule with its
// start select inverted (sign-off mutant 91 of run r14), which sets the flag in every cycle
// without a first beat. The proof holds that both end a flit on exactly the same beats, so
// hit_valid_a is the same. With FREE_BEATS the bank takes any beat stream, and the proof must
// fail, since a last beat after an abort then ends a flit only under the inverted rule.
module match_framing #(
  parameter bit FREE_BEATS = 1'b0
) (
  input  logic                clk,
  input  logic                rst_in_n,
  input  logic                in_valid,
  input  logic [287:0]        in_word,
  input  logic                in_marker,
  input  logic                in_restart,
  input  logic                ovr_applied,
  input  logic                ovr_active,
  input  d2d_pkg::lane_map_t  cfg_map,
  input  d2d_pkg::lane_map_t  msg_map,
  input  logic                msg_is_retrain,
  input  d2d_pkg::beat_t      any_beat_a,
  input  d2d_pkg::beat_t      any_beat_b,
  input  d2d_pkg::match_cfg_t cfg,
  output logic                hit_valid_a
);

  // Core reset in the first cycle, and whenever the free input asks
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = rst_in_n & started;

  // Lane map and descrambler, as in d2d_rx
  d2d_pkg::beat_t     map_beat;
  d2d_pkg::beat_t     descrambled;
  d2d_pkg::beat_t     beat_a;
  d2d_pkg::lane_map_t active_map;
  logic               lfsr_reset;
  logic               sync;
  logic               ev_framing_error;
  logic               ev_lost;

  d2d_lane_map u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_word          (in_word),
    .in_marker        (in_marker),
    .in_restart       (in_restart),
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

  d2d_descramble u_descr (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (map_beat),
    .lfsr_reset (lfsr_reset),
    .beat_out   (descrambled)
  );

  assign beat_a = FREE_BEATS ? any_beat_a : descrambled;

  // Match bank, as in d2dcap
  logic        hit_valid_b;
  logic [15:0] hits_a;
  logic [15:0] hits_b;
  logic [0:0]  active;

  d2d_match_bank #(
    .N_MATCH (1)
  ) u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_a      (beat_a),
    .beat_b      (any_beat_b),
    .cfg         (cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .active      (active)
  );

  // The framing rule with its start select inverted
  logic first_seen;
  logic in_flit_inverted_q;
  logic end_inverted;

  assign first_seen = u_match.valid_a_2q & u_match.first_a_2q;
  assign end_inverted = u_match.valid_a_2q & u_match.last_a_2q & ~u_match.first_a_2q & in_flit_inverted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit_inverted_q <= 1'b0;
    end else if (!first_seen) begin
      in_flit_inverted_q <= 1'b1;
    end else if (u_match.abort_a_2q) begin
      in_flit_inverted_q <= 1'b0;
    end else if (end_inverted) begin
      in_flit_inverted_q <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n) begin
      same_flit_end : assert (end_inverted == u_match.end_a);
      flit_end_reached : cover (u_match.end_a);
    end
  end

endmodule
