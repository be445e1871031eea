// Port stub of the PHY tap macro for synthesis; written by views/gen_phy_views.py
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
endmodule
