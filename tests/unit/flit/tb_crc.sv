// Unit test of d2d_crc16 and d2d_crc32 against byte-serial references
module tb_crc;

  import flit_ref_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic         zero_header;
  logic         zero_crc;
  logic [15:0]  crc16;
  logic [31:0]  crc32;

  d2d_crc16 u_crc16 (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .crc        (crc16)
  );

  d2d_crc32 u_crc32 (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_data   (beat_data),
    .zero_header (zero_header),
    .zero_crc    (zero_crc),
    .crc         (crc32)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int beats = 0;
  bit bad_output = 0;

  // Reference values after the beats up to the last cycle and the one before
  logic [15:0] ref16 [2];
  logic [31:0] ref32 [2];
  bit          checking;

  always @(negedge clk) begin
    logic [15:0] next16;
    logic [31:0] next32;
    logic [7:0]  value;
    logic [15:0] seen16;

    if (!rst_n) begin
      ref16 = '{16'hFFFF, 16'hFFFF};
      ref32 = '{32'hFFFFFFFF, 32'hFFFFFFFF};
      checking = 0;
    end else begin
      // Outputs cover the beats up to two cycles back
      if (checking) begin
        seen16 = crc16;
        if (bad_output && checks == 100) begin
          seen16 = seen16 ^ 16'h0001;
        end
        checks++;
        if (seen16 !== ref16[1]) begin
          $error("crc16 %h, expected %h", seen16, ref16[1]);
          errors++;
        end
        if (crc32 !== ref32[1]) begin
          $error("crc32 %h, expected %h", crc32, ref32[1]);
          errors++;
        end
      end

      next16 = ref16[0];
      next32 = ref32[0];
      if (beat_valid) begin
        beats++;
        if (beat_first) begin
          next16 = 16'hFFFF;
          next32 = 32'hFFFFFFFF;
        end
        for (int m = 0; m < 32; m++) begin
          value = beat_data[8 * m +: 8];
          next16 = crc16_byte(next16, value);
          if ((zero_header && (m == 1 || m == 2)) || (zero_crc && m >= 30)) begin
            value = 8'h00;
          end
          next32 = crc32_byte(next32, value);
        end
      end
      ref16[1] = ref16[0];
      ref16[0] = next16;
      ref32[1] = ref32[0];
      ref32[0] = next32;
      checking = 1;
    end
  end

  // Check values of the references: "123456789" in the usual catalogue of CRCs
  task automatic check_references();
    string text;
    logic [15:0] c16;
    logic [31:0] c32;
    text = "123456789";
    c16 = 16'hFFFF;
    c32 = 32'hFFFFFFFF;
    for (int n = 0; n < text.len(); n++) begin
      c16 = crc16_byte(c16, text[n]);
      c32 = crc32_byte(c32, text[n]);
    end
    if (c16 !== 16'h29B1) begin
      $error("reference CRC-16 check value %h", c16);
      errors++;
    end
    if (c32 !== 32'h0376E6E7) begin
      $error("reference CRC-32 check value %h", c32);
      errors++;
    end
  endtask

  // Stimulus: messages of 1 to 9 beats with gaps, restarts and random zeroed bytes
  initial begin
    int seed;
    int length;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    bad_output = $test$plusargs("bad_output");
    check_references();

    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_data = '0;
    zero_header = 1'b0;
    zero_crc = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int message = 0; message < 400; message++) begin
      length = 1 + $urandom_range(8);
      for (int index = 0; index < length; index++) begin
        // Gaps of up to three cycles, none in a third of the messages
        if (message % 3 != 0) begin
          repeat ($urandom_range(3)) begin
            @(posedge clk);
            beat_valid <= 1'b0;
            beat_first <= 1'($urandom);
            beat_data <= {8{$urandom}};
          end
        end
        @(posedge clk);
        beat_valid <= 1'b1;
        beat_first <= index == 0;
        beat_data <= {8{$urandom}};
        zero_header <= (message % 2 == 0) ? 1'b0 : 1'($urandom);
        zero_crc <= (message % 2 == 0) ? 1'b0 : 1'($urandom);
      end
    end
    @(posedge clk);
    beat_valid <= 1'b0;
    repeat (4) @(posedge clk);

    if (checks < 1000 || beats < 1000) begin
      $error("too few checks (%0d) or beats (%0d)", checks, beats);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_crc: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("tb_crc: PASS, %0d checks over %0d beats", checks, beats);
    $finish;
  end

endmodule
