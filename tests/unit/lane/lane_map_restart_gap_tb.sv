// Lane map restart spacing checks: a word with a restart, and a word in the cycle after one, must
// each trip their assertion.
// run.sh expects this bench to fail.
`timescale 1ps/1ps
module lane_map_restart_gap_tb;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           in_valid = 1'b0;
  logic           in_restart = 1'b0;
  d2d_pkg::beat_t beat;
  logic           lfsr_reset;
  logic [13:0]    active_map;
  logic           sync;
  logic           ev_framing_error;
  logic           ev_lost;

  d2d_lane_map dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_word         ({8'h00, 8'h0F, 272'd0}),
    .in_marker       (1'b0),
    .in_restart      (in_restart),
    .ovr_applied     (1'b0),
    .ovr_active      (1'b0),
    .cfg_map         (14'd0),
    .msg_map         (14'd0),
    .msg_is_retrain  (1'b0),
    .beat            (beat),
    .lfsr_reset      (lfsr_reset),
    .active_map      (active_map),
    .sync            (sync),
    .ev_framing_error(ev_framing_error),
    .ev_lost         (ev_lost)
  );

  always #370 clk = !clk;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    in_restart = 1'b1;
    in_valid = 1'b1;
    @(posedge clk);
    #1;
    in_restart = 1'b0;
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    in_restart = 1'b1;
    @(posedge clk);
    #1;
    in_restart = 1'b0;
    in_valid = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    $display("lane_map_restart_gap_tb: no violation flagged");
    $finish;
  end

endmodule
