// FIFO storage wrapper and the project's model of the two-clock register file: overwrite on
// write, masked write, data held while reads are off, every address written twice
`timescale 1ps/1ps
module fifo_ram_tb;

  logic         wclk = 1'b0;
  logic         rclk = 1'b0;
  logic         wen = 1'b0;
  logic [5:0]   waddr = '0;
  logic [319:0] wdata = '0;
  logic         ren = 1'b0;
  logic [5:0]   raddr = '0;
  logic [319:0] rdata;
  logic [63:0]  mask_word;
  logic [63:0]  masked_rdata;
  int           errors = 0;

  d2d_fifo_ram dut (
    .wclk (wclk),
    .wen  (wen),
    .waddr(waddr),
    .wdata(wdata),
    .rclk (rclk),
    .ren  (ren),
    .raddr(raddr),
    .rdata(rdata)
  );

  // A lone macro for the masked write, which the wrapper ties off
  fakeregfile_64x64 u_macro (
    .rclk     (rclk),
    .wclk     (wclk),
    .wen_in   (wen),
    .ren_in   (ren),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata[63:0]),
    .wmask_in (mask_word),
    .rdata_out(masked_rdata)
  );

  always #500 wclk = !wclk;
  always #370 rclk = !rclk;

  initial begin
    #10000000;
    $fatal(1, "watchdog: fifo_ram_tb did not finish");
  end

  function automatic logic [319:0] pattern(input int address, input int pass);
    logic [319:0] value;
    for (int s = 0; s < 10; s++) begin
      value[32*s +: 32] = (address * 32'h01000193) ^ (pass * 32'h9E3779B9) ^ (s * 32'h85EBCA6B);
    end
    return value;
  endfunction

  task automatic write(input int address, input logic [319:0] value, input logic [63:0] mask);
    @(negedge wclk);
    wen = 1'b1;
    waddr = 6'(address);
    wdata = value;
    mask_word = mask;
    @(posedge wclk);
    #1;
    wen = 1'b0;
  endtask

  task automatic read(input int address, output logic [319:0] value, output logic [63:0] masked);
    @(negedge rclk);
    ren = 1'b1;
    raddr = 6'(address);
    @(posedge rclk);
    #1;
    ren = 1'b0;
    value = rdata;
    masked = masked_rdata;
  endtask

  logic [319:0] value;
  logic [63:0]  masked;
  logic [319:0] held;
  logic [319:0] value_expected;

  initial begin
    // Two passes over every address; the second must replace the first, not add to it
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 64; a++) begin
        write(a, pattern(a, pass), {64{1'b1}});
      end
    end
    for (int a = 0; a < 64; a++) begin
      read(a, value, masked);
      value_expected = pattern(a, 1);
      if (value !== value_expected || masked !== value_expected[63:0]) begin
        errors++;
        $error("address %0d: read %h", a, value);
      end
    end

    // Read data holds while reads are off
    held = rdata;
    raddr = 6'd5;
    repeat (4) @(posedge rclk);
    if (rdata !== held) begin
      errors++;
      $error("read data changed without a read");
    end

    // Masked write keeps the bits whose mask is 0
    value_expected = pattern(9, 1);
    write(9, ~value_expected, 64'h0000_FFFF_0000_FFFF);
    read(9, value, masked);
    if (masked !== ((~value_expected[63:0] & 64'h0000_FFFF_0000_FFFF) | (value_expected[63:0] & 64'hFFFF_0000_FFFF_0000))) begin
      errors++;
      $error("masked write: read %h", masked);
    end

    if (errors != 0) begin
      $fatal(1, "fifo_ram_tb: %0d errors", errors);
    end
    $display("fifo_ram_tb: PASS");
    $finish;
  end

endmodule
