// Clock gate, clock multiplexer, synchronizer and reset synchronizer wrappers
`timescale 1ps/1ps
module wrappers_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  logic sel = 1'b0;
  logic muxed;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic sync_rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  int   errors = 0;

  d2d_clkgate u_gate (
    .clk    (clk),
    .enable (enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  d2d_clkmux u_mux (
    .clk0   (clk),
    .clk1   (other_clk),
    .sel    (sel),
    .clk_out(muxed)
  );

  d2d_rst_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n)
  );

  d2d_sync #(.WIDTH(3)) u_sync (
    .clk  (clk),
    .rst_n(sync_rst_n),
    .d    (sync_d),
    .q    (sync_q)
  );

  always #500 clk = !clk;
  always #1300 other_clk = !other_clk;

  initial begin
    #1000000;
    $fatal(1, "watchdog: wrappers_tb did not finish");
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Gated clock pulses counted per window
  int gated_edges = 0;

  always @(posedge gclk) begin
    gated_edges++;
  end

  initial begin
    // Clock gate: closed, open, opened by scan enable; an enable change in the high phase waits
    repeat (4) @(posedge clk);
    check(gated_edges == 0, "clock gate passed edges while closed");
    @(negedge clk);
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(gated_edges == 4, $sformatf("clock gate passed %0d of 4 edges", gated_edges));
    @(posedge clk);
    #100;
    enable = 1'b0;
    #100;
    check(gclk == 1'b1, "clock gate cut a high phase");
    @(negedge clk);
    gated_edges = 0;
    scan_en = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == 3, "scan enable did not open the clock gate");
    scan_en = 1'b0;

    // Clock multiplexer
    #7;
    check(muxed == clk, "clock mux: clk0 not selected");
    sel = 1'b1;
    #13;
    check(muxed == other_clk, "clock mux: clk1 not selected");

    // Reset synchronizer: asynchronous assertion, release on the second edge, bypass in test mode
    repeat (2) @(posedge clk);
    check(rst_out_n == 1'b0, "reset released while asserted");
    #200;
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_out_n == 1'b0, "reset released on the first edge");
    @(posedge clk);
    #1;
    check(rst_out_n == 1'b1, "reset not released on the second edge");
    #100;
    rst_in_n = 1'b0;
    #1;
    check(rst_out_n == 1'b0, "reset not asserted asynchronously");
    test_mode = 1'b1;
    #100;
    rst_in_n = 1'b1;
    #1;
    check(rst_out_n == 1'b1, "test mode does not bypass the reset synchronizer");
    test_mode = 1'b0;

    // Synchronizer: two edges of latency, reset to zero
    sync_rst_n = 1'b1;
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    check(sync_q == 3'b000, "synchronizer passed a value after one edge");
    @(posedge clk);
    #1;
    check(sync_q == 3'b101, "synchronizer did not pass a value after two edges");
    sync_rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(sync_q == 3'b000, "synchronizer not reset");

    if (errors != 0) begin
      $fatal(1, "wrappers_tb: %0d errors", errors);
    end
    $display("wrappers_tb: PASS");
    $finish;
  end

endmodule
