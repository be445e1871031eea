// Replay matching of one direction. Every flit's CRC-32 signature is computed
// from the beats, and its history entry is read at beat 4 and the entry's valid
// bit at beat 7, so both are ready when the flit status arrives 3 cycles after
// beat 7. The status then classifies the flit against the replay window armed by
// the other direction's NAKs, and a good original writes its signature and sets
// its valid bit in the cycles after. A lost original, a synchronized flit that
// fails a CRC or one that the framing drops, clears the valid bit of the
// expected entry and moves the expected number on; while the window is not
// armed it also moves the newest number, which bounds the window.
module d2d_replay_match (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  d2d_pkg::beat_t              beat_in,
  input  d2d_pkg::flit_status_t       status,
  input  logic                        nak_in_valid,
  input  logic [7:0]                  nak_in_seq,
  output logic                        nak_out_valid,
  output logic [7:0]                  nak_out_seq,
  output d2d_pkg::replay_status_t     replay,
  output logic                        ev_match,
  output logic                        ev_mismatch,
  output logic                        ev_not_seen
);

  import d2d_pkg::*;

  // Signature, with the ack/nak fields and both CRC fields taken as zero
  logic [31:0] signature_running;

  d2d_crc32 u_signature (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_in.valid),
    .beat_first  (beat_in.first),
    .beat_data   (beat_in.data),
    .zero_header (beat_in.index == 3'd0),
    .zero_crc    (beat_in.index[1:0] == 2'd3),
    .crc         (signature_running)
  );

  // Flit in progress, followed as in d2d_flit_asm
  logic in_flit;
  logic complete;

  assign complete = beat_in.valid & beat_in.last & ~beat_in.first & in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
    end else if (beat_in.valid & beat_in.first) begin
      in_flit <= 1'b1;
    end else if (beat_in.abort | complete) begin
      in_flit <= 1'b0;
    end
  end

  // Signature of the last completed flit
  // Only a completed flit loads it, so a stray beat after beat 7 cannot change the
  // value that is compared and written 3 and 4 cycles later.
  logic        last_q;
  logic        last_qq;
  logic [31:0] signature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 1'b0;
      last_qq <= 1'b0;
    end else begin
      last_q <= complete;
      last_qq <= last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_qq) begin
      signature <= signature_running;
    end
  end

  // Sequence number of the flit in progress
  logic [7:0] seq;

  always_ff @(posedge clk) begin
    if (beat_in.valid & beat_in.first) begin
      seq <= beat_in.data[7:0];
    end
  end

  // History clear
  // The clear lasts 7 cycles past the word reset, since a flit whose last word was read just
  // before the core saw the reset reaches its status up to 9 cycles after that read.
  logic [2:0] clear_tail;
  logic       history_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      clear_tail <= 3'd7;
    end else if (clear_tail != 3'd0) begin
      clear_tail <= clear_tail - 3'd1;
    end
  end

  assign history_clear = clear || (clear_tail != 3'd0);

  // Window and history state
  logic         armed;
  logic         recorded;
  logic [7:0]   window_lo;
  logic [7:0]   newest;
  logic [7:0]   newest_next;
  logic [7:0]   expected;
  logic [255:0] entry_valid;

  // Classification, in the cycle of the flit status
  logic good;
  logic after_lo;
  logic before_newest;
  logic window_ordered;
  logic window_single;
  logic at_lo;
  logic in_range;
  logic in_window;
  logic is_replay;
  logic is_original;
  logic is_lost_crc;

  assign good = status.sync & ~status.crc0_bad & ~status.crc1_bad;
  assign after_lo = status.seq >= window_lo;
  assign before_newest = status.seq <= newest;
  assign window_ordered = window_lo <= newest;
  assign window_single = window_lo == newest_next;
  assign at_lo = status.seq == window_lo;

  // A NAK of the newest original gives lo = newest + 1, for which the modular
  // rule would take all 256 numbers and never let a flit leave the window. The
  // window is then lo alone, the flit the NAK asks for.
  always_comb begin
    if (window_single) begin
      in_range = at_lo;
    end else if (window_ordered) begin
      in_range = after_lo & before_newest;
    end else begin
      in_range = after_lo | before_newest;
    end
  end

  assign in_window = armed & recorded & in_range;
  assign is_replay = status.valid & good & in_window;
  assign is_original = status.valid & good & ~in_window;
  assign is_lost_crc = status.valid & status.sync & ~good;

  // Flits dropped by framing
  // The lane map sends each flit that it drops while synchronized as one beat with valid, abort and
  // sync and without first or last. It is taken 5 cycles later: the status of the flit before it
  // comes at most 2 cycles after it, and that status moves newest and expected 2 cycles later still,
  // while the status of the flit after it comes at least 11 cycles after it. So a drop never meets
  // a flit status or its update, and two drops may come in consecutive cycles.
  logic       drop_now;
  logic [4:0] drop_delay;
  logic       drop_due;
  logic       is_lost;

  assign drop_now = beat_in.valid & beat_in.abort & beat_in.sync & ~beat_in.first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_delay <= '0;
    end else begin
      drop_delay <= {drop_delay[3:0], drop_now};
    end
  end

  assign drop_due = drop_delay[4];

  // Nothing is cleared before the first good original after a reset, when expected means nothing
  assign is_lost = (is_lost_crc | drop_due) & recorded;

  // History read at beat 4
  // Beat 4 comes at least 5 cycles after the previous flit's beat 7, so the read
  // follows that flit's write, and it comes before this flit's own status, so
  // reads and writes never share a cycle. An abort beat that reads, with any index, may meet the
  // status of the flit before; the status then takes the port, and the read, for a dropped flit,
  // is never compared.
  logic        read_now;
  logic        read_q;
  logic        read_qq;
  logic        entry_valid_read;
  logic [31:0] history_read;
  logic [31:0] history_data;

  assign read_now = beat_in.valid & in_flit & (beat_in.index == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_qq <= 1'b0;
    end else begin
      read_q <= read_now;
      read_qq <= read_q;
    end
  end

  // Valid bit read at beat 7
  // Beat 7 comes at least 8 cycles after the abort beat of a flit dropped before this one, whose
  // valid bit is cleared 6 cycles after its abort beat, so the read sees that clear, and at least
  // 4 cycles after the valid bit write of the flit before.
  // The valid bit is read in two steps, a group of 16 and then one bit of it.
  logic [15:0] valid_group;

  always_ff @(posedge clk) begin
    if (complete) begin
      valid_group <= entry_valid[{seq[7:4], 4'd0} +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (last_q) begin
      entry_valid_read <= valid_group[seq[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (read_qq) begin
      history_data <= history_read;
    end
  end

  // History macro port
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= read_now | is_original;
      ram_we <= is_original;
    end
  end

  // A flit status never meets a read, so the address follows the status alone
  always_ff @(posedge clk) begin
    if (status.valid) begin
      ram_addr <= status.seq;
    end else if (read_now) begin
      ram_addr <= seq;
    end
  end

  d2d_hist_ram u_hist (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (signature),
    .rdata (history_read)
  );

  // Replay status and counter events
  logic signature_equal;

  assign signature_equal = signature == history_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay.valid <= 1'b0;
      replay.status <= REPLAY_NONE;
      ev_match <= 1'b0;
      ev_mismatch <= 1'b0;
      ev_not_seen <= 1'b0;
    end else begin
      replay.valid <= status.valid;
      if (!is_replay) begin
        replay.status <= REPLAY_NONE;
      end else if (!entry_valid_read) begin
        replay.status <= REPLAY_NOT_SEEN;
      end else if (signature_equal) begin
        replay.status <= REPLAY_MATCH;
      end else begin
        replay.status <= REPLAY_MISMATCH;
      end
      ev_match <= is_replay & entry_valid_read & signature_equal;
      ev_mismatch <= is_replay & entry_valid_read & ~signature_equal;
      ev_not_seen <= is_replay & ~entry_valid_read;
    end
  end

  // NAK events for the other direction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_out_valid <= 1'b0;
    end else begin
      nak_out_valid <= status.valid & good & status.flags[0] & status.flags[1];
    end
  end

  always_ff @(posedge clk) begin
    if (status.valid) begin
      nak_out_seq <= status.ack_seq;
    end
  end

  // Replay window
  // A NAK in the cycle of a flit status applies after that flit, so it arms the
  // window even when the flit itself disarms it.
  always_ff @(posedge clk) begin
    if (!rst_n || history_clear) begin
      armed <= 1'b0;
    end else if (nak_in_valid) begin
      armed <= 1'b1;
    end else if (is_original) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nak_in_valid) begin
      window_lo <= nak_in_seq + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || history_clear) begin
      recorded <= 1'b0;
    end else if (is_original) begin
      recorded <= 1'b1;
    end
  end

  // Valid bits
  // The update is registered, and a clear in either cycle wins over it, so no
  // entry of a flit decided before a clear survives the clear.
  logic       valid_write;
  logic [7:0] valid_addr;
  logic       valid_value;

  always_ff @(posedge clk) begin
    if (!rst_n || history_clear) begin
      valid_write <= 1'b0;
    end else begin
      valid_write <= is_original | is_lost;
    end
  end

  // A good flit that is a replay writes nothing, so its address does not matter. A drop comes in
  // no cycle of a flit status, so the status fields it meets mean nothing.
  always_ff @(posedge clk) begin
    if (good & ~drop_due) begin
      valid_addr <= status.seq;
    end else begin
      valid_addr <= expected;
    end
  end

  always_ff @(posedge clk) begin
    valid_value <= is_original;
  end

  // Newest and expected numbers after an original
  // They follow the valid bit write one cycle later, two cycles after the status of an original:
  // newest takes the written number, and expected the number after it. The address holds the
  // written number from the cycle after the status until the next status fields load, so the
  // carry of each bit of its increment is registered in between.
  logic       update;
  logic [7:2] valid_addr_carry;
  logic [7:0] valid_addr_plus_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= valid_write & valid_value;
    end
  end

  always_ff @(posedge clk) begin
    valid_addr_carry <= {&valid_addr[6:0], &valid_addr[5:0], &valid_addr[4:0], &valid_addr[3:0], &valid_addr[2:0], &valid_addr[1:0]};
  end

  assign valid_addr_plus_one = valid_addr ^ {valid_addr_carry, valid_addr[0], 1'b1};

  // Newest and expected numbers after a lost original
  // They change at the end of its own cycle, so lost originals in consecutive cycles clear
  // consecutive entries. While the window is armed the lost flit may be a replay, so newest stays
  // at the newest original seen, and a new original cannot fall in the window; the entries from
  // expected on hold no signature of an original seen since the last good one, so clearing them is
  // safe either way.
  logic [7:0] expected_plus_one;

  assign expected_plus_one = expected + 8'd1;

  always_ff @(posedge clk) begin
    if (update) begin
      expected <= valid_addr_plus_one;
    end else if (is_lost) begin
      expected <= expected_plus_one;
    end
  end

  // newest_next is newest + 1, for the window of a NAK that names the newest original
  always_ff @(posedge clk) begin
    if (update) begin
      newest <= valid_addr;
      newest_next <= valid_addr_plus_one;
    end else if (is_lost && !armed) begin
      newest <= expected;
      newest_next <= expected_plus_one;
    end
  end

  // The valid bits keep the short clear: valid_write is held low through the longer one, so no
  // entry is written before it ends.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (valid_write) begin
      entry_valid[valid_addr] <= valid_value;
    end
  end

  // Interface timing assumed above
  status_after_signature : assert property (@(posedge clk) disable iff (!rst_n) status.valid |-> $past(last_qq));
  read_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(read_now && !beat_in.abort && status.valid));
  address_held : assert property (@(posedge clk) disable iff (!rst_n) update |-> $stable(valid_addr));
  drop_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(drop_due && status.valid));
  lost_apart_from_update : assert property (@(posedge clk) disable iff (!rst_n) is_lost |-> !update && !(valid_write && valid_value));
  increment_ready : assert property (@(posedge clk) disable iff (!rst_n) update |-> valid_addr_plus_one == valid_addr + 8'd1);

endmodule
