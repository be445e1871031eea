// Sideband message decoder of one direction
module d2d_sb_decode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sb_valid,
  input  logic [63:0]        sb_data,
  output d2d_pkg::lane_map_t msg_map,
  output logic               msg_is_retrain,
  output logic               marker_toggle,
  output logic               ev_message,
  output logic               ev_unknown
);

  logic is_map_update;
  logic is_retrain_exit;

  assign is_map_update = sb_valid && (sb_data[63:56] == d2d_pkg::SB_MAP_UPDATE);
  assign is_retrain_exit = sb_valid && (sb_data[63:56] == d2d_pkg::SB_RETRAIN_EXIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_map <= '0;
      msg_is_retrain <= 1'b0;
      marker_toggle <= 1'b0;
      ev_message <= 1'b0;
      ev_unknown <= 1'b0;
    end else begin
      if (is_map_update) begin
        msg_map.width <= sb_data[13:12];
        msg_map.repair <= sb_data[11:0];
      end
      if (is_map_update || is_retrain_exit) begin
        msg_is_retrain <= is_retrain_exit;
        marker_toggle <= !marker_toggle;
      end
      ev_message <= is_map_update || is_retrain_exit;
      ev_unknown <= sb_valid && !is_map_update && !is_retrain_exit;
    end
  end

endmodule
