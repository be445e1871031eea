// Assembles flits from the descrambled beat stream and checks both CRC-16s.
// Each half is run through its own d2d_crc16 including the two received CRC
// bytes, and the half is good when the result is zero, which holds exactly when
// the CRC over bytes 0 to 125 (or 128 to 253) equals the received value. The
// status of a flit whose beat 7 arrived in cycle T pulses in cycle T+3.
module d2d_flit_asm (
  input  logic                    clk,
  input  logic                    rst_n,
  input  d2d_pkg::beat_t          beat_in,
  input  logic [47:0]             timestamp,
  input  d2d_pkg::lane_map_t      active_map,
  output d2d_pkg::flit_status_t   status
);

  // Flit in progress
  logic start;
  logic complete;
  logic in_flit;

  assign start = beat_in.valid & beat_in.first;
  assign complete = beat_in.valid & beat_in.last & ~beat_in.first & in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
    end else if (start) begin
      in_flit <= 1'b1;
    end else if (beat_in.abort | complete) begin
      in_flit <= 1'b0;
    end
  end

  // Header fields of the flit in progress
  logic [7:0] seq;
  logic [7:0] ack_seq;
  logic [7:0] flags;
  logic       sync;
  logic       ovr;

  always_ff @(posedge clk) begin
    if (start) begin
      seq <= beat_in.data[7:0];
      ack_seq <= beat_in.data[15:8];
      flags <= beat_in.data[23:16];
      sync <= beat_in.sync;
      ovr <= beat_in.ovr;
    end
  end

  // CRC of each half, received CRC bytes included
  logic [15:0] crc_first;
  logic [15:0] crc_second;

  d2d_crc16 u_crc_first (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_in.valid & ~beat_in.index[2]),
    .beat_first (beat_in.first),
    .beat_data  (beat_in.data),
    .crc        (crc_first)
  );

  d2d_crc16 u_crc_second (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_in.valid & beat_in.index[2]),
    .beat_first (beat_in.index == 3'd4),
    .beat_data  (beat_in.data),
    .crc        (crc_second)
  );

  // Completion pipeline, matching the two CRC stages
  logic complete_q;
  logic complete_qq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
      complete_qq <= 1'b0;
    end else begin
      complete_q <= complete;
      complete_qq <= complete_q;
    end
  end

  // Status
  // The fields load at completion and hold until the next one, at least 8 cycles
  // later, so they are steady while valid pulses two cycles after them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status.valid <= 1'b0;
    end else begin
      status.valid <= complete_qq;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      status.sync <= sync;
      status.ovr <= ovr;
      status.seq <= seq;
      status.ack_seq <= ack_seq;
      status.flags <= flags;
      status.timestamp <= timestamp;
      status.map <= active_map;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_qq) begin
      status.crc0_bad <= |crc_first;
      status.crc1_bad <= |crc_second;
    end
  end

endmodule
