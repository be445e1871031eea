// Descrambler of one direction: one 23-bit LFSR per beat lane, advanced 8 steps per valid beat.
// A beat that comes with lfsr_reset is descrambled with the seeds, and the LFSRs continue from there.
// The data of beats without valid is passed through a keystream as well and means nothing.
module d2d_descramble (
  input  logic           clk,
  input  logic           rst_n,
  input  d2d_pkg::beat_t beat_in,
  input  logic           lfsr_reset,
  output d2d_pkg::beat_t beat_out
);

  localparam int LANES = 32;
  localparam logic [22:0] SEED_BASE = 23'h1DBFBC;

  function automatic logic [22:0] lane_seed(input logic [4:0] lane);
    lane_seed = SEED_BASE ^ {lane, 18'd0};
  endfunction

  // Eight steps of x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1
  function automatic logic [22:0] advance8(input logic [22:0] state);
    logic [22:0] s;
    logic        feedback;
    s = state;
    for (int step = 0; step < 8; step++) begin
      feedback = s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1];
      s = {s[21:0], feedback};
    end
    advance8 = s;
  endfunction

  logic [LANES-1:0][22:0] state;
  logic [255:0]           keystream;

  // Within 8 steps the output bit s[22] walks down s[22:15], so UI k uses bit 22 - k
  logic [22:0] seed;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      seed = lane_seed(5'(i));
      for (int k = 0; k < 8; k++) begin
        keystream[8*i + k] = lfsr_reset ? seed[22 - k] : state[i][22 - k];
      end
    end
  end

  // The state after a reseeding beat is a constant, chosen last so that lfsr_reset drives only
  // the final multiplexer of each state bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        state[i] <= lane_seed(5'(i));
      end
    end else if (beat_in.valid) begin
      for (int i = 0; i < LANES; i++) begin
        state[i] <= lfsr_reset ? advance8(lane_seed(5'(i))) : advance8(state[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_out.valid <= 1'b0;
      beat_out.first <= 1'b0;
      beat_out.last <= 1'b0;
      beat_out.index <= '0;
      beat_out.sync <= 1'b0;
      beat_out.ovr <= 1'b0;
      beat_out.abort <= 1'b0;
    end else begin
      beat_out.valid <= beat_in.valid;
      beat_out.first <= beat_in.first;
      beat_out.last <= beat_in.last;
      beat_out.index <= beat_in.index;
      beat_out.sync <= beat_in.sync;
      beat_out.ovr <= beat_in.ovr;
      beat_out.abort <= beat_in.abort;
    end
  end

  always_ff @(posedge clk) begin
    beat_out.data <= beat_in.data ^ keystream;
  end

endmodule
