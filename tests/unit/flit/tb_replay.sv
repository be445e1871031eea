// Unit test of d2d_replay_match behind d2d_flit_asm: directed replay cases and a random run.
// Each directed case, and the random run, ends with a line "tb_replay case NAME: PASS" or
// "tb_replay case NAME: FAIL, N errors", which run.sh reports.
module tb_replay;

  import d2d_pkg::*;
  import flit_ref_pkg::*;

  logic             clk;
  logic             rst_n;
  logic             clear;
  beat_t            beat_in;
  logic [47:0]      timestamp;
  flit_status_t     status;
  logic             nak_in_valid;
  logic [7:0]       nak_in_seq;
  logic             nak_out_valid;
  logic [7:0]       nak_out_seq;
  replay_status_t   replay;
  logic             ev_match;
  logic             ev_mismatch;
  logic             ev_not_seen;

  d2d_flit_asm u_flit (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (beat_in),
    .timestamp  (timestamp),
    .active_map (lane_map_t'(0)),
    .status     (status)
  );

  d2d_replay_match u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .beat_in       (beat_in),
    .status        (status),
    .nak_in_valid  (nak_in_valid),
    .nak_in_seq    (nak_in_seq),
    .nak_out_valid (nak_out_valid),
    .nak_out_seq   (nak_out_seq),
    .replay        (replay),
    .ev_match      (ev_match),
    .ev_mismatch   (ev_mismatch),
    .ev_not_seen   (ev_not_seen)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) begin
    timestamp <= rst_n ? timestamp + 48'd1 : '0;
  end

  int errors = 0;
  int checks = 0;
  bit bad_output = 0;

  // Reference model of the replay rules
  bit          model_armed;
  bit          model_recorded;
  logic [7:0]  model_lo;
  logic [7:0]  model_newest;
  logic [7:0]  model_expected;
  bit          model_valid [256];
  logic [31:0] model_signature [256];

  function automatic bit model_in_window(logic [7:0] seq);
    if (!model_armed || !model_recorded) begin
      return 0;
    end
    // lo = newest + 1: the window is lo alone (the modular rule would take all 256)
    if (model_lo == 8'(model_newest + 8'd1)) begin
      return seq == model_lo;
    end
    return 8'(seq - model_lo) <= 8'(model_newest - model_lo);
  endfunction

  // A lost original: the entry the next original should have written loses its valid bit, and the
  // next original is expected one number later. While the window is armed the lost flit may have
  // been a replay, so newest stays at the newest original seen.
  int lost_by_crc = 0;
  int lost_by_drop = 0;
  int lost_armed = 0;
  int aborts_not_taken = 0;

  function automatic void model_lost();
    model_valid[model_expected] = 0;
    lost_armed += int'(model_armed);
    if (!model_armed) begin
      model_newest = model_expected;
    end
    model_expected = model_expected + 8'd1;
  endfunction

  function automatic void model_reset();
    model_armed = 0;
    model_recorded = 0;
    foreach (model_valid[n]) begin
      model_valid[n] = 0;
    end
  endfunction

  typedef struct {
    longint      due;
    bit          dropped;
    bit          taken;
    bit          good;
    bit          sync;
    logic [7:0]  seq;
    logic [7:0]  ack_seq;
    logic [7:0]  flags;
    logic [31:0] signature;
  } flit_result_t;

  typedef struct {
    longint     due;
    logic [7:0] seq;
    logic [1:0] status;
    bit         nak;
    logic [7:0] nak_seq;
  } outcome_t;

  flit_result_t decisions [$];
  outcome_t     outcomes [$];
  logic [1:0]   directed [$];
  bit           directed_on = 0;

  int counts [4];
  int nak_with_decision = 0;
  int clear_near_decision = 0;
  int clear_tail = 0;
  int naks_out = 0;
  int mismatch_events = 0;

  // Beat tracking as in the flit assembler test
  flit_bytes_t collected;
  bit          in_flit;
  logic        first_sync;
  longint      cycle = 0;
  longint      last_decision = -100;

  always @(negedge clk) begin
    flit_result_t flit;
    outcome_t     outcome;
    logic [1:0]   seen;
    logic [1:0]   hand;
    logic [15:0]  crc0;
    logic [15:0]  crc1;

    cycle++;
    mismatch_events += int'(ev_mismatch === 1'b1);
    if (!rst_n) begin
      in_flit = 0;
      decisions.delete();
      outcomes.delete();
      model_reset();
      clear_tail = 7;
    end else begin
      // Outputs against the model
      if (outcomes.size() != 0 && outcomes[0].due == cycle) begin
        outcome = outcomes.pop_front();
        seen = replay.status;
        if (bad_output && checks == 20) begin
          seen = seen ^ 2'd1;
        end
        checks++;
        if (replay.valid !== 1'b1 || seen !== outcome.status) begin
          $error("cycle %0d: flit %0d: replay %b/%0d, expected status %0d", cycle, outcome.seq, replay.valid, seen,
                 outcome.status);
          errors++;
        end
        if ({ev_match, ev_mismatch, ev_not_seen} !== {outcome.status == REPLAY_MATCH,
            outcome.status == REPLAY_MISMATCH, outcome.status == REPLAY_NOT_SEEN}) begin
          $error("cycle %0d: events %b%b%b for status %0d", cycle, ev_match, ev_mismatch, ev_not_seen, outcome.status);
          errors++;
        end
        if (nak_out_valid !== outcome.nak || (outcome.nak && nak_out_seq !== outcome.nak_seq)) begin
          $error("cycle %0d: NAK out %b/%h, expected %b/%h", cycle, nak_out_valid, nak_out_seq, outcome.nak,
                 outcome.nak_seq);
          errors++;
        end
        counts[outcome.status]++;
        naks_out += int'(outcome.nak);
        if (directed_on) begin
          if (directed.size() == 0) begin
            $error("cycle %0d: flit with no directed expectation", cycle);
            errors++;
          end else begin
            hand = directed.pop_front();
            if (seen !== hand) begin
              $error("cycle %0d: replay status %0d, the case expects %0d", cycle, seen, hand);
              errors++;
            end
          end
        end
      end else if (replay.valid !== 1'b0 || {ev_match, ev_mismatch, ev_not_seen} !== 3'b000
                   || nak_out_valid !== 1'b0) begin
        $error("cycle %0d: output pulse with no flit decided", cycle);
        errors++;
      end

      // Decision in the cycle of the flit status, then NAK, then clear
      if (decisions.size() != 0 && decisions[0].due == cycle && decisions[0].dropped) begin
        // A flit dropped by framing, 5 cycles after its abort beat: a lost original when the beat
        // is the lane map's drop beat (valid, abort and sync, no first), armed or not
        flit = decisions.pop_front();
        if (status.valid !== 1'b0) begin
          $error("cycle %0d: flit status in the cycle of a dropped flit", cycle);
          errors++;
        end
        if (!flit.taken) begin
          aborts_not_taken++;
        end else if (model_recorded) begin
          model_lost();
          lost_by_drop++;
        end
      end else if (decisions.size() != 0 && decisions[0].due == cycle) begin
        flit = decisions.pop_front();
        if (status.valid !== 1'b1 || status.seq !== flit.seq) begin
          $error("cycle %0d: flit status missing or wrong", cycle);
          errors++;
        end

        // The signature itself reaches no port, so it is compared inside
        if (u_replay.signature !== flit.signature) begin
          $error("cycle %0d: signature %h, expected %h", cycle, u_replay.signature, flit.signature);
          errors++;
        end
        outcome.due = cycle + 1;
        outcome.seq = flit.seq;
        outcome.status = REPLAY_NONE;
        outcome.nak = flit.good && flit.flags[0] && flit.flags[1];
        outcome.nak_seq = flit.ack_seq;
        if (!flit.good) begin
          if (flit.sync && model_recorded) begin
            model_lost();
            lost_by_crc++;
          end
        end else if (model_in_window(flit.seq)) begin
          if (!model_valid[flit.seq]) begin
            outcome.status = REPLAY_NOT_SEEN;
          end else if (model_signature[flit.seq] == flit.signature) begin
            outcome.status = REPLAY_MATCH;
          end else begin
            outcome.status = REPLAY_MISMATCH;
          end
        end else begin
          model_armed = 0;
          model_valid[flit.seq] = 1;
          model_signature[flit.seq] = flit.signature;
          model_newest = flit.seq;
          model_expected = flit.seq + 8'd1;
          model_recorded = 1;
        end
        outcomes.push_back(outcome);
        last_decision = cycle;
        nak_with_decision += int'(nak_in_valid === 1'b1);
      end
      if (nak_in_valid === 1'b1) begin
        model_armed = 1;
        model_lo = nak_in_seq + 8'd1;
      end
      // The history clear lasts 7 cycles past the clear input, for the flits still in the
      // pipeline ahead of the replay stage when the core saw the word reset
      if (clear === 1'b1) begin
        model_reset();
        clear_near_decision += int'(cycle - last_decision <= 1);
        clear_tail = 7;
      end else if (clear_tail != 0) begin
        model_reset();
        clear_tail--;
      end

      // Follow the beat stream
      // The drop beat ends a dropped flit, whether a beat of it came before or not. Any other abort
      // in a flit drops it too, also when it comes with the first beat of the next flit, but is no
      // lost original. Both are decided 5 cycles after the abort, which keeps the decisions in order.
      if (beat_in.valid === 1'b1 && beat_in.abort === 1'b1 && beat_in.sync === 1'b1 && beat_in.first !== 1'b1) begin
        flit.due = cycle + 5;
        flit.dropped = 1;
        flit.taken = 1;
        decisions.push_back(flit);
        in_flit = 0;
      end else if (beat_in.abort === 1'b1 && in_flit) begin
        flit.due = cycle + 5;
        flit.dropped = 1;
        flit.taken = 0;
        decisions.push_back(flit);
        in_flit = 0;
      end
      if (beat_in.valid && beat_in.first) begin
        in_flit = 1;
        first_sync = beat_in.sync;
      end
      if (beat_in.valid && in_flit) begin
        for (int m = 0; m < 32; m++) begin
          collected[32 * beat_in.index + m] = beat_in.data[8 * m +: 8];
        end
      end
      if (beat_in.valid && beat_in.last && in_flit) begin
        crc0 = flit_crc16(collected, 0, 126);
        crc1 = flit_crc16(collected, 128, 126);
        flit.due = cycle + 3;
        flit.dropped = 0;
        flit.sync = first_sync;
        flit.good = first_sync && crc0 == {collected[126], collected[127]}
                    && crc1 == {collected[254], collected[255]};
        flit.seq = collected[0];
        flit.ack_seq = collected[1];
        flit.flags = collected[2];
        flit.signature = flit_signature(collected);
        decisions.push_back(flit);
        in_flit = 0;
      end
    end
  end

  // Drivers
  int gap_limit = 0;

  task automatic idle_cycle(bit abort);
    @(posedge clk);
    beat_in.valid <= 1'b0;
    beat_in.first <= 1'($urandom);
    beat_in.last <= 1'($urandom);
    beat_in.index <= 3'($urandom);
    beat_in.abort <= abort;
    beat_in.data <= {8{$urandom}};
  endtask

  task automatic send_flit(const ref flit_bytes_t flit, input bit sync = 1, input int length = 8,
                           input int start = 0, input bit abort_first = 0);
    for (int index = start; index < length; index++) begin
      repeat ($urandom_range(gap_limit)) idle_cycle(0);
      @(posedge clk);
      beat_in.valid <= 1'b1;
      beat_in.first <= index == 0;
      beat_in.last <= index == 7;
      beat_in.index <= 3'(index);
      beat_in.sync <= sync;
      beat_in.ovr <= 1'b0;
      beat_in.abort <= abort_first && index == 0;
      beat_in.data <= beat_data(flit, index);
    end
  endtask

  task automatic pulse_nak(logic [7:0] seq);
    @(posedge clk);
    nak_in_valid <= 1'b1;
    nak_in_seq <= seq;
    @(posedge clk);
    nak_in_valid <= 1'b0;
    nak_in_seq <= 8'($urandom);
  endtask

  task automatic pulse_clear();
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
  endtask

  task automatic settle();
    repeat (6) idle_cycle(0);
  endtask

  // Directed cases: flits sent in order, with the status each must get
  flit_bytes_t sent [256];

  task automatic original(logic [7:0] seq, logic [7:0] flags = 8'h01, bit abort_first = 0);
    build_flit(sent[seq], seq, 8'($urandom), flags);
    send_flit(sent[seq], 1, 8, 0, abort_first);
    directed.push_back(REPLAY_NONE);
  endtask

  // An original that fails its CRC: the sender keeps the good flit for its replay
  task automatic failed_original(logic [7:0] seq);
    flit_bytes_t flit;
    build_flit(sent[seq], seq, 8'($urandom), 8'h01);
    flit = sent[seq];
    flit[3 + $urandom_range(120)] ^= 8'h20;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
  endtask

  // The lane map's beat for a flit that it drops while synchronized: valid, abort and sync, with
  // no first or last, any index and data. The caller drives the next cycle.
  task automatic drop_beat(bit sync = 1);
    @(posedge clk);
    beat_in.valid <= 1'b1;
    beat_in.first <= 1'b0;
    beat_in.last <= 1'b0;
    beat_in.index <= 3'($urandom);
    beat_in.sync <= sync;
    beat_in.ovr <= 1'b0;
    beat_in.abort <= 1'b1;
    beat_in.data <= {8{$urandom}};
  endtask

  // The lane map's other beats for the rest of a dropped flit: valid, with no first, last or abort
  task automatic step_beats(int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      beat_in.valid <= 1'b1;
      beat_in.first <= 1'b0;
      beat_in.last <= 1'b0;
      beat_in.index <= 3'($urandom);
      beat_in.sync <= 1'($urandom);
      beat_in.ovr <= 1'b0;
      beat_in.abort <= 1'b0;
      beat_in.data <= {8{$urandom}};
    end
  endtask

  // An original dropped by framing after `beats` of its beats (0: broken at its first word), sent
  // as the lane map sends it: those beats, the drop beat and `steps` beats for the rest
  task automatic dropped_original(logic [7:0] seq, int beats, int steps = 0, bit sync = 1);
    build_flit(sent[seq], seq, 8'($urandom), 8'h01);
    send_flit(sent[seq], sync, beats);
    drop_beat(sync);
    step_beats(steps);
  endtask

  // An original cut after some of its beats by an abort that is no drop beat: one in an idle
  // cycle, or the abort on the next flit's first beat when the caller sends it with abort_first
  task automatic aborted_original(logic [7:0] seq, int beats, bit abort_idle = 1);
    build_flit(sent[seq], seq, 8'($urandom), 8'h01);
    send_flit(sent[seq], 1, beats);
    if (abort_idle) begin
      idle_cycle(1);
    end
  endtask

  task automatic no_mismatch_since(int mark, string name, int allowed = 0);
    if (mismatch_events - mark != allowed) begin
      $error("%s: %0d replay mismatch events, expected %0d", name, mismatch_events - mark, allowed);
      errors++;
    end
  endtask

  // Errors of each case, taken at its end; every case ends with settle(), after which no check of
  // its flits is still due
  string case_names [$];
  int    case_errors [$];
  int    case_mark = 0;

  task automatic end_case();
    if (case_names.size() != case_errors.size()) begin
      case_errors.push_back(errors - case_mark);
    end
  endtask

  task automatic start_case(string name);
    end_case();
    case_names.push_back(name);
    case_mark = errors;
  endtask

  // A replay that fails its CRC
  task automatic failed_replay_of(logic [7:0] seq);
    flit_bytes_t flit;
    flit = sent[seq];
    flit[1] = 8'($urandom);
    flit[2] = 8'h05;
    fill_crcs(flit);
    flit[130 + $urandom_range(120)] ^= 8'h04;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
  endtask

  task automatic replay_of(logic [7:0] seq, logic [1:0] expect_status, bit change_payload = 0);
    flit_bytes_t flit;
    flit = sent[seq];
    flit[1] = 8'($urandom);
    flit[2] = 8'h05;
    if (change_payload) begin
      flit[3 + $urandom_range(120)] ^= 8'h10;
    end
    fill_crcs(flit);
    send_flit(flit);
    directed.push_back(expect_status);
  endtask

  task automatic corrupt_original(logic [7:0] seq, logic [7:0] header_seq);
    flit_bytes_t flit;
    build_flit(sent[seq], seq, 8'($urandom), 8'h01);
    flit = sent[seq];
    flit[0] = header_seq;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    beat_in.valid <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic clear_at_decision(logic [7:0] seq, bit later);
    original(8'(seq - 3));
    original(8'(seq - 2));
    original(8'(seq - 1));
    gap_limit = 0;
    fork
      begin
        // Beat 0 comes at the first clock edge, the status 10 cycles later
        repeat (later ? 12 : 11) @(posedge clk);
        clear <= 1'b1;
        @(negedge clk);
        if ((later ? replay.valid : status.valid) !== 1'b1) begin
          $error("clear missed the cycle it is meant for");
          errors++;
        end
        @(posedge clk);
        clear <= 1'b0;
      end
      begin
        original(seq);
        idle_cycle(0);
      end
    join
    gap_limit = 1;
    original(8'(seq + 1));
    original(8'(seq + 2));
    settle();
    pulse_nak(8'(seq - 1));
    replay_of(seq, REPLAY_NOT_SEEN);
    replay_of(8'(seq + 1), REPLAY_MATCH);
    replay_of(8'(seq + 2), REPLAY_MATCH);
    original(8'(seq + 3));
    settle();
  endtask

  task automatic directed_cases();
    flit_bytes_t flit;
    int          mark;
    directed_on = 1;
    gap_limit = 1;

    start_case("ack_nak_fields");
    // Replays with new ack/nak fields match, a changed payload does not
    for (int s = 0; s < 10; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd4);
    replay_of(8'd5, REPLAY_MATCH);
    replay_of(8'd6, REPLAY_MATCH);
    replay_of(8'd7, REPLAY_MATCH);
    replay_of(8'd8, REPLAY_MISMATCH, 1);
    replay_of(8'd9, REPLAY_MATCH);
    original(8'd10);
    original(8'd11);
    settle();
    pulse_nak(8'd9);
    replay_of(8'd10, REPLAY_MATCH);
    replay_of(8'd11, REPLAY_MATCH);
    original(8'd12);
    settle();

    start_case("nak_events");
    // NAK events only from good, synchronized flits with the NAK and valid bits
    original(8'd13, 8'h03);
    original(8'd14, 8'h01);
    original(8'd15, 8'h02);
    build_flit(flit, 8'd16, 8'h77, 8'h03);
    flit[40] ^= 8'h01;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
    build_flit(flit, 8'd16, 8'h78, 8'h03);
    send_flit(flit, 0);
    directed.push_back(REPLAY_NONE);
    original(8'd16, 8'h07);
    settle();

    start_case("corrupt_header");
    // Corrupted header: the entry after the newest original loses its valid bit, and the lost
    // flit's replay ends the window
    for (int s = 17; s < 22; s++) begin
      original(8'(s));
    end
    corrupt_original(8'd22, 8'd19);
    settle();
    pulse_nak(8'd18);
    replay_of(8'd19, REPLAY_MATCH);
    replay_of(8'd20, REPLAY_MATCH);
    replay_of(8'd21, REPLAY_MATCH);
    replay_of(8'd22, REPLAY_NOT_SEEN);
    original(8'd23);
    settle();

    start_case("crc_failed_a_lap_later");
    // Flit 5 good, 256 flits later a new flit 5 fails its CRC: its replay is not seen
    core_reset();
    for (int s = 0; s < 261; s++) begin
      original(8'(s));
    end
    build_flit(flit, 8'd5, 8'($urandom), 8'h01);
    flit[200] ^= 8'h40;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
    settle();
    pulse_nak(8'd4);
    replay_of(8'd5, REPLAY_NOT_SEEN);
    original(8'd6);
    original(8'd7);
    build_flit(flit, 8'd8, 8'($urandom), 8'h01);
    flit[20] ^= 8'h02;
    send_flit(flit);
    directed.push_back(REPLAY_NONE);
    original(8'd9);
    original(8'd10);
    settle();
    pulse_nak(8'd7);
    replay_of(8'd8, REPLAY_NOT_SEEN);
    replay_of(8'd9, REPLAY_MATCH);
    replay_of(8'd10, REPLAY_MATCH);
    original(8'd11);
    settle();

    start_case("sequence_wrap");
    // Sequence wrap inside the window
    for (int s = 250; s < 260; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd251);
    for (int s = 252; s < 260; s++) begin
      replay_of(8'(s), REPLAY_MATCH);
    end
    original(8'd4);
    settle();

    start_case("word_reset");
    // Replays after a word-domain reset: entries from before it read as not seen
    for (int s = 100; s < 111; s++) begin
      original(8'(s));
    end
    settle();
    pulse_clear();
    pulse_nak(8'd100);
    original(8'd101);
    original(8'd102);
    original(8'd103);
    original(8'd104);
    original(8'd107);
    settle();
    pulse_nak(8'd104);
    replay_of(8'd105, REPLAY_NOT_SEEN);
    replay_of(8'd106, REPLAY_NOT_SEEN);
    replay_of(8'd107, REPLAY_MATCH);
    original(8'd108);
    settle();

    start_case("core_reset");
    // The same after a core reset
    for (int s = 120; s < 131; s++) begin
      original(8'(s));
    end
    settle();
    core_reset();
    original(8'd124);
    original(8'd127);
    settle();
    pulse_nak(8'd124);
    replay_of(8'd125, REPLAY_NOT_SEEN);
    replay_of(8'd126, REPLAY_NOT_SEEN);
    replay_of(8'd127, REPLAY_MATCH);
    original(8'd128);
    settle();

    start_case("back_to_back");
    // Back to back: replay of the original just written
    gap_limit = 0;
    original(8'd140);
    original(8'd141);
    // The NAK lands in the cycle of the original's status and applies after it
    fork
      begin
        repeat (2) @(posedge clk);
        pulse_nak(8'd140);
      end
      replay_of(8'd141, REPLAY_MATCH);
    join
    original(8'd142);
    settle();

    start_case("clear_at_decision");
    // A clear in the cycle of an original's status, and in the cycle after, undoes its record
    clear_at_decision(8'd153, 0);
    clear_at_decision(8'd160, 1);

    start_case("stray_beats");
    // Stray beats: a held beat 7, and beats after an abort, leave the record alone
    // The second case puts beat 4 of the discarded flit in the cycle of the status
    // of flit 171, where a read would meet its history write. The abort, in an idle cycle and so
    // no drop beat, drops flit 172 without clearing an entry; its replay lies outside the window
    // and is taken as an original.
    gap_limit = 0;
    original(8'd170);
    repeat (2) @(posedge clk);
    original(8'd171);
    build_flit(flit, 8'd172, 8'h00, 8'h01);
    send_flit(flit, 1, 1);
    idle_cycle(1);
    send_flit(flit, 1, 8, 4);
    gap_limit = 1;
    settle();
    pulse_nak(8'd169);
    replay_of(8'd170, REPLAY_MATCH);
    replay_of(8'd171, REPLAY_MATCH);
    sent[172] = flit;
    replay_of(8'd172, REPLAY_NONE);
    original(8'd173);
    settle();

    start_case("unsynchronized_crc_error");
    // An unsynchronized flit with a CRC error clears no valid bit
    core_reset();
    for (int s = 0; s < 266; s++) begin
      original(8'(s));
    end
    build_flit(flit, 8'd10, 8'($urandom), 8'h01);
    flit[60] ^= 8'h08;
    send_flit(flit, 0);
    directed.push_back(REPLAY_NONE);
    settle();
    pulse_nak(8'd9);
    flit = sent[10];
    send_flit(flit);
    directed.push_back(REPLAY_MATCH);
    original(8'd11);
    settle();

    start_case("two_crc_failed");
    // Two originals in a row fail their CRC a lap later: neither replay is compared with the
    // previous lap
    core_reset();
    for (int s = 0; s < 266; s++) begin
      original(8'(s));
    end
    mark = mismatch_events;
    failed_original(8'd10);
    failed_original(8'd11);
    original(8'd12);
    settle();
    pulse_nak(8'd9);
    replay_of(8'd10, REPLAY_NOT_SEEN);
    replay_of(8'd11, REPLAY_NOT_SEEN);
    replay_of(8'd12, REPLAY_MATCH);
    original(8'd13);
    settle();
    no_mismatch_since(mark, "two CRC-failed originals");

    start_case("three_crc_failed");
    // Three in a row, with the NAK before the next good original: the window holds all three
    for (int s = 14; s < 21; s++) begin
      original(8'(s));
    end
    mark = mismatch_events;
    failed_original(8'd21);
    failed_original(8'd22);
    failed_original(8'd23);
    settle();
    pulse_nak(8'd20);
    replay_of(8'd21, REPLAY_NOT_SEEN);
    replay_of(8'd22, REPLAY_NOT_SEEN);
    replay_of(8'd23, REPLAY_NOT_SEEN);
    original(8'd24);
    original(8'd25);
    settle();
    pulse_nak(8'd23);
    replay_of(8'd24, REPLAY_MATCH);
    replay_of(8'd25, REPLAY_MATCH);
    original(8'd26);
    settle();
    no_mismatch_since(mark, "three CRC-failed originals");

    // Lost originals while the window is armed
    // design_review.rst H2, as given: after the first lap 60 to 63 arrive good, a NAK of 61 brings
    // replays of 62 and 63, which match, and the window stays armed; 64 fails its CRC, 65 is good
    // and disarms, and a NAK of 63 brings a replay of 64, which must read original-not-seen
    start_case("h2_crc_failed_while_armed");
    mark = mismatch_events;
    for (int s = 60; s < 64; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd61);
    replay_of(8'd62, REPLAY_MATCH);
    replay_of(8'd63, REPLAY_MATCH);
    failed_original(8'd64);
    original(8'd65);
    settle();
    pulse_nak(8'd63);
    replay_of(8'd64, REPLAY_NOT_SEEN);
    original(8'd66);
    settle();
    no_mismatch_since(mark, "H2");

    // Two and three in a row while armed
    start_case("two_crc_failed_while_armed");
    mark = mismatch_events;
    for (int s = 70; s < 74; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd71);
    replay_of(8'd72, REPLAY_MATCH);
    replay_of(8'd73, REPLAY_MATCH);
    failed_original(8'd74);
    failed_original(8'd75);
    original(8'd76);
    settle();
    pulse_nak(8'd73);
    replay_of(8'd74, REPLAY_NOT_SEEN);
    replay_of(8'd75, REPLAY_NOT_SEEN);
    replay_of(8'd76, REPLAY_MATCH);
    original(8'd77);
    settle();
    no_mismatch_since(mark, "two CRC-failed originals while armed");

    start_case("three_crc_failed_while_armed");
    mark = mismatch_events;
    for (int s = 80; s < 84; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd81);
    replay_of(8'd82, REPLAY_MATCH);
    replay_of(8'd83, REPLAY_MATCH);
    failed_original(8'd84);
    failed_original(8'd85);
    failed_original(8'd86);
    original(8'd87);
    settle();
    pulse_nak(8'd83);
    replay_of(8'd84, REPLAY_NOT_SEEN);
    replay_of(8'd85, REPLAY_NOT_SEEN);
    replay_of(8'd86, REPLAY_NOT_SEEN);
    replay_of(8'd87, REPLAY_MATCH);
    original(8'd88);
    settle();
    no_mismatch_since(mark, "three CRC-failed originals while armed");

    // The rule's limit: two lost while armed and a NAK of the newest original before any good one.
    // The window holds 94 alone, so the replay of 95 is taken as an original; neither compares with
    // the previous lap.
    start_case("crc_failed_while_armed_nak_before_good");
    mark = mismatch_events;
    for (int s = 90; s < 94; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd91);
    replay_of(8'd92, REPLAY_MATCH);
    replay_of(8'd93, REPLAY_MATCH);
    failed_original(8'd94);
    failed_original(8'd95);
    settle();
    pulse_nak(8'd93);
    replay_of(8'd94, REPLAY_NOT_SEEN);
    replay_of(8'd95, REPLAY_NONE);
    original(8'd96);
    settle();
    pulse_nak(8'd95);
    replay_of(8'd96, REPLAY_MATCH);
    original(8'd97);
    settle();
    no_mismatch_since(mark, "lost while armed, NAK before a good original");

    // A CRC-failed flit while armed that was a replay clears entry 106, of the previous lap; the
    // original 106 then fails too and clears 107, which the good 107 writes again
    start_case("failed_replay_while_armed");
    mark = mismatch_events;
    for (int s = 100; s < 106; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd101);
    failed_replay_of(8'd103);
    replay_of(8'd103, REPLAY_MATCH);
    replay_of(8'd104, REPLAY_MATCH);
    replay_of(8'd105, REPLAY_MATCH);
    failed_original(8'd106);
    original(8'd107);
    settle();
    pulse_nak(8'd105);
    replay_of(8'd106, REPLAY_NOT_SEEN);
    replay_of(8'd107, REPLAY_MATCH);
    original(8'd108);
    settle();
    no_mismatch_since(mark, "failed replay while armed");

    // Originals dropped by framing while not armed, back to back with the flit before: after one
    // beat, after two with the beats for the rest, after seven, and at the first word (the drop
    // beat alone, in the cycle after the last beat of the flit before, so that flit's status comes
    // 2 cycles after it)
    start_case("drops_not_armed");
    gap_limit = 0;
    mark = mismatch_events;
    for (int s = 110; s < 114; s++) begin
      original(8'(s));
    end
    dropped_original(8'd114, 1);
    original(8'd115);
    dropped_original(8'd116, 2, 5);
    original(8'd117);
    dropped_original(8'd118, 7);
    original(8'd119);
    dropped_original(8'd120, 0);
    original(8'd121);
    gap_limit = 1;
    settle();
    pulse_nak(8'd113);
    replay_of(8'd114, REPLAY_NOT_SEEN);
    replay_of(8'd115, REPLAY_MATCH);
    replay_of(8'd116, REPLAY_NOT_SEEN);
    replay_of(8'd117, REPLAY_MATCH);
    replay_of(8'd118, REPLAY_NOT_SEEN);
    replay_of(8'd119, REPLAY_MATCH);
    replay_of(8'd120, REPLAY_NOT_SEEN);
    replay_of(8'd121, REPLAY_MATCH);
    original(8'd122);
    settle();
    no_mismatch_since(mark, "originals dropped while not armed");

    // Drops while armed: a replay dropped in the window clears entry 135, of the previous lap; the
    // original 135 is dropped while the window is still armed and clears 136, which the good 136
    // writes again
    start_case("drops_armed");
    mark = mismatch_events;
    for (int s = 130; s < 135; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd131);
    build_flit(flit, 8'd132, 8'h00, 8'h05);
    send_flit(flit, 1, 3);
    drop_beat();
    step_beats(4);
    replay_of(8'd132, REPLAY_MATCH);
    replay_of(8'd133, REPLAY_MATCH);
    replay_of(8'd134, REPLAY_MATCH);
    dropped_original(8'd135, 4, 3);
    original(8'd136);
    settle();
    pulse_nak(8'd134);
    replay_of(8'd135, REPLAY_NOT_SEEN);
    replay_of(8'd136, REPLAY_MATCH);
    original(8'd137);
    settle();
    no_mismatch_since(mark, "originals dropped while armed");

    // Drops next to CRC failures, each in the cycle after the last beat of a failed flit, not
    // armed and armed
    start_case("drops_next_to_crc_failures");
    gap_limit = 0;
    mark = mismatch_events;
    for (int s = 140; s < 144; s++) begin
      original(8'(s));
    end
    failed_original(8'd144);
    dropped_original(8'd145, 0);
    dropped_original(8'd146, 2);
    failed_original(8'd147);
    original(8'd148);
    gap_limit = 1;
    settle();
    pulse_nak(8'd143);
    replay_of(8'd144, REPLAY_NOT_SEEN);
    replay_of(8'd145, REPLAY_NOT_SEEN);
    replay_of(8'd146, REPLAY_NOT_SEEN);
    replay_of(8'd147, REPLAY_NOT_SEEN);
    replay_of(8'd148, REPLAY_MATCH);
    original(8'd149);
    for (int s = 150; s < 154; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd151);
    replay_of(8'd152, REPLAY_MATCH);
    replay_of(8'd153, REPLAY_MATCH);
    gap_limit = 0;
    failed_original(8'd154);
    dropped_original(8'd155, 0);
    failed_original(8'd156);
    original(8'd157);
    gap_limit = 1;
    settle();
    pulse_nak(8'd153);
    replay_of(8'd154, REPLAY_NOT_SEEN);
    replay_of(8'd155, REPLAY_NOT_SEEN);
    replay_of(8'd156, REPLAY_NOT_SEEN);
    replay_of(8'd157, REPLAY_MATCH);
    original(8'd158);
    settle();
    no_mismatch_since(mark, "drops next to CRC failures");

    // Two drop beats in consecutive cycles, not armed and armed
    start_case("drop_beats_back_to_back");
    mark = mismatch_events;
    for (int s = 160; s < 164; s++) begin
      original(8'(s));
    end
    gap_limit = 0;
    dropped_original(8'd164, 7);
    dropped_original(8'd165, 0);
    original(8'd166);
    gap_limit = 1;
    settle();
    pulse_nak(8'd163);
    replay_of(8'd164, REPLAY_NOT_SEEN);
    replay_of(8'd165, REPLAY_NOT_SEEN);
    replay_of(8'd166, REPLAY_MATCH);
    original(8'd167);
    for (int s = 170; s < 174; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd171);
    replay_of(8'd172, REPLAY_MATCH);
    replay_of(8'd173, REPLAY_MATCH);
    gap_limit = 0;
    dropped_original(8'd174, 0);
    dropped_original(8'd175, 0);
    original(8'd176);
    gap_limit = 1;
    settle();
    pulse_nak(8'd173);
    replay_of(8'd174, REPLAY_NOT_SEEN);
    replay_of(8'd175, REPLAY_NOT_SEEN);
    replay_of(8'd176, REPLAY_MATCH);
    original(8'd177);
    settle();
    no_mismatch_since(mark, "drop beats back to back");

    // The replay of a dropped flit right behind its drop beat: the drop beat comes in the cycle
    // after the last beat of 182, the replay's first beat in the cycle after it, and the NAK of 182
    // between, so the valid bit read of the replay is the earliest after the clear
    start_case("replay_right_after_a_drop");
    mark = mismatch_events;
    original(8'd180);
    original(8'd181);
    settle();
    gap_limit = 0;
    original(8'd182);
    fork
      begin
        repeat (3) @(posedge clk);
        pulse_nak(8'd182);
      end
      begin
        dropped_original(8'd183, 0);
        replay_of(8'd183, REPLAY_NOT_SEEN);
      end
    join
    gap_limit = 1;
    original(8'd184);
    settle();
    no_mismatch_since(mark, "replay right after a drop");

    // Aborts that are no drop beat clear no entry, as the interface has it: an abort in an idle
    // cycle after one beat and after two, and the abort on the next flit's first beat after seven.
    // Each replay is compared with the previous lap's entry.
    start_case("aborts_that_are_no_drop_beat");
    gap_limit = 0;
    mark = mismatch_events;
    for (int s = 190; s < 194; s++) begin
      original(8'(s));
    end
    aborted_original(8'd194, 1);
    original(8'd195);
    aborted_original(8'd196, 2);
    original(8'd197);
    aborted_original(8'd198, 7, 0);
    original(8'd199, 8'h01, 1);
    original(8'd200);
    gap_limit = 1;
    settle();
    pulse_nak(8'd193);
    replay_of(8'd194, REPLAY_MISMATCH);
    replay_of(8'd195, REPLAY_MATCH);
    replay_of(8'd196, REPLAY_MISMATCH);
    replay_of(8'd197, REPLAY_MATCH);
    replay_of(8'd198, REPLAY_MISMATCH);
    replay_of(8'd199, REPLAY_MATCH);
    replay_of(8'd200, REPLAY_MATCH);
    original(8'd201);
    settle();
    no_mismatch_since(mark, "aborts that are no drop beat", 3);

    // Nor is the drop beat of an unsynchronized flit a lost original: the window after it ends at 53
    start_case("unsynchronized_drop");
    for (int s = 50; s < 54; s++) begin
      original(8'(s));
    end
    dropped_original(8'd54, 3, 0, 0);
    idle_cycle(0);
    settle();
    pulse_nak(8'd52);
    replay_of(8'd53, REPLAY_MATCH);
    original(8'd54);
    settle();

    // Drop beats after a core reset, before any good original, clear nothing that matters
    start_case("drops_before_first_original");
    core_reset();
    dropped_original(8'd9, 0);
    dropped_original(8'd9, 2);
    idle_cycle(0);
    for (int s = 10; s < 14; s++) begin
      original(8'(s));
    end
    settle();
    pulse_nak(8'd11);
    replay_of(8'd12, REPLAY_MATCH);
    replay_of(8'd13, REPLAY_MATCH);
    original(8'd14);
    settle();

    if (directed.size() != 0) begin
      $error("%0d directed expectations left over", directed.size());
      errors++;
    end
    directed_on = 0;
  endtask

  // Random traffic: the sender replays after NAKs, with corruption, aborts, clears and resets
  longint nak_due [$];
  logic [7:0] nak_value [$];

  always @(posedge clk) begin
    if (nak_due.size() != 0 && nak_due[0] <= cycle) begin
      void'(nak_due.pop_front());
      nak_in_valid <= 1'b1;
      nak_in_seq <= nak_value.pop_front();
    end else if (!directed_on) begin
      nak_in_valid <= 1'b0;
    end
  end

  task automatic random_traffic(int flits);
    logic [7:0] next_seq;
    logic [7:0] replay_seq;
    int         replays_left;
    int         kind;
    bit         abort_next;
    bit         drop_sync;
    flit_bytes_t flit;

    // Flits the sender holds but this direction never recorded
    for (int s = 0; s < 256; s++) begin
      build_flit(sent[s], 8'(s), 8'($urandom), 8'h01);
    end
    next_seq = 8'($urandom);
    replays_left = 0;
    abort_next = 0;
    for (int n = 0; n < flits; n++) begin
      gap_limit = (n % 200 < 100) ? 0 : 2;
      kind = $urandom_range(99);

      // NAK from the other direction, at a random cycle near the next flits
      if (kind < 6) begin
        nak_due.push_back(cycle + $urandom_range(14));
        nak_value.push_back(8'(next_seq - 1 - $urandom_range(6)));
        replay_seq = 8'(next_seq - $urandom_range(6));
        replays_left = $urandom_range(8);
      end
      if (kind == 6) begin
        fork
          begin
            repeat ($urandom_range(14)) @(posedge clk);
            clear <= 1'b1;
            repeat (1 + $urandom_range(2)) @(posedge clk);
            clear <= 1'b0;
          end
        join_none
      end

      if (replays_left != 0) begin
        flit = sent[replay_seq];
        flit[1] = 8'($urandom);
        flit[2] = 8'h05;
        if ($urandom_range(9) == 0) begin
          flit[3 + $urandom_range(250)] ^= 8'h01;
        end
        replay_seq++;
        replays_left--;
      end else begin
        build_flit(sent[next_seq], next_seq, 8'($urandom), 8'($urandom_range(7)));
        flit = sent[next_seq];
        next_seq++;
      end
      fill_crcs(flit);
      if (kind >= 90) begin
        flit[$urandom_range(255)] ^= 8'(1 << $urandom_range(7));
      end
      if (kind == 9 && n % 10 == 0) begin
        core_reset();
      end
      // A dropped flit, mostly as the lane map sends it: some of its beats, the drop beat, at times
      // a second drop beat in the next cycle (kind 12), and at times beats for the rest. Otherwise
      // it ends by an abort that is no drop beat, in an idle cycle or on the next flit's first beat.
      if ((kind == 7 || kind == 12) && $urandom_range(4) != 0) begin
        drop_sync = $urandom_range(5) != 0;
        send_flit(flit, drop_sync, $urandom_range(7));
        drop_beat(drop_sync);
        if (kind == 12) begin
          drop_beat(1);
        end
        step_beats($urandom_range(2));
      end else if (kind == 7 || kind == 12) begin
        send_flit(flit, $urandom_range(3) != 0, 1 + $urandom_range(6));
        abort_next = $urandom_range(1);
        if (!abort_next) begin
          idle_cycle(1);
        end
      end else begin
        send_flit(flit, kind != 8, 8, 0, abort_next);
        abort_next = 0;
      end

      // Stray beats: the last beat held, or beats after an abort
      if (kind == 10) begin
        repeat (1 + $urandom_range(2)) @(posedge clk);
      end
      if (kind == 11) begin
        idle_cycle(1);
        send_flit(flit, 1, 8, 1 + $urandom_range(6));
      end
    end
    settle();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    bad_output = $test$plusargs("bad_output");

    rst_n = 1'b0;
    clear = 1'b0;
    nak_in_valid = 1'b0;
    nak_in_seq = '0;
    beat_in = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    settle();

    directed_cases();
    start_case("random");
    lost_armed = 0;
    random_traffic(6000);

    if (counts[REPLAY_MATCH] < 100 || counts[REPLAY_MISMATCH] < 20 || counts[REPLAY_NOT_SEEN] < 20
        || nak_with_decision < 5 || clear_near_decision < 2 || naks_out < 100 || lost_by_crc < 20
        || lost_by_drop < 10 || lost_armed < 20 || aborts_not_taken < 5) begin
      $error("coverage short: %0d match, %0d mismatch, %0d not seen, %0d NAKs in a decision cycle, %0d clears next to a decision, %0d NAKs out, %0d lost originals by CRC, %0d by drops, %0d of them in the random run while armed, %0d aborts that are no drop beat",
             counts[REPLAY_MATCH], counts[REPLAY_MISMATCH], counts[REPLAY_NOT_SEEN], nak_with_decision,
             clear_near_decision, naks_out, lost_by_crc, lost_by_drop, lost_armed, aborts_not_taken);
      errors++;
    end
    end_case();
    foreach (case_names[n]) begin
      if (case_errors[n] == 0) begin
        $display("tb_replay case %s: PASS", case_names[n]);
      end else begin
        $display("tb_replay case %s: FAIL, %0d errors", case_names[n], case_errors[n]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "tb_replay: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("tb_replay: PASS, %0d flits: %0d original or unclassified, %0d match, %0d mismatch, %0d not seen; %0d NAKs out, %0d NAKs in a decision cycle, %0d clears next to a decision; lost originals %0d by CRC and %0d by drops, %0d of them while armed in the random run; %0d aborts that are no drop beat",
             checks, counts[REPLAY_NONE], counts[REPLAY_MATCH], counts[REPLAY_MISMATCH], counts[REPLAY_NOT_SEEN],
             naks_out, nak_with_decision, clear_near_decision, lost_by_crc, lost_by_drop, lost_armed, aborts_not_taken);
    $finish;
  end

endmodule
