// xtrig_out at the block's ports while rst_n is low: from power-up, and with rst_n asserted at
// several phases of the core clock while the sequencer drives the output mask
module tb_xtrig_reset;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CLK_HALF = 370.35;
  localparam realtime HCLK_HALF = 1250.0;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TRIG_OUT = 12'h00C;
  localparam logic [11:0] REG_TRIG_STAGE = 12'h010;
  localparam logic [11:0] REG_TRIG_COUNT = 12'h020;

  logic clk = 1'b0;
  logic rst_n;
  logic trc_a_valid;
  logic [255:0] trc_a_data;
  logic [15:0] trc_a_tag;
  logic trc_b_valid;
  logic [255:0] trc_b_data;
  logic [15:0] trc_b_tag;
  logic [3:0] xtrig_in = 4'h0;
  logic [3:0] xtrig_out;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  d2dcap dut (
    .clk(clk),
    .rst_n(rst_n),
    .trc_a_valid(trc_a_valid),
    .trc_a_ready(1'b1),
    .trc_a_data(trc_a_data),
    .trc_a_tag(trc_a_tag),
    .trc_b_valid(trc_b_valid),
    .trc_b_ready(1'b1),
    .trc_b_data(trc_b_data),
    .trc_b_tag(trc_b_tag),
    .xtrig_in(xtrig_in),
    .xtrig_out(xtrig_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks; the PHY model checks that its clk pin follows the core clock
  initial begin
    #(211.0);
    forever begin
      clk = 1'b1;
      d2d_bench_pkg::core_clock = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      d2d_bench_pkg::core_clock = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    #(500.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  initial begin
    #100000000;
    $fatal(1, "watchdog: tb_xtrig_reset did not finish");
  end

  // Check while rst_n is low: 10 ps after time 0, after each fall of rst_n and after each clk edge
  int errors = 0;
  int checks = 0;

  task automatic check(input string where);
    checks++;
    if (xtrig_out !== 4'h0) begin
      errors++;
      $error("xtrig_out %b with rst_n low, %s", xtrig_out, where);
    end
  endtask

  // rst_n comes up low, as at power-up, so the reset synchronizer sees it fall
  initial begin
    rst_n = 1'b0;
    #10;
    if (rst_n === 1'b0) check("first cycle after power-up");
  end

  always @(negedge rst_n) begin
    #10;
    if (rst_n === 1'b0) check("10 ps after rst_n fell");
  end

  always @(clk) begin
    #10;
    if (rst_n === 1'b0) check($sformatf("clk edge at %0t", $realtime - 10));
  end

  // One AHB-Lite write, waiting out the wait states
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    int cycles;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && cycles < 200) begin
      @(negedge hclk);
      cycles++;
    end
    if (ahb_hresp !== 1'b0) begin
      errors++;
      $error("AHB write of %h to %h answered ERROR", wdata, address);
    end
  endtask

  // Sequencer fires on a rising edge of xtrig_in[0] and drives all four outputs for 8 cycles;
  // rst_n falls `phase` ps after a clk edge in the third of them
  task automatic fire_then_reset(input realtime phase);
    int cycles;
    rst_n = 1'b1;
    repeat (24) @(negedge hclk);
    ahb_write(REG_TRIG_OUT, 32'h0000_000F);
    ahb_write(REG_TRIG_STAGE, 32'h0001_0000);
    ahb_write(REG_TRIG_COUNT, 32'h0000_0001);
    ahb_write(REG_CTRL, 32'h0000_0001);
    @(negedge clk);
    xtrig_in = 4'h1;
    repeat (3) @(negedge clk);
    xtrig_in = 4'h0;
    cycles = 0;
    while (xtrig_out !== 4'hF && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (xtrig_out !== 4'hF) begin
      errors++;
      $error("the sequencer did not fire (xtrig_out %b)", xtrig_out);
    end
    repeat (2) @(posedge clk);
    #(phase);
    $display("rst_n falls %.1f ps after a clk edge with xtrig_out %b", phase, xtrig_out);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    $display("power-up: %0d checks with rst_n low, %0d errors", checks, errors);
    fire_then_reset(50.0);
    fire_then_reset(200.0);
    fire_then_reset(370.0);
    fire_then_reset(600.0);
    if (errors != 0) begin
      $fatal(1, "tb_xtrig_reset: %0d errors in %0d checks", errors, checks);
    end
    $display("tb_xtrig_reset: %0d checks with rst_n low", checks);
    $display("PASS tb_xtrig_reset");
    $finish;
  end

endmodule
