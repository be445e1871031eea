// PHY tap macro in scan shift: word clocks keep running at 1 GHz, lanes carry noise,
// lock follows the +lock plusarg
module d2d_rxphy (
  output logic [287:0] lane_a,
  output logic [287:0] lane_b,
  output logic wclk_a,
  output logic wclk_b,
  output logic lock_a,
  output logic lock_b,
  output logic sb_a_valid,
  output logic [63:0] sb_a_data,
  output logic sb_b_valid,
  output logic [63:0] sb_b_data,
  output logic [179:0] cfg_a_skew,
  output logic [1:0] cfg_a_width,
  output logic [11:0] cfg_a_repair,
  output logic [179:0] cfg_b_skew,
  output logic [1:0] cfg_b_width,
  output logic [11:0] cfg_b_repair,
  input logic clk
);

  timeunit 1ps;
  timeprecision 1ps;

  int unsigned noise = 32'h2545_F491;
  int lock_level = 1;

  function automatic logic [287:0] noise_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      noise = noise * 32'd1664525 + 32'd1013904223;
      word[32 * i +: 32] = noise;
    end
    return word;
  endfunction

  initial begin
    void'($value$plusargs("lock=%d", lock_level));
    lock_a = lock_level != 0;
    lock_b = lock_level != 0;
    lane_a = '0;
    lane_b = '0;
    sb_a_valid = 1'b0;
    sb_a_data = '0;
    sb_b_valid = 1'b0;
    sb_b_data = '0;
    cfg_a_skew = '0;
    cfg_a_width = '0;
    cfg_a_repair = '0;
    cfg_b_skew = '0;
    cfg_b_width = '0;
    cfg_b_repair = '0;
  end

  initial begin
    wclk_a = 1'b0;
    #(130);
    forever begin
      wclk_a = 1'b1;
      #(500);
      wclk_a = 1'b0;
      #(500);
    end
  end

  initial begin
    wclk_b = 1'b0;
    #(610);
    forever begin
      wclk_b = 1'b1;
      #(500);
      wclk_b = 1'b0;
      #(500);
    end
  end

  always @(posedge wclk_a) begin
    lane_a <= noise_word();
  end

  always @(posedge wclk_b) begin
    lane_b <= noise_word();
  end

  always @(posedge clk) begin
    sb_a_valid <= noise[3];
    sb_a_data <= {noise, noise};
    sb_b_valid <= noise[7];
    sb_b_data <= {noise, ~noise};
  end

endmodule
