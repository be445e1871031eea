// Lane map and framing of one direction. The deskewed valid lane frames flits; the active map
// picks each logical lane from its own or the next physical position (spare repair) and, in
// half-width degrade, joins two words into one beat. A sideband message arrives as a marker on a
// lane word and arms its map or retrain exit, which takes effect at the next first word of a flit.
// The map selects are held in replicated per-lane and per-group registers, so that the switch
// reaches all 256 data bits in the cycle of the first word. A flit broken on the valid lane is
// dropped but runs on to the next first or idle code, and its words still go out as beats, so
// that the descrambler advances one beat per beat that the transmitter sent.
module d2d_lane_map (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [287:0]       in_word,
  input  logic               in_marker,
  input  logic               in_restart,
  input  logic               ovr_applied,
  input  logic               ovr_active,
  input  d2d_pkg::lane_map_t cfg_map,
  input  d2d_pkg::lane_map_t msg_map,
  input  logic               msg_is_retrain,
  output d2d_pkg::beat_t     beat,
  output logic               lfsr_reset,
  output d2d_pkg::lane_map_t active_map,
  output logic               sync,
  output logic               ev_framing_error,
  output logic               ev_lost
);

  localparam int LOGICAL_LANES = 32;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = LOGICAL_LANES / GROUP_LANES;
  localparam int VALID_LANE = 34;
  localparam int SPARE_LOW = 32;
  localparam int SPARE_HIGH = 33;

  // Repair shift of one logical lane under a map
  function automatic logic lane_shift(input logic [11:0] repair, input int lane);
    if (lane < 16) begin
      lane_shift = repair[5] && (4'(lane) >= repair[3:0]);
    end else begin
      lane_shift = repair[11] && (4'(lane - 16) >= repair[9:6]);
    end
  endfunction

  // Valid lane
  logic [7:0] code;
  logic       word_first;
  logic       word_data;
  logic       word_idle;
  logic       word_bad;

  assign code = in_word[8*VALID_LANE +: 8];
  assign word_first = in_valid && (code == d2d_pkg::VALID_FIRST);
  assign word_data = in_valid && (code == d2d_pkg::VALID_DATA);
  assign word_idle = in_valid && (code == d2d_pkg::VALID_IDLE);
  assign word_bad = in_valid && !word_first && !word_data && !word_idle;

  // Map selects, one copy per lane and per group of lanes
  (* keep *) logic [LOGICAL_LANES-1:0] shift_active;
  (* keep *) logic [LOGICAL_LANES-1:0] shift_armed;
  (* keep *) logic [GROUPS-1:0]        lower_active;
  (* keep *) logic [GROUPS-1:0]        upper_active;
  (* keep *) logic [GROUPS-1:0]        lower_armed;
  (* keep *) logic [GROUPS-1:0]        upper_armed;
  (* keep *) logic [GROUPS-1:0]        map_armed;

  // Armed message and framing state
  logic                 armed;
  logic                 armed_retrain;
  d2d_pkg::lane_map_t   armed_map;
  logic                 in_flit;
  logic                 drop_on;
  logic                 abort_due;
  logic [3:0]           word_count;
  logic                 flit_half;
  logic                 flit_sync;
  logic                 lfsr_pending;

  // Switch at a first word after the marked word
  // The data selects take the armed map at every first code. A first code in an open flit starts
  // no flit, but its word is a word of the dropped flit, whose data is not used, so the selects
  // are kept off the framing state.
  logic               first_word;
  logic               start;
  logic               retrain_switch;
  logic               map_switch;
  logic [GROUPS-1:0]  group_switch;

  assign first_word = word_first && !in_restart;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_switch[g] = first_word && map_armed[g];
    end
  end

  // Selects in use for this word
  logic [LOGICAL_LANES-1:0] shift_used;
  logic [GROUPS-1:0]        lower_used;
  logic [GROUPS-1:0]        upper_used;

  always_comb begin
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      shift_used[i] = group_switch[i / GROUP_LANES] ? shift_armed[i] : shift_active[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      lower_used[g] = group_switch[g] ? lower_armed[g] : lower_active[g];
      upper_used[g] = group_switch[g] ? upper_armed[g] : upper_active[g];
    end
  end

  // Logical lanes
  logic [LOGICAL_LANES-1:0][7:0] logical;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!shift_used[i]) begin
        logical[i] = in_word[8*i +: 8];
      end else if (i == 15) begin
        logical[i] = in_word[8*SPARE_LOW +: 8];
      end else begin
        logical[i] = in_word[8*(i + 1) +: 8];
      end
    end
    for (int i = 16; i < 32; i++) begin
      if (!shift_used[i]) begin
        logical[i] = in_word[8*i +: 8];
      end else if (i == 31) begin
        logical[i] = in_word[8*SPARE_HIGH +: 8];
      end else begin
        logical[i] = in_word[8*(i + 1) +: 8];
      end
    end
  end

  // Beat lanes
  // In degrade, the first word of a pair is held and gives beat lanes 0 to 15, the second word
  // gives beat lanes 16 to 31.
  logic [15:0][7:0] held;
  logic [31:0][7:0] beat_lanes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (lower_used[i / GROUP_LANES] || upper_used[i / GROUP_LANES]) begin
        beat_lanes[i] = held[i];
      end else begin
        beat_lanes[i] = logical[i];
      end
    end
    for (int i = 16; i < 32; i++) begin
      if (lower_used[i / GROUP_LANES]) begin
        beat_lanes[i] = logical[i - 16];
      end else begin
        beat_lanes[i] = logical[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!in_valid) begin
        held[i] <= held[i];
      end else if (upper_used[i / GROUP_LANES]) begin
        held[i] <= logical[i + 16];
      end else begin
        held[i] <= logical[i];
      end
    end
  end

  // Framing
  logic       clear_flit;
  logic       flit_open;
  logic       drop_open;
  logic       continue_flit;
  logic       flit_break;
  logic       loose_start;
  logic       drop_word;
  logic       drop_end;
  logic       drop_whole;
  logic       drop_emit;
  logic       drop_abort;
  logic       half_used;
  logic       half_armed;
  logic [3:0] count_last;
  logic       beat_emit;
  logic       beat_first;
  logic       beat_last;
  logic [2:0] beat_index;
  logic       sync_next;
  logic       start_sync;
  logic       switch_unsafe;
  logic       sync_loss;

  // A restart or an applied override ends the flit in progress before the word is read
  assign clear_flit = in_restart || ovr_applied;
  assign flit_open = in_flit && !clear_flit;
  assign drop_open = drop_on && !clear_flit;
  assign continue_flit = word_data && flit_open;
  assign start = first_word && !flit_open;
  assign retrain_switch = start && armed && armed_retrain;
  assign map_switch = start && armed && !armed_retrain;
  assign half_used = lower_used[0] || upper_used[0];
  assign half_armed = lower_armed[0] || upper_armed[0];
  assign count_last = flit_half ? 4'd15 : 4'd7;
  assign sync_next = sync && !clear_flit;

  // Dropped flit
  // Any code but the data code breaks an open flit, and the word becomes a word of the dropped
  // flit. With no flit open, a data or illegal code is taken as the first word of a flit whose
  // first-word code was broken. The dropped flit runs on over data and illegal codes, keeping its
  // word count, and its words go out as beats without first, last or index (in degrade one per
  // two words), so the LFSRs advance as the transmitter's did. The next first or idle code ends it.
  assign flit_break = flit_open && (word_first || word_idle || word_bad);
  assign loose_start = !flit_open && !drop_open && (word_data || word_bad);
  assign drop_word = drop_open && (word_data || word_bad);
  assign drop_end = drop_open && (word_first || word_idle);
  assign drop_whole = flit_half ? (word_count == 4'd0) : (word_count[2:0] == 3'd0);
  assign drop_emit = ((flit_break || drop_word) && (!flit_half || word_count[0])) || (loose_start && !half_used);

  // The first beat of a dropped flit from its second word on carries the abort, so every dropped
  // flit reaches the replay stage as one beat with valid and abort; a loose start's own beat is
  // only a guess at the first word and carries none
  assign drop_abort = drop_emit && !loose_start && (flit_break || abort_due);

  // Sync is lost where the LFSRs may be out of step: a dropped flit that does not end after whole
  // flits, and a possibly broken first word of the switch flit while a retrain exit or a map update
  // that changes the words per beat is armed, since the transmitter then switched at it
  assign switch_unsafe = armed && (armed_retrain || (half_armed != half_used));
  assign sync_loss = (drop_end && !drop_whole) || (loose_start && switch_unsafe);
  assign start_sync = retrain_switch || (sync_next && !sync_loss);

  always_comb begin
    beat_emit = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_index = 3'd0;
    if (start) begin
      beat_emit = !half_used;
      beat_first = 1'b1;
    end else if (continue_flit) begin
      if (flit_half) begin
        beat_emit = word_count[0];
        beat_index = word_count[3:1];
      end else begin
        beat_emit = 1'b1;
        beat_index = word_count[2:0];
      end
      beat_first = (beat_index == 3'd0);
      beat_last = (word_count == count_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
      drop_on <= 1'b0;
      abort_due <= 1'b0;
      word_count <= '0;
      flit_half <= 1'b0;
      flit_sync <= 1'b0;
      sync <= 1'b0;
      lfsr_pending <= 1'b0;
    end else begin
      if (start) begin
        in_flit <= 1'b1;
        drop_on <= 1'b0;
        word_count <= 4'd1;
        flit_half <= half_used;
        flit_sync <= start_sync;
      end else if (continue_flit) begin
        word_count <= word_count + 4'd1;
        if (word_count == count_last) begin
          in_flit <= 1'b0;
        end
      end else if (flit_break || drop_word) begin
        in_flit <= 1'b0;
        drop_on <= 1'b1;
        word_count <= word_count + 4'd1;
      end else if (loose_start) begin
        in_flit <= 1'b0;
        drop_on <= 1'b1;
        word_count <= 4'd1;
        flit_half <= half_used;
        flit_sync <= sync_next;
      end else if (clear_flit || drop_end) begin
        in_flit <= 1'b0;
        drop_on <= 1'b0;
      end

      if ((flit_break || loose_start) && !drop_abort) begin
        abort_due <= 1'b1;
      end else if (clear_flit || drop_end || drop_abort) begin
        abort_due <= 1'b0;
      end

      if (retrain_switch) begin
        sync <= 1'b1;
      end else if (clear_flit || sync_loss) begin
        sync <= 1'b0;
      end

      // The descrambler reset goes with the next first beat after the retrain exit, which in
      // degrade is the beat of the second word, also when that word breaks the flit
      if (retrain_switch && half_used) begin
        lfsr_pending <= 1'b1;
      end else if (clear_flit || (beat_emit && beat_first) || drop_emit) begin
        lfsr_pending <= 1'b0;
      end
    end
  end

  // Map reload, one cycle after a reset or restart
  // The reload is registered to keep the restart's fan-out off the switch path. No word comes with
  // a restart or in the cycle after it, because the FIFO holds for several cycles after it; the
  // assertions below check that.
  logic reload;

  always_ff @(posedge clk) begin
    reload <= !rst_n || in_restart;
  end

  restart_gap_same : assert property (@(posedge clk) disable iff (!rst_n) in_restart |-> !in_valid);
  restart_gap_next : assert property (@(posedge clk) disable iff (!rst_n) in_restart |=> !in_valid);

  // Map registers
  always_ff @(posedge clk) begin
    if (reload) begin
      active_map <= cfg_map;
      for (int i = 0; i < LOGICAL_LANES; i++) begin
        shift_active[i] <= lane_shift(cfg_map.repair, i);
      end
      for (int g = 0; g < GROUPS; g++) begin
        lower_active[g] <= (cfg_map.width == 2'b01);
        upper_active[g] <= (cfg_map.width == 2'b10);
      end
    end else if (map_switch) begin
      active_map <= armed_map;
      shift_active <= shift_armed;
      lower_active <= lower_armed;
      upper_active <= upper_armed;
    end
  end

  // Armed message, copied from the sideband decoder when its marked word passes
  always_ff @(posedge clk) begin
    if (reload) begin
      armed <= 1'b0;
      armed_retrain <= 1'b0;
      map_armed <= '0;
    end else if (in_valid && in_marker) begin
      armed <= 1'b1;
      armed_retrain <= msg_is_retrain;
      map_armed <= {GROUPS{!msg_is_retrain}};
    end else if (start) begin
      armed <= 1'b0;
      map_armed <= '0;
    end else if (loose_start && armed_retrain) begin
      // The switch flit of the retrain exit may be the broken one: the exit is cancelled
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_marker) begin
      armed_map <= msg_map;
      for (int i = 0; i < LOGICAL_LANES; i++) begin
        shift_armed[i] <= lane_shift(msg_map.repair, i);
      end
      for (int g = 0; g < GROUPS; g++) begin
        lower_armed[g] <= (msg_map.width == 2'b01);
        upper_armed[g] <= (msg_map.width == 2'b10);
      end
    end
  end

  // Beat register
  // A flit cut by a restart or an override gives its abort without a beat
  logic abort_now;

  assign abort_now = (in_flit && clear_flit) || drop_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat.valid <= 1'b0;
      beat.first <= 1'b0;
      beat.last <= 1'b0;
      beat.index <= '0;
      beat.sync <= 1'b0;
      beat.ovr <= 1'b0;
      beat.abort <= 1'b0;
      lfsr_reset <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      beat.valid <= beat_emit || drop_emit;
      beat.first <= beat_emit && beat_first;
      beat.last <= beat_emit && beat_last;
      beat.index <= beat_index;
      beat.sync <= start ? start_sync : flit_sync;
      beat.ovr <= ovr_active;
      beat.abort <= abort_now;
      lfsr_reset <= (beat_emit && beat_first && (start ? retrain_switch : lfsr_pending)) || (drop_emit && lfsr_pending);
      ev_framing_error <= word_bad || (flit_open && (word_first || word_idle));
      ev_lost <= in_restart && in_flit;
    end
  end

  always_ff @(posedge clk) begin
    beat.data <= beat_lanes;
  end

endmodule
