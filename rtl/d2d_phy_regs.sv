// Registers beside the PHY pins for the sideband and static configuration outputs of both directions
module d2d_phy_regs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sb_a_valid,
  input  logic [63:0]         sb_a_data,
  input  logic [179:0]        cfg_a_skew,
  input  logic [1:0]          cfg_a_width,
  input  logic [11:0]         cfg_a_repair,
  input  logic                sb_b_valid,
  input  logic [63:0]         sb_b_data,
  input  logic [179:0]        cfg_b_skew,
  input  logic [1:0]          cfg_b_width,
  input  logic [11:0]         cfg_b_repair,
  output logic                sb_a_valid_q,
  output logic [63:0]         sb_a_data_q,
  output logic [179:0]        cfg_a_skew_q,
  output d2d_pkg::lane_map_t  cfg_a_map_q,
  output logic                sb_b_valid_q,
  output logic [63:0]         sb_b_data_q,
  output logic [179:0]        cfg_b_skew_q,
  output d2d_pkg::lane_map_t  cfg_b_map_q
);

  // Sideband valid, reset so that no message is decoded from the power-up state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_a_valid_q <= 1'b0;
      sb_b_valid_q <= 1'b0;
    end else begin
      sb_a_valid_q <= sb_a_valid;
      sb_b_valid_q <= sb_b_valid;
    end
  end

  // Sideband data and static configuration
  always_ff @(posedge clk) begin
    sb_a_data_q <= sb_a_data;
    cfg_a_skew_q <= cfg_a_skew;
    cfg_a_map_q.width <= cfg_a_width;
    cfg_a_map_q.repair <= cfg_a_repair;
    sb_b_data_q <= sb_b_data;
    cfg_b_skew_q <= cfg_b_skew;
    cfg_b_map_q.width <= cfg_b_width;
    cfg_b_map_q.repair <= cfg_b_repair;
  end

endmodule
