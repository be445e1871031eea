// Unit test of d2d_replay_match behind d2d_flit_asm: directed replay cases and a random run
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
    if (model_lo == model_expected) begin
      return seq == model_lo;
    end
    return 8'(seq - model_lo) <= 8'(model_newest - model_lo);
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
    bit          good;
    bit          sync;
    logic [7:0]  seq;
    logic [7:0]  ack_seq;
    logic [7:0]  flags;
    logic [31:0] signature;
  } flit_result_t;

  typedef struct {
    longint     due;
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
          $error("cycle %0d: replay %b/%0d, expected status %0d", cycle, replay.valid, seen, outcome.status);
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
      if (decisions.size() != 0 && decisions[0].due == cycle) begin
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
        outcome.status = REPLAY_NONE;
        outcome.nak = flit.good && flit.flags[0] && flit.flags[1];
        outcome.nak_seq = flit.ack_seq;
        if (!flit.good) begin
          if (flit.sync && !model_armed && model_recorded) begin
            model_valid[model_expected] = 0;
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
      if (beat_in.valid && beat_in.first) begin
        in_flit = 1;
        first_sync = beat_in.sync;
      end else if (beat_in.abort && !beat_in.valid) begin
        in_flit = 0;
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
                           input int start = 0);
    for (int index = start; index < length; index++) begin
      repeat ($urandom_range(gap_limit)) idle_cycle(0);
      @(posedge clk);
      beat_in.valid <= 1'b1;
      beat_in.first <= index == 0;
      beat_in.last <= index == 7;
      beat_in.index <= 3'(index);
      beat_in.sync <= sync;
      beat_in.ovr <= 1'b0;
      beat_in.abort <= 1'b0;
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

  task automatic original(logic [7:0] seq, logic [7:0] flags = 8'h01);
    build_flit(sent[seq], seq, 8'($urandom), flags);
    send_flit(sent[seq]);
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
    build_flit(sent[seq], seq, 8'($urandom), 8'h01);
    sent[seq][0] = header_seq;
    send_flit(sent[seq]);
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
    directed_on = 1;
    gap_limit = 1;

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

    // Corrupted header: the entry after the newest original loses its valid bit
    for (int s = 17; s < 22; s++) begin
      original(8'(s));
    end
    corrupt_original(8'd22, 8'd19);
    settle();
    pulse_nak(8'd18);
    replay_of(8'd19, REPLAY_MATCH);
    replay_of(8'd20, REPLAY_MATCH);
    replay_of(8'd21, REPLAY_MATCH);
    original(8'd22);
    settle();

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

    // A clear in the cycle of an original's status, and in the cycle after, undoes its record
    clear_at_decision(8'd153, 0);
    clear_at_decision(8'd160, 1);

    // Stray beats: a held beat 7, and beats after an abort, leave the record alone
    // The second case puts beat 4 of the discarded flit in the cycle of the status
    // of flit 171, where a read would meet its history write.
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
    original(8'd172);
    settle();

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
    flit_bytes_t flit;

    // Flits the sender holds but this direction never recorded
    for (int s = 0; s < 256; s++) begin
      build_flit(sent[s], 8'(s), 8'($urandom), 8'h01);
    end
    next_seq = 8'($urandom);
    replays_left = 0;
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
      if (kind == 7) begin
        send_flit(flit, 1, 1 + $urandom_range(6));
        idle_cycle(1);
      end else begin
        send_flit(flit, kind != 8);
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
    random_traffic(6000);

    if (counts[REPLAY_MATCH] < 100 || counts[REPLAY_MISMATCH] < 20 || counts[REPLAY_NOT_SEEN] < 20
        || nak_with_decision < 5 || clear_near_decision < 2 || naks_out < 100) begin
      $error("coverage short: %0d match, %0d mismatch, %0d not seen, %0d NAKs in a decision cycle, %0d clears next to a decision, %0d NAKs out",
             counts[REPLAY_MATCH], counts[REPLAY_MISMATCH], counts[REPLAY_NOT_SEEN], nak_with_decision,
             clear_near_decision, naks_out);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_replay: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("tb_replay: PASS, %0d flits: %0d original or unclassified, %0d match, %0d mismatch, %0d not seen; %0d NAKs out, %0d NAKs in a decision cycle, %0d clears next to a decision",
             checks, counts[REPLAY_NONE], counts[REPLAY_MATCH], counts[REPLAY_MISMATCH], counts[REPLAY_NOT_SEEN],
             naks_out, nak_with_decision, clear_near_decision);
    $finish;
  end

endmodule
