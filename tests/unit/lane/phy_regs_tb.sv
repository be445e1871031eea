// PHY registers: every sideband and configuration bit of both directions one cycle later
`timescale 1ps/1ps
module phy_regs_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [321:0]       in_a;
  logic [321:0]       in_b;
  logic               sb_a_valid_q;
  logic [63:0]        sb_a_data_q;
  logic [179:0]       cfg_a_skew_q;
  d2d_pkg::lane_map_t cfg_a_map_q;
  logic               sb_b_valid_q;
  logic [63:0]        sb_b_data_q;
  logic [179:0]       cfg_b_skew_q;
  d2d_pkg::lane_map_t cfg_b_map_q;
  logic [321:0]       want_a;
  logic [321:0]       want_b;
  int                 errors = 0;

  // Inputs packed as {valid, data, skew, width, repair}
  d2d_phy_regs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_a_valid  (in_a[321]),
    .sb_a_data   (in_a[320:257]),
    .cfg_a_skew  (in_a[256:77]),
    .cfg_a_width (in_a[76:75]),
    .cfg_a_repair(in_a[74:63]),
    .sb_b_valid  (in_b[321]),
    .sb_b_data   (in_b[320:257]),
    .cfg_b_skew  (in_b[256:77]),
    .cfg_b_width (in_b[76:75]),
    .cfg_b_repair(in_b[74:63]),
    .sb_a_valid_q(sb_a_valid_q),
    .sb_a_data_q (sb_a_data_q),
    .cfg_a_skew_q(cfg_a_skew_q),
    .cfg_a_map_q (cfg_a_map_q),
    .sb_b_valid_q(sb_b_valid_q),
    .sb_b_data_q (sb_b_data_q),
    .cfg_b_skew_q(cfg_b_skew_q),
    .cfg_b_map_q (cfg_b_map_q)
  );

  always #370 clk = !clk;

  initial begin
    #1000000;
    $fatal(1, "watchdog: phy_regs_tb did not finish");
  end

  function automatic logic [321:0] random_inputs();
    logic [321:0] value;
    for (int w = 0; w < 11; w++) begin
      value[32*w +: 32] = $urandom;
    end
    value[62:0] = '0;
    return value;
  endfunction

  initial begin
    in_a = random_inputs();
    in_b = random_inputs();
    in_a[321] = 1'b1;
    in_b[321] = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (sb_a_valid_q !== 1'b0 || sb_b_valid_q !== 1'b0) begin
      errors++;
      $error("sideband valid not reset");
    end
    rst_n = 1'b1;
    for (int n = 0; n < 200; n++) begin
      in_a = random_inputs();
      in_b = random_inputs();
      want_a = in_a;
      want_b = in_b;
      @(posedge clk);
      #1;
      if ({sb_a_valid_q, sb_a_data_q, cfg_a_skew_q, cfg_a_map_q} !== want_a[321:63]
          || {sb_b_valid_q, sb_b_data_q, cfg_b_skew_q, cfg_b_map_q} !== want_b[321:63]) begin
        errors++;
        if (errors < 5) $error("cycle %0d: outputs differ from the inputs of the cycle before", n);
      end
    end
    if (errors != 0) begin
      $fatal(1, "phy_regs_tb: %0d errors", errors);
    end
    $display("phy_regs_tb: PASS");
    $finish;
  end

endmodule
