// CRC-32 (32'h04C11DB7, start 32'hFFFFFFFF, most significant bit first, no
// reflection, no final XOR) over one 256-bit beat per cycle, bytes taken in order
// 0 to 31, with bytes 1 and 2 (zero_header) or bytes 30 and 31 (zero_crc) taken
// as zero. Stage one registers the beat's own contribution in four slices, stage
// two adds them and folds them into the running value shifted by 256 bit times,
// so `crc` covers every beat taken up to two cycles before. A first beat
// restarts from the start value.
module d2d_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  input  logic         zero_header,
  input  logic         zero_crc,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam logic [31:0] START = 32'hFFFFFFFF;

  // Bit j of DATA_MATRIX[i] set when data bit j feeds crc bit i, from a zero start
  function automatic logic [31:0][255:0] data_matrix();
    logic [31:0][255:0] state;
    logic [255:0] feedback;
    state = '0;
    for (int m = 0; m < 32; m++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = state[31];
        feedback[8 * m + k] = ~feedback[8 * m + k];
        for (int i = 31; i > 0; i--) begin
          state[i] = POLY[i] ? (state[i - 1] ^ feedback) : state[i - 1];
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  // Bit j of STATE_MATRIX[i] set when crc bit j feeds crc bit i after 256 bit times
  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0][31:0] state;
    logic [31:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 32'(1) << i;
    end
    for (int n = 0; n < 256; n++) begin
      feedback = state[31];
      for (int i = 31; i > 0; i--) begin
        state[i] = POLY[i] ? (state[i - 1] ^ feedback) : state[i - 1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][255:0] DATA_MATRIX = data_matrix();
  localparam logic [31:0][31:0] STATE_MATRIX = state_matrix();

  // Start value carried through 256 bit times
  function automatic logic [31:0] start_shifted();
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = ^(START & STATE_MATRIX[i]);
    end
    return value;
  endfunction

  localparam logic [31:0] START_SHIFTED = start_shifted();

  // Stage one: contribution of the beat, in four 64-bit slices
  // Each slice's XOR tree is registered on its own and the four are added in stage two, which
  // halves the depth of the trees that start at the widely loaded beat register. The contribution
  // is linear, so zeroed bytes are removed by adding their own contribution back; the select then
  // acts after the trees instead of ahead of them.
  localparam logic [255:0] HEADER_BYTES = 256'hFFFF << 8;
  localparam logic [255:0] CRC_BYTES = 256'hFFFF << 240;

  logic [3:0][31:0] slice_full;
  logic [31:0]      contribution_header;
  logic [31:0]      contribution_crc;
  logic [3:0][31:0] slice_q;
  logic             valid_q;
  logic             first_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 32; i++) begin
        slice_full[s][i] = ^(beat_data[64 * s +: 64] & DATA_MATRIX[i][64 * s +: 64]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      contribution_header[i] = ^(beat_data & HEADER_BYTES & DATA_MATRIX[i]);
      contribution_crc[i] = ^(beat_data & CRC_BYTES & DATA_MATRIX[i]);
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

  always_ff @(posedge clk) begin
    slice_q[0] <= slice_full[0] ^ (contribution_header & {32{zero_header}});
    slice_q[1] <= slice_full[1];
    slice_q[2] <= slice_full[2];
    slice_q[3] <= slice_full[3] ^ (contribution_crc & {32{zero_crc}});
  end

  // Stage two: fold into the running value
  logic [31:0] shifted;
  logic [31:0] contribution;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shifted[i] = ^(crc & STATE_MATRIX[i]);
    end
    contribution = slice_q[0] ^ slice_q[1] ^ slice_q[2] ^ slice_q[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= START;
    end else if (first_q) begin
      crc <= START_SHIFTED ^ contribution;
    end else if (valid_q) begin
      crc <= shifted ^ contribution;
    end
  end

endmodule
