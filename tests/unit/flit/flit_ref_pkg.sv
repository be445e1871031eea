// Byte-serial reference CRCs and flit builder for the flit path unit tests
package flit_ref_pkg;

  typedef logic [7:0] flit_bytes_t [256];

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    logic [15:0] next;
    next = crc ^ {value, 8'h00};
    for (int k = 0; k < 8; k++) begin
      if (next[15]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {value, 24'h000000};
    for (int k = 0; k < 8; k++) begin
      if (next[31]) begin
        next = {next[30:0], 1'b0} ^ 32'h04C11DB7;
      end else begin
        next = {next[30:0], 1'b0};
      end
    end
    return next;
  endfunction

  // CRC over bytes first to first + count - 1 of a flit
  function automatic logic [15:0] flit_crc16(const ref flit_bytes_t flit, input int first, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = first; n < first + count; n++) begin
      crc = crc16_byte(crc, flit[n]);
    end
    return crc;
  endfunction

  // Signature: ack/nak, flag and CRC bytes read as zero
  function automatic logic [31:0] flit_signature(const ref flit_bytes_t flit);
    logic [31:0] crc;
    logic [7:0] value;
    crc = 32'hFFFFFFFF;
    for (int n = 0; n < 256; n++) begin
      value = flit[n];
      if (n == 1 || n == 2 || n == 126 || n == 127 || n == 254 || n == 255) begin
        value = 8'h00;
      end
      crc = crc32_byte(crc, value);
    end
    return crc;
  endfunction

  function automatic void fill_crcs(ref flit_bytes_t flit);
    logic [15:0] crc;
    crc = flit_crc16(flit, 0, 126);
    flit[126] = crc[15:8];
    flit[127] = crc[7:0];
    crc = flit_crc16(flit, 128, 126);
    flit[254] = crc[15:8];
    flit[255] = crc[7:0];
  endfunction

  // A flit with random payload and both CRCs filled in
  function automatic void build_flit(ref flit_bytes_t flit, input logic [7:0] seq, input logic [7:0] ack_seq,
                                     input logic [7:0] flags);
    for (int n = 0; n < 256; n++) begin
      flit[n] = 8'($urandom);
    end
    flit[0] = seq;
    flit[1] = ack_seq;
    flit[2] = flags;
    fill_crcs(flit);
  endfunction

  function automatic logic [255:0] beat_data(const ref flit_bytes_t flit, input int index);
    logic [255:0] data;
    for (int m = 0; m < 32; m++) begin
      data[8 * m +: 8] = flit[32 * index + m];
    end
    return data;
  endfunction

endpackage
