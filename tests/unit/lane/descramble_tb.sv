// Descrambler against a serial LFSR, one UI at a time
`timescale 1ps/1ps
module descramble_tb;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  d2d_pkg::beat_t beat_in;
  logic           lfsr_reset;
  d2d_pkg::beat_t beat_out;

  d2d_descramble dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .beat_in   (beat_in),
    .lfsr_reset(lfsr_reset),
    .beat_out  (beat_out)
  );

  always #370 clk = !clk;

  initial begin
    #5000000;
    $fatal(1, "watchdog: descramble_tb did not finish");
  end

  // Reference: one register per lane, stepped one UI at a time
  logic [22:0] model_state [32];
  int          errors = 0;
  int          checked = 0;

  function automatic logic [22:0] seed_of(input int lane);
    logic [22:0] value;
    value = 23'h1DBFBC;
    value[22:18] = value[22:18] ^ lane[4:0];
    return value;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 32; i++) begin
      model_state[i] = seed_of(i);
    end
  endtask

  function automatic logic [255:0] model_beat(input logic [255:0] data);
    logic [255:0] result;
    logic         out_bit;
    logic         feedback;
    result = data;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 8; k++) begin
        out_bit = model_state[i][22];
        feedback = model_state[i][22] ^ model_state[i][20] ^ model_state[i][15]
                   ^ model_state[i][7] ^ model_state[i][4] ^ model_state[i][1];
        model_state[i] = {model_state[i][21:0], feedback};
        result[8*i + k] = data[8*i + k] ^ out_bit;
      end
    end
    return result;
  endfunction

  // Drive one beat, then check the registered output after the edge
  task automatic send(input logic valid, input logic reset_lfsr, input logic [255:0] data);
    logic [255:0] want;
    beat_in.valid = valid;
    beat_in.first = reset_lfsr;
    beat_in.last = 1'b0;
    beat_in.index = 3'd0;
    beat_in.sync = 1'b1;
    beat_in.ovr = 1'b0;
    beat_in.abort = 1'b0;
    beat_in.data = data;
    lfsr_reset = reset_lfsr;
    if (reset_lfsr) begin
      model_reset();
    end
    want = valid ? model_beat(data) : data;
    @(posedge clk);
    #1;
    checked++;
    if (beat_out.valid !== valid || (valid && beat_out.data !== want)) begin
      errors++;
      if (errors < 5) begin
        $error("beat %0d: valid %b data %h, expected valid %b data %h", checked, beat_out.valid, beat_out.data, valid, want);
      end
    end
  endtask

  logic [255:0] random_data;

  initial begin
    beat_in = '0;
    lfsr_reset = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    model_reset();

    // Random beats and gaps, with descrambler resets, also on two beats in a row
    for (int cycle = 0; cycle < 600; cycle++) begin
      for (int w = 0; w < 8; w++) begin
        random_data[32*w +: 32] = $urandom;
      end
      send(($urandom % 4) != 0, (cycle == 100) || (cycle == 350) || (cycle == 351), random_data);
    end

    // Core reset in the middle of traffic returns every LFSR to its seed
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    model_reset();
    for (int cycle = 0; cycle < 50; cycle++) begin
      for (int w = 0; w < 8; w++) begin
        random_data[32*w +: 32] = $urandom;
      end
      send(1'b1, 1'b0, random_data);
    end

    if (errors != 0 || checked != 650) begin
      $fatal(1, "descramble_tb: %0d errors in %0d beats", errors, checked);
    end
    $display("descramble_tb: PASS, %0d beats checked", checked);
    $finish;
  end

endmodule
