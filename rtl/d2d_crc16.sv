// CRC-16 (16'h1021, start 16'hFFFF, most significant bit first, no reflection,
// no final XOR) over one 256-bit beat per cycle, bytes taken in order 0 to 31.
// Stage one registers the beat's own contribution in four slices, stage two adds
// them and folds them into the running value shifted by 256 bit times, so `crc`
// covers every beat taken up to two cycles before. A first beat restarts from the start value.
module d2d_crc16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  output logic [15:0]  crc
);

  localparam logic [15:0] POLY = 16'h1021;
  localparam logic [15:0] START = 16'hFFFF;

  // Bit j of DATA_MATRIX[i] set when data bit j feeds crc bit i, from a zero start
  function automatic logic [15:0][255:0] data_matrix();
    logic [15:0][255:0] state;
    logic [255:0] feedback;
    state = '0;
    for (int m = 0; m < 32; m++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = state[15];
        feedback[8 * m + k] = ~feedback[8 * m + k];
        for (int i = 15; i > 0; i--) begin
          state[i] = POLY[i] ? (state[i - 1] ^ feedback) : state[i - 1];
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  // Bit j of STATE_MATRIX[i] set when crc bit j feeds crc bit i after 256 bit times
  function automatic logic [15:0][15:0] state_matrix();
    logic [15:0][15:0] state;
    logic [15:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 16'(1) << i;
    end
    for (int n = 0; n < 256; n++) begin
      feedback = state[15];
      for (int i = 15; i > 0; i--) begin
        state[i] = POLY[i] ? (state[i - 1] ^ feedback) : state[i - 1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [15:0][255:0] DATA_MATRIX = data_matrix();
  localparam logic [15:0][15:0] STATE_MATRIX = state_matrix();

  // Start value carried through 256 bit times
  function automatic logic [15:0] start_shifted();
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(START & STATE_MATRIX[i]);
    end
    return value;
  endfunction

  localparam logic [15:0] START_SHIFTED = start_shifted();

  // Stage one: contribution of the beat, in four 64-bit slices
  // Each slice's XOR tree is registered on its own and the four are added in stage two, which
  // halves the depth of the trees that start at the widely loaded beat register.
  logic [3:0][15:0] slice;
  logic [3:0][15:0] slice_q;
  logic             valid_q;
  logic             first_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        slice[s][i] = ^(beat_data[64 * s +: 64] & DATA_MATRIX[i][64 * s +: 64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
      first_q <= beat_valid & beat_first;
    end
  end

  // Loaded in every cycle, so the valid bit stays off the long path
  always_ff @(posedge clk) begin
    slice_q <= slice;
  end

  // Stage two: fold into the running value
  logic [15:0] shifted;
  logic [15:0] contribution_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      shifted[i] = ^(crc & STATE_MATRIX[i]);
    end
    contribution_q = slice_q[0] ^ slice_q[1] ^ slice_q[2] ^ slice_q[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= START;
    end else if (first_q) begin
      crc <= START_SHIFTED ^ contribution_q;
    end else if (valid_q) begin
      crc <= shifted ^ contribution_q;
    end
  end

endmodule
