// Any 256x32 macro for the proofs: an access may leave any value on the read port, and nothing
// else changes it. The undriven word becomes a free input in the proof script.
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  wire [31:0] any_value;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_value;
    end
  end

endmodule
