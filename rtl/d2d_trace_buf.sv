// Trace buffer of one direction: delay line, keep decision, six banks and drain.
// Beats reach the bank write port 8 cycles after the descrambler, later than every per-flit result,
// so each flit is written speculatively from the write pointer and its verdict is applied at its
// last beat: a kept flit reserves the next address for its metadata beat, a rejected one is
// overwritten by the next flit. The drain reads committed beats in address order into a
// four-entry queue and forms the trace tag from the stream.
module d2d_trace_buf (
  input  logic                     clk,
  input  logic                     rst_n,
  input  d2d_pkg::beat_t           beat_in,
  input  logic                     hit_valid,
  input  logic [15:0]              hits,
  input  logic                     keep_all,
  input  logic [15:0]              keep_mask,
  input  d2d_pkg::flit_status_t    status,
  input  d2d_pkg::replay_status_t  replay,
  input  logic                     fire,
  output logic                     out_valid,
  output logic [255:0]             out_data,
  output logic [15:0]              out_tag,
  input  logic                     out_ready,
  output logic                     ev_kept,
  output logic                     ev_dropped_full
);

  localparam int BANKS = 6;
  localparam int DELAY = 7;
  localparam logic [10:0] DEPTH = 11'd1536;
  localparam logic [10:0] FLIT_SPACE = 11'd9;

  // Beat addresses are kept as {lap, row, bank}: address = row * 6 + bank, and the lap bit tells
  // a full buffer from an empty one.
  function automatic logic [11:0] advance(input logic [11:0] pointer, input logic [2:0] bank_step, input logic [1:0] row_step);
    logic [3:0] bank_sum;
    logic [8:0] lap_row;
    bank_sum = {1'b0, pointer[2:0]} + {1'b0, bank_step};
    lap_row = pointer[11:3] + {7'd0, row_step};
    if (bank_sum >= 4'd6) begin
      bank_sum = bank_sum - 4'd6;
      lap_row = lap_row + 9'd1;
    end
    return {lap_row, bank_sum[2:0]};
  endfunction

  function automatic logic [BANKS-1:0] bank_decode(input logic [2:0] bank);
    logic [BANKS-1:0] one_hot;
    one_hot = '0;
    for (int k = 0; k < BANKS; k++) begin
      one_hot[k] = (bank == 3'(k));
    end
    return one_hot;
  endfunction

  // Delay line
  logic [DELAY-1:0] line_valid_q;
  logic [DELAY-1:0] line_first_q;
  logic [DELAY-1:0] line_last_q;
  logic [DELAY-1:0] line_abort_q;
  logic [255:0]     line_data_q [DELAY];

  always_ff @(posedge clk) begin
    line_data_q[0] <= beat_in.data;
    for (int i = 1; i < DELAY; i++) begin
      line_data_q[i] <= line_data_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      line_first_q <= '0;
      line_last_q <= '0;
      line_abort_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[DELAY-2:0], beat_in.valid};
      line_first_q <= {line_first_q[DELAY-2:0], beat_in.first};
      line_last_q <= {line_last_q[DELAY-2:0], beat_in.last};
      line_abort_q <= {line_abort_q[DELAY-2:0], beat_in.abort};
    end
  end

  // Per-flit results
  // Results of a flit arrive between T+1 and T+6 and are used at its last beat in the write stage
  // (T+7); the next flit's results come at T+9 at the earliest, so one set of registers is enough.
  logic        res_hit_known_q;
  logic        res_fire_known_q;
  logic        res_status_known_q;
  logic        res_replay_known_q;
  logic        res_kept_q;
  logic [15:0] res_hits_q;
  logic        res_fire_q;
  logic        hit_valid_q;
  logic [1:0]  res_replay_q;
  logic [47:0] res_timestamp_q;
  logic [7:0]  res_seq_q;
  d2d_pkg::lane_map_t res_map_q;
  logic        res_crc0_bad_q;
  logic        res_crc1_bad_q;
  logic        res_sync_q;
  logic        res_ovr_q;
  logic        flit_end;

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      res_kept_q <= keep_all | |(hits & keep_mask);
      res_hits_q <= hits;
    end
    if (hit_valid_q) begin
      res_fire_q <= fire;
    end
    if (status.valid) begin
      res_timestamp_q <= status.timestamp;
      res_seq_q <= status.seq;
      res_map_q <= status.map;
      res_crc0_bad_q <= status.crc0_bad;
      res_crc1_bad_q <= status.crc1_bad;
      res_sync_q <= status.sync;
      res_ovr_q <= status.ovr;
    end
    if (replay.valid) begin
      res_replay_q <= replay.status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      res_hit_known_q <= 1'b0;
      res_fire_known_q <= 1'b0;
      res_status_known_q <= 1'b0;
      res_replay_known_q <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid;
      res_hit_known_q <= hit_valid | (res_hit_known_q & ~flit_end);
      res_fire_known_q <= hit_valid_q | (res_fire_known_q & ~flit_end);
      res_status_known_q <= status.valid | (res_status_known_q & ~flit_end);
      res_replay_known_q <= replay.valid | (res_replay_known_q & ~flit_end);
    end
  end

  // Write stage: accept, address and verdict
  logic             p_valid;
  logic             p_first;
  logic             p_last;
  logic             p_abort;
  logic             in_flit_q;
  logic             accept_q;
  logic [11:0]      base_q;
  logic [11:0]      write_q;
  logic [10:0]      free_q;
  logic [15:0]      loss_q;
  logic             flit_start;
  logic             flit_beat;
  logic             accept;
  logic [11:0]      beat_address;
  logic             commit_flit;
  logic             drop_flit;
  logic             read_valid_q;

  assign p_valid = line_valid_q[DELAY-1];
  assign p_first = line_first_q[DELAY-1];
  assign p_last = line_last_q[DELAY-1];
  assign p_abort = line_abort_q[DELAY-1];
  assign flit_start = p_valid & p_first;
  assign flit_beat = p_valid & (p_first | in_flit_q);
  assign flit_end = p_valid & p_last & ~p_first & in_flit_q;
  assign accept = flit_start ? (free_q >= FLIT_SPACE) : accept_q;
  assign beat_address = flit_start ? base_q : write_q;
  assign commit_flit = flit_end & accept_q & res_kept_q;
  assign drop_flit = flit_end & ~accept_q & res_kept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit_q <= 1'b0;
      accept_q <= 1'b0;
      write_q <= '0;
    end else begin
      if (flit_start) begin
        in_flit_q <= 1'b1;
      end else if (p_abort) begin
        in_flit_q <= 1'b0;
      end else if (flit_end) begin
        in_flit_q <= 1'b0;
      end
      if (flit_start) begin
        accept_q <= accept;
      end
      if (flit_beat) begin
        write_q <= advance(beat_address, 3'd1, 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      free_q <= DEPTH;
      loss_q <= '0;
      ev_kept <= 1'b0;
      ev_dropped_full <= 1'b0;
    end else begin
      if (commit_flit) begin
        base_q <= advance(base_q, 3'd3, 2'd1);
      end
      // A drained address is counted free one cycle after its read, from read_valid_q, which keeps
      // the grant logic out of this adder; the late count only delays an accept.
      if (commit_flit) begin
        free_q <= free_q + {10'd0, read_valid_q} - FLIT_SPACE;
      end else begin
        free_q <= free_q + {10'd0, read_valid_q};
      end
      if (commit_flit) begin
        loss_q <= '0;
      end else if (drop_flit & (loss_q != 16'hFFFF)) begin
        loss_q <= loss_q + 16'd1;
      end
      ev_kept <= commit_flit;
      ev_dropped_full <= drop_flit;
    end
  end

  // Data write register
  logic             w_valid_q;
  logic [7:0]       w_row_q;
  logic [BANKS-1:0] w_bank_q;
  logic [255:0]     w_data_q;

  always_ff @(posedge clk) begin
    w_row_q <= beat_address[10:3];
    w_bank_q <= bank_decode(beat_address[2:0]);
    w_data_q <= line_data_q[DELAY-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= flit_beat & accept;
    end
  end

  // Metadata register
  logic             meta_valid_q;
  logic [7:0]       meta_row_q;
  logic [BANKS-1:0] meta_bank_q;
  logic [11:0]      meta_commit_q;
  logic [111:0]     meta_data_q;
  logic [111:0]     meta_data;
  logic [11:0]      meta_address;
  logic             meta_write;

  always_comb begin
    meta_data = '0;
    meta_data[47:0] = res_timestamp_q;
    meta_data[55:48] = res_seq_q;
    meta_data[57:56] = res_map_q.width;
    meta_data[69:58] = res_map_q.repair;
    meta_data[70] = res_crc0_bad_q;
    meta_data[71] = res_crc1_bad_q;
    meta_data[73:72] = res_replay_q;
    meta_data[74] = res_sync_q;
    meta_data[75] = res_fire_q;
    meta_data[76] = res_ovr_q;
    meta_data[95:80] = res_hits_q;
    meta_data[111:96] = loss_q;
  end

  // The metadata beat is written in the cycle after its flit's last beat leaves the write stage.
  // The data write of that cycle is beat 7 of the same flit, one address below and so in another
  // bank: the metadata write never meets the data write and never has to wait.
  assign meta_address = advance(base_q, 3'd2, 2'd1);
  assign meta_write = meta_valid_q;

  always_ff @(posedge clk) begin
    if (commit_flit) begin
      meta_row_q <= meta_address[10:3];
      meta_bank_q <= bank_decode(meta_address[2:0]);
      meta_commit_q <= advance(base_q, 3'd3, 2'd1);
      meta_data_q <= meta_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid_q <= 1'b0;
    end else begin
      meta_valid_q <= commit_flit;
    end
  end

  // Drain read request
  logic [11:0]      drain_q;
  logic [11:0]      commit_q;
  logic [2:0]       queue_count_q;
  logic [BANKS-1:0] read_bank_q;
  logic             read_grant;
  logic [BANKS-1:0] drain_bank;
  logic             read_want;
  logic             read_blocked;

  assign drain_bank = bank_decode(drain_q[2:0]);
  assign read_want = (drain_q != commit_q) & ((queue_count_q + {2'd0, read_valid_q}) < 3'd4);
  assign read_blocked = |(drain_bank & ((w_bank_q & {BANKS{w_valid_q}}) | (meta_bank_q & {BANKS{meta_valid_q}})));
  assign read_grant = read_want & ~read_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
      commit_q <= '0;
      read_valid_q <= 1'b0;
      read_bank_q <= '0;
    end else begin
      if (read_grant) begin
        drain_q <= advance(drain_q, 3'd1, 2'd0);
      end
      if (meta_write) begin
        commit_q <= meta_commit_q;
      end
      read_valid_q <= read_grant;
      read_bank_q <= drain_bank;
    end
  end

  // Banks
  // Only bits 111:0 of a metadata beat carry fields. Its upper bits are written with whatever the
  // data write register holds and are cleared by the drain, which saves a 144-bit multiplexer
  // per bank.
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0] bank_meta;
  logic [7:0]       bank_addr [BANKS];
  logic [255:0]     bank_wdata [BANKS];
  logic [255:0]     bank_rdata [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_meta[k] = meta_write & meta_bank_q[k];
      bank_we[k] = (w_valid_q & w_bank_q[k]) | bank_meta[k];
      bank_ce[k] = bank_we[k] | (read_grant & drain_bank[k]);
      if (w_valid_q & w_bank_q[k]) begin
        bank_addr[k] = w_row_q;
      end else if (bank_meta[k]) begin
        bank_addr[k] = meta_row_q;
      end else begin
        bank_addr[k] = drain_q[10:3];
      end
      bank_wdata[k][255:112] = w_data_q[255:112];
      bank_wdata[k][111:0] = bank_meta[k] ? meta_data_q : w_data_q[111:0];
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    d2d_trace_ram u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  // Read data and tag
  logic [255:0] read_data;
  logic [255:0] queue_in_data;
  logic [15:0]  queue_in_tag;
  logic [3:0]   beat_count_q;
  logic [7:0]   seq_q;
  logic [7:0]   seq;
  logic         meta_beat;

  always_comb begin
    read_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_data = read_data | (bank_rdata[k] & {256{read_bank_q[k]}});
    end
  end

  assign meta_beat = (beat_count_q == 4'd8);
  assign seq = (beat_count_q == 4'd0) ? read_data[7:0] : seq_q;

  always_comb begin
    queue_in_data = read_data;
    if (meta_beat) begin
      queue_in_data[255:112] = '0;
    end
    queue_in_tag[7:0] = seq;
    queue_in_tag[10:8] = meta_beat ? 3'd0 : beat_count_q[2:0];
    queue_in_tag[11] = meta_beat;
    queue_in_tag[12] = meta_beat & (read_data[70] | read_data[71]);
    queue_in_tag[13] = meta_beat & (read_data[73:72] != 2'd0);
    queue_in_tag[14] = meta_beat & read_data[75];
    queue_in_tag[15] = meta_beat & ~read_data[74];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      seq_q <= '0;
    end else if (read_valid_q) begin
      seq_q <= seq;
      if (meta_beat) begin
        beat_count_q <= '0;
      end else begin
        beat_count_q <= beat_count_q + 4'd1;
      end
    end
  end

  // Output queue
  logic [255:0] queue_data_q [4];
  logic [15:0]  queue_tag_q [4];
  logic [1:0]   queue_write_q;
  logic [1:0]   queue_read_q;
  logic         queue_pop;

  assign out_valid = (queue_count_q != 3'd0);
  assign out_data = queue_data_q[queue_read_q];
  assign out_tag = queue_tag_q[queue_read_q];
  assign queue_pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      queue_data_q[queue_write_q] <= queue_in_data;
      queue_tag_q[queue_write_q] <= queue_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (read_valid_q) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, read_valid_q} - {2'd0, queue_pop};
    end
  end

  // Result timing
  // The single set of result registers relies on every result of a flit arriving by T+6 and on the
  // next flit's results arriving after this flit's last beat reached the write stage.
  a_results_complete: assert property (@(posedge clk) disable iff (!rst_n) flit_end |-> res_hit_known_q & res_fire_known_q & res_status_known_q & res_replay_known_q);
  a_hit_not_early: assert property (@(posedge clk) disable iff (!rst_n) hit_valid |-> ~res_hit_known_q | flit_end);
  a_status_not_early: assert property (@(posedge clk) disable iff (!rst_n) status.valid |-> ~res_status_known_q | flit_end);
  a_replay_not_early: assert property (@(posedge clk) disable iff (!rst_n) replay.valid |-> ~res_replay_known_q | flit_end);
  a_meta_bank_free: assert property (@(posedge clk) disable iff (!rst_n) meta_valid_q |-> ~|(meta_bank_q & w_bank_q & {BANKS{w_valid_q}}));

endmodule
