// Lane FIFO overflow check: a word clock faster than the core must trip the overflow assertion.
// run.sh expects this bench to fail.
`timescale 1ps/1fs
module lane_fifo_overflow_tb;

  logic         clk = 1'b0;
  logic         wclk = 1'b0;
  logic         rst_port_n = 1'b0;
  logic         rst_n;
  logic [287:0] lane_word = '0;
  logic         word_valid;
  logic [287:0] word;
  logic         word_marker;
  logic         word_restart;
  logic         word_in_reset;

  d2d_rst_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_port_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  d2d_lane_fifo dut (
    .wclk         (wclk),
    .lock         (1'b1),
    .rst_in_n     (rst_port_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .lane_word    (lane_word),
    .marker_toggle(1'b0),
    .word_valid   (word_valid),
    .word         (word),
    .word_marker  (word_marker),
    .word_restart (word_restart),
    .word_in_reset(word_in_reset)
  );

  // Word clock at 600 ps against the core's 740.7 ps
  always #370.35 clk = !clk;
  always #300 wclk = !wclk;

  always @(posedge wclk) begin
    lane_word <= lane_word + 288'd1;
  end

  initial begin
    #3000;
    rst_port_n = 1'b1;
    #2000000;
    $display("lane_fifo_overflow_tb: no overflow flagged");
    $finish;
  end

endmodule
