// Clock multiplexer with a static select (test mode)
module d2d_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Kit cells by hand: an AND-OR with no consensus term, so that case analysis on sel blocks the
  // unselected clock in timing. Synthesis built a glitch-free OA222 whose third term kept clk1
  // reaching the word-clock registers in functional mode.
  logic sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
