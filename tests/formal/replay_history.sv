// Replay matching behind the lane map, descrambler and flit checks of one direction, every input
// free, the core reset at any time, and a history macro whose read port takes any value at each
// access. Beside the history word, which loads two cycles after the read at beat 4, runs a word
// that loads the read port in every cycle (sign-off mutant 30 of run r14). The proof holds that
// the two are equal in every cycle of a flit status, the only cycles that compare the word, so
// the replay status and its events are the same. With FREE_BEATS the flit checks and replay
// matching take any beat stream, and the proof must fail, since a flit then can end without
// passing beat 4.
module replay_history #(
  parameter bit FREE_BEATS = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    clear,
  input  logic                    in_valid,
  input  logic [287:0]            in_word,
  input  logic                    in_marker,
  input  logic                    in_restart,
  input  logic                    ovr_applied,
  input  logic                    ovr_active,
  input  d2d_pkg::lane_map_t      cfg_map,
  input  d2d_pkg::lane_map_t      msg_map,
  input  logic                    msg_is_retrain,
  input  d2d_pkg::beat_t          any_beat,
  input  logic [47:0]             timestamp,
  input  logic                    nak_in_valid,
  input  logic [7:0]              nak_in_seq,
  output d2d_pkg::replay_status_t replay,
  output logic                    ev_match,
  output logic                    ev_mismatch,
  output logic                    ev_not_seen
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
  d2d_pkg::beat_t     beat;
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

  assign beat = FREE_BEATS ? any_beat : descrambled;

  // Flit checks and replay matching, as in d2d_rx
  d2d_pkg::flit_status_t status;
  logic                  nak_out_valid;
  logic [7:0]            nak_out_seq;

  d2d_flit_asm u_flit (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (beat),
    .timestamp  (timestamp),
    .active_map (active_map),
    .status     (status)
  );

  d2d_replay_match u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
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

  // The history word loaded in every cycle
  logic [31:0] history_every_cycle;

  always_ff @(posedge clk) begin
    history_every_cycle <= u_replay.history_read;
  end

  always_comb begin
    if (rst_n && status.valid) begin
      same_history_word : assert (history_every_cycle == u_replay.history_data);
      compare_reached : cover (u_replay.is_replay && u_replay.entry_valid_read);
    end
  end

endmodule
