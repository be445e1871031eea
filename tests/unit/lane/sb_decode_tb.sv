// Sideband decoder: map update, retrain exit, unknown codes, words without valid
`timescale 1ps/1ps
module sb_decode_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               sb_valid = 1'b0;
  logic [63:0]        sb_data = '0;
  d2d_pkg::lane_map_t msg_map;
  logic               msg_is_retrain;
  logic               marker_toggle;
  logic               ev_message;
  logic               ev_unknown;
  int                 errors = 0;

  d2d_sb_decode dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sb_valid      (sb_valid),
    .sb_data       (sb_data),
    .msg_map       (msg_map),
    .msg_is_retrain(msg_is_retrain),
    .marker_toggle (marker_toggle),
    .ev_message    (ev_message),
    .ev_unknown    (ev_unknown)
  );

  always #370 clk = !clk;

  initial begin
    #1000000;
    $fatal(1, "watchdog: sb_decode_tb did not finish");
  end

  // One sideband word, then the registered outputs after the edge
  task automatic word(input logic valid, input logic [63:0] data, input logic [13:0] map, input logic retrain,
                      input logic toggle, input logic message, input logic unknown, input string what);
    sb_valid = valid;
    sb_data = data;
    @(posedge clk);
    #1;
    sb_valid = 1'b0;
    sb_data = {8'hA1, 56'd0};
    if (msg_map !== map || msg_is_retrain !== retrain || marker_toggle !== toggle || ev_message !== message
        || ev_unknown !== unknown) begin
      errors++;
      $error("%s: map %h retrain %b toggle %b message %b unknown %b", what, msg_map, msg_is_retrain, marker_toggle,
             ev_message, ev_unknown);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    if ($isunknown({msg_map, msg_is_retrain, marker_toggle, ev_message, ev_unknown})) begin
      errors++;
      $error("outputs unknown in reset");
    end
    rst_n = 1'b1;

    word(1'b0, {8'hA1, 42'd0, 14'h2ABC}, 14'h0000, 1'b0, 1'b0, 1'b0, 1'b0, "map update without valid");
    word(1'b1, {8'hA1, 42'h3FF_FFFF_FFFF, 14'h2ABC}, 14'h2ABC, 1'b0, 1'b1, 1'b1, 1'b0, "map update");
    word(1'b0, '0, 14'h2ABC, 1'b0, 1'b1, 1'b0, 1'b0, "idle");
    word(1'b1, {8'hA3, 56'h00_FFFF_FFFF_FFFF}, 14'h2ABC, 1'b1, 1'b0, 1'b1, 1'b0, "retrain exit keeps the map");
    word(1'b1, {8'hA2, 42'd0, 14'h1111}, 14'h2ABC, 1'b1, 1'b0, 1'b0, 1'b1, "unknown code");
    word(1'b1, {8'h00, 42'd0, 14'h1111}, 14'h2ABC, 1'b1, 1'b0, 1'b0, 1'b1, "zero code");
    word(1'b1, {8'hA1, 42'd0, 14'h1555}, 14'h1555, 1'b0, 1'b1, 1'b1, 1'b0, "second map update");
    word(1'b1, {8'hA1, 42'd0, 14'h0123}, 14'h0123, 1'b0, 1'b0, 1'b1, 1'b0, "back-to-back map update");
    word(1'b1, {8'hA3, 56'd0}, 14'h0123, 1'b1, 1'b1, 1'b1, 1'b0, "retrain exit");

    // Core reset, and a message in the first cycle after it
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (msg_map !== 14'd0 || marker_toggle !== 1'b0 || msg_is_retrain !== 1'b0) begin
      errors++;
      $error("not reset");
    end
    word(1'b1, {8'hA1, 42'd0, 14'h0042}, 14'h0042, 1'b0, 1'b1, 1'b1, 1'b0, "first word after reset");

    if (errors != 0) begin
      $fatal(1, "sb_decode_tb: %0d errors", errors);
    end
    $display("sb_decode_tb: PASS");
    $finish;
  end

endmodule
