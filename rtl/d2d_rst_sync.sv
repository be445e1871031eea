// Reset synchronizer: asynchronous assertion, release on the second rising edge
module d2d_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan flops see the reset port directly in test mode. The bypass is built from kit cells, an
  // AND-OR with no consensus term, so that case analysis on test_mode cuts the raw reset off in
  // functional timing; synthesis had made an OA222 that let it reach the domain's logic.
  logic test_mode_n;

  INVx2_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage2_q),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
