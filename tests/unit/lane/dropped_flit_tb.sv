// Lane map, descrambler and flit assembler with broken valid-lane codes in mid-traffic. The bench
// scrambles as the transmitter does, one beat per flit beat sent, and checks every flit after a
// broken one: synchronized with good CRCs and its data where the LFSRs stay in step, unsynchronized
// up to the next retrain exit where they may not (doc/plan.rst, "Synchronized state"). At the
// descrambler output, the beats that the replay stage reads, every flit dropped while the direction
// is synchronized must show as exactly one beat with valid, abort and sync, and no beat with the
// abort may carry first, last or an index.
// Without +in_step every broken flit comes right after a retrain exit. With +in_step the broken
// flits follow each other with no retrain exit between them, but after those that clear sync.
`timescale 1ps/1ps
module dropped_flit_tb;

  import flit_ref_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [287:0]          in_word = '0;
  logic                  in_marker = 1'b0;
  logic                  msg_is_retrain = 1'b0;
  d2d_pkg::lane_map_t    msg_map = '0;
  d2d_pkg::lane_map_t    cfg_map = '0;
  d2d_pkg::beat_t        map_beat;
  logic                  lfsr_reset;
  d2d_pkg::lane_map_t    active_map;
  logic                  sync;
  logic                  ev_framing_error;
  logic                  ev_lost;
  d2d_pkg::beat_t        beat;
  d2d_pkg::flit_status_t status;
  bit                    in_step = $test$plusargs("in_step");
  string                 bench_name;

  d2d_lane_map u_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_marker       (in_marker),
    .in_restart      (1'b0),
    .ovr_applied     (1'b0),
    .ovr_active      (1'b0),
    .cfg_map         (cfg_map),
    .msg_map         (msg_map),
    .msg_is_retrain  (msg_is_retrain),
    .beat            (map_beat),
    .lfsr_reset      (lfsr_reset),
    .active_map      (active_map),
    .sync            (sync),
    .ev_framing_error(ev_framing_error),
    .ev_lost         (ev_lost)
  );

  d2d_descramble u_descr (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (map_beat),
    .lfsr_reset (lfsr_reset),
    .beat_out   (beat)
  );

  d2d_flit_asm u_flit (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (beat),
    .timestamp  (48'd0),
    .active_map (active_map),
    .status     (status)
  );

  always #370 clk = !clk;

  initial begin
    #(64'd400_000_000);
    $fatal(1, "watchdog: dropped_flit_tb did not finish");
  end

  // Transmitter scrambler, one LFSR per beat lane
  logic [22:0] tx_state [32];

  task automatic tx_reseed();
    for (int i = 0; i < 32; i++) begin
      tx_state[i] = 23'h1DBFBC ^ {5'(i), 18'd0};
    end
  endtask

  function automatic logic [255:0] tx_scramble(input logic [255:0] data);
    logic [255:0] result;
    logic         feedback;
    result = data;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 8; k++) begin
        result[8*i + k] = data[8*i + k] ^ tx_state[i][22];
        feedback = tx_state[i][22] ^ tx_state[i][20] ^ tx_state[i][15] ^ tx_state[i][7] ^ tx_state[i][4]
                   ^ tx_state[i][1];
        tx_state[i] = {tx_state[i][21:0], feedback};
      end
    end
    return result;
  endfunction

  // The transmitter's map: full width, or degrade on the lower or upper half
  logic [1:0] tx_width = 2'b00;

  function automatic logic tx_half();
    return (tx_width == 2'b01) || (tx_width == 2'b10);
  endfunction

  // What the bench expects of the direction: synchronized, and LFSRs in step with the transmitter's
  logic expect_sync = 1'b0;
  logic expect_in_step = 1'b1;

  // Flits that must come out whole, in order, and what was seen
  typedef struct {
    logic [7:0]   seq;
    logic         sync;
    logic         in_step;
    logic [255:0] beats [8];
  } flit_expect_t;

  flit_expect_t expected [$];
  int           errors = 0;
  int           flits_checked = 0;
  int           framing_errors = 0;
  int           framing_expected = 0;
  int           aborts = 0;
  int           aborts_expected = 0;
  int           sent_seq = 0;
  int           cases_run = 0;

  // One lane word: 32 data bytes on lanes 0 to 31, noise on the spares and the track lane
  function automatic logic [287:0] make_word(input logic [255:0] lanes, input logic [7:0] code);
    logic [287:0] word;
    word[255:0] = lanes;
    word[8*32 +: 16] = 16'($urandom);
    word[8*34 +: 8] = code;
    word[8*35 +: 8] = 8'($urandom);
    return word;
  endfunction

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic word(input logic [287:0] value, input logic marker);
    in_valid = 1'b1;
    in_word = value;
    in_marker = marker;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_marker = 1'b0;
    in_word = {9{$urandom}};
    if ($urandom % 4 == 0) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic idle(input int count);
    for (int n = 0; n < count; n++) begin
      word(make_word(noise(), d2d_pkg::VALID_IDLE), 1'b0);
    end
  endtask

  // One idle word whose valid-lane code is broken into `code`
  task automatic broken_idle(input logic [7:0] code);
    word(make_word(noise(), code), 1'b0);
  endtask

  // A retrain exit, marked on an idle word, for the next flit
  task automatic retrain_exit();
    msg_is_retrain = 1'b1;
    word(make_word(noise(), d2d_pkg::VALID_IDLE), 1'b1);
    msg_is_retrain = 1'b0;
    idle(1);
  endtask

  // A map update to `width`, marked on an idle word, for the next flit
  task automatic map_update(input logic [1:0] width);
    msg_map = '0;
    msg_map.width = width;
    word(make_word(noise(), d2d_pkg::VALID_IDLE), 1'b1);
    msg_map = '0;
    idle(1);
  endtask

  // One flit in the transmitter's map. bad_word >= 0 replaces that word's valid-lane code with
  // bad_code; the transmitter's LFSRs advance over the whole flit either way. A whole flit must
  // arrive, with the sync and in-step state that the bench expects.
  // reseed: the switch flit of a retrain exit; new_width: the switch flit of a map update.
  task automatic flit(input int bad_word, input logic [7:0] bad_code, input logic reseed, input int new_width);
    flit_bytes_t  bytes;
    flit_expect_t e;
    logic [255:0] data;
    logic [255:0] lanes;
    logic [7:0]   code;
    int           index;
    if (new_width >= 0) begin
      tx_width = 2'(new_width);
    end
    build_flit(bytes, 8'(sent_seq), 8'($urandom), 8'h01);
    e.seq = 8'(sent_seq);
    e.sync = expect_sync;
    e.in_step = expect_in_step;
    sent_seq++;
    if (reseed) begin
      tx_reseed();
    end
    index = 0;
    for (int b = 0; b < 8; b++) begin
      e.beats[b] = beat_data(bytes, b);
      data = tx_scramble(e.beats[b]);
      for (int part = 0; part < (tx_half() ? 2 : 1); part++) begin
        if (!tx_half()) begin
          lanes = data;
        end else begin
          lanes = noise();
          if (tx_width == 2'b01) begin
            lanes[127:0] = (part == 0) ? data[127:0] : data[255:128];
          end else begin
            lanes[255:128] = (part == 0) ? data[127:0] : data[255:128];
          end
        end
        code = (index == 0) ? d2d_pkg::VALID_FIRST : d2d_pkg::VALID_DATA;
        if (index == bad_word) begin
          code = bad_code;
        end
        word(make_word(lanes, code), 1'b0);
        index++;
      end
    end
    if (bad_word < 0) begin
      expected.push_back(e);
    end
  endtask

  task automatic good(input int count);
    for (int n = 0; n < count; n++) begin
      if ($urandom % 2 == 0) begin
        idle($urandom % 3);
      end
      flit(-1, 8'h00, 1'b0, -1);
    end
  endtask

  // Descrambled beats collected as the flit assembler does
  logic [255:0] seen_beats [8];
  logic         seen_open = 1'b0;
  logic [255:0] seen_queue [$][8];
  logic [255:0] one_flit [8];

  always @(posedge clk) begin
    if (rst_n) begin
      if (beat.valid && beat.first) begin
        seen_open <= 1'b1;
        seen_beats[0] <= beat.data;
      end else if (beat.abort) begin
        seen_open <= 1'b0;
      end else if (beat.valid && seen_open) begin
        seen_beats[beat.index] <= beat.data;
        if (beat.last) begin
          seen_open <= 1'b0;
          for (int b = 0; b < 7; b++) begin
            one_flit[b] = seen_beats[b];
          end
          one_flit[7] = beat.data;
          seen_queue.push_back(one_flit);
        end
      end
      if (ev_framing_error === 1'b1) begin
        framing_errors++;
      end
    end
  end

  // Dropped flits as the replay stage sees them
  always @(posedge clk) begin
    if (rst_n && beat.abort === 1'b1) begin
      if (beat.first !== 1'b0 || beat.last !== 1'b0 || beat.index !== 3'd0) begin
        errors++;
        $error("abort beat with first %b last %b index %0d", beat.first, beat.last, beat.index);
      end
      if (beat.valid !== 1'b1) begin
        errors++;
        $error("abort without a beat");
      end else if (beat.sync === 1'b1) begin
        aborts++;
      end
    end
  end

  // Every status pulse against the next expected flit
  always @(posedge clk) begin
    flit_expect_t e;
    logic [255:0] got [8];
    if (rst_n && status.valid === 1'b1) begin
      if (expected.size() == 0) begin
        errors++;
        $error("status of flit %0d with no flit expected", status.seq);
      end else begin
        e = expected.pop_front();
        got = seen_queue.pop_front();
        flits_checked++;
        if (status.sync !== e.sync) begin
          errors++;
          $error("flit %0d: sync %b, expected %b", e.seq, status.sync, e.sync);
        end
        if (e.in_step) begin
          if (status.seq !== e.seq || status.crc0_bad !== 1'b0 || status.crc1_bad !== 1'b0) begin
            errors++;
            $error("flit %0d: seq %0d crc0_bad %b crc1_bad %b", e.seq, status.seq, status.crc0_bad, status.crc1_bad);
          end
          for (int b = 0; b < 8; b++) begin
            if (got[b] !== e.beats[b]) begin
              errors++;
              $error("flit %0d beat %0d: data %h, expected %h", e.seq, b, got[b], e.beats[b]);
              break;
            end
          end
        end
      end
    end
  end

  // Check that every expected flit arrived, and the framing-error and dropped-flit counts
  task automatic settle(input string what);
    idle(8);
    repeat (8) @(posedge clk);
    #1;
    if (expected.size() != 0) begin
      errors++;
      $error("%s: %0d flits did not arrive", what, expected.size());
      expected.delete();
    end
    if (framing_errors != framing_expected) begin
      errors++;
      $error("%s: %0d framing errors, expected %0d", what, framing_errors, framing_expected);
      framing_errors = framing_expected;
    end
    if (aborts != aborts_expected) begin
      errors++;
      $error("%s: %0d dropped flits at the replay stage, expected %0d", what, aborts, aborts_expected);
      aborts = aborts_expected;
    end
    cases_run++;
    $display("dropped_flit_tb: %s: %0d flits checked, %0d errors so far", what, flits_checked, errors);
  endtask

  // Outcome of a break, as doc/plan.rst "Synchronized state" gives it
  localparam int KEPT = 0;
  localparam int LOST = 1;
  localparam int CLEARED = 2;

  task automatic outcome(input int result);
    if (result == LOST) begin
      expect_sync = 1'b0;
      expect_in_step = 1'b0;
    end else if (result == CLEARED) begin
      expect_sync = 1'b0;
    end
  endtask

  task automatic resync();
    retrain_exit();
    expect_sync = 1'b1;
    expect_in_step = 1'b1;
    flit(-1, 8'h00, 1'b1, -1);
  endtask

  // Good flits after a break; then back to a synchronized direction in step
  task automatic after_break(input string what);
    good(4);
    if (!in_step || !expect_sync) begin
      resync();
    end
    settle(what);
  endtask

  // A broken flit among good ones, with the framing errors it counts and its outcome. It reaches
  // the replay stage as a dropped flit where the direction was synchronized.
  task automatic case_run(input int bad_word, input logic [7:0] bad_code, input int counts, input int result,
                          input string what);
    if (!in_step) begin
      resync();
    end
    good(1);
    aborts_expected += expect_sync ? 1 : 0;
    flit(bad_word, bad_code, 1'b0, -1);
    framing_expected += counts;
    outcome(result);
    after_break(what);
  endtask

  // A broken idle word between good flits. dropped: flits that reach the replay stage, one for a
  // first code, whose flit the next idle word breaks
  task automatic idle_run(input logic [7:0] bad_code, input int counts, input int dropped, input int result,
                          input string what);
    if (!in_step) begin
      resync();
    end
    good(1);
    idle(2);
    aborts_expected += expect_sync ? dropped : 0;
    broken_idle(bad_code);
    framing_expected += counts;
    outcome(result);
    idle(2);
    after_break(what);
  endtask

  // The switch flit of a retrain exit broken at bad_word. At its first word the exit is cancelled.
  task automatic switch_run(input int bad_word, input logic [7:0] bad_code, input int counts, input string what);
    if (!in_step) begin
      resync();
    end
    good(1);
    retrain_exit();
    aborts_expected += expect_sync ? 1 : 0;
    flit(bad_word, bad_code, 1'b1, -1);
    framing_expected += counts;
    if (bad_word == 0) begin
      outcome(LOST);
    end else begin
      expect_sync = 1'b1;
      expect_in_step = 1'b1;
    end
    after_break(what);
  endtask

  // The switch flit of a map update broken at its first word: the map applies to the next flit,
  // and sync clears where the words per beat change
  task automatic map_run(input logic [1:0] width, input logic [7:0] bad_code, input int counts, input string what);
    logic same;
    same = ((width == 2'b01) || (width == 2'b10)) == tx_half();
    if (!in_step) begin
      resync();
    end
    good(1);
    map_update(width);
    aborts_expected += expect_sync ? 1 : 0;
    flit(0, bad_code, 1'b0, int'(width));
    framing_expected += counts;
    outcome(same ? KEPT : LOST);
    after_break(what);
  endtask

  // A dropped flit followed at once by a flit whose first word is broken into a data or illegal
  // code: the second flit's words run on as the rest of the first, so both are lost, the first
  // alone reaches the replay stage, and the direction stays synchronized and in step
  task automatic pair_run(input logic [7:0] first_code, input int counts, input string what);
    if (!in_step) begin
      resync();
    end
    good(1);
    aborts_expected += expect_sync ? 1 : 0;
    flit(2, 8'h5A, 1'b0, -1);
    flit(0, first_code, 1'b0, -1);
    framing_expected += counts;
    after_break(what);
  endtask

  task automatic reset_width(input logic [1:0] width);
    cfg_map = '0;
    cfg_map.width = width;
    tx_width = width;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_sync = 1'b0;
    expect_in_step = 1'b1;
    idle(4);
    resync();
    settle("retrain exit after reset");
  endtask

  initial begin
    int    last;
    string name;
    bench_name = in_step ? "dropped_flit_in_step" : "dropped_flit_tb";
    tx_reseed();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(4);

    for (int width = 0; width < 2; width++) begin
      reset_width(width == 1 ? 2'b01 : 2'b00);
      name = (width == 1) ? "degrade" : "full width";
      last = (width == 1) ? 15 : 7;

      // The case of the functional review: 8'h5A for 8'hFF in the third word of flit 2
      case_run(2, 8'h5A, 1, KEPT, $sformatf("%s, illegal code in the third word", name));
      case_run(1, 8'h7E, 1, KEPT, $sformatf("%s, illegal code in the second word", name));
      case_run(last - 1, 8'hC3, 1, KEPT, $sformatf("%s, illegal code in the word before the last", name));
      case_run(last, 8'hF0, 1, KEPT, $sformatf("%s, illegal code in the last word", name));
      case_run(0, 8'h4F, 1, KEPT, $sformatf("%s, illegal code in the first word", name));
      case_run(0, 8'hFF, 0, KEPT, $sformatf("%s, data code in the first word", name));
      case_run(3, 8'h00, 1, KEPT, $sformatf("%s, idle code in the fourth word", name));
      case_run(last, 8'h00, 1, KEPT, $sformatf("%s, idle code in the last word", name));
      case_run(5, 8'h0F, 1, KEPT, $sformatf("%s, first code in the sixth word", name));
      case_run(last, 8'h0F, 1, KEPT, $sformatf("%s, first code in the last word", name));
      case_run(0, 8'h00, 0, LOST, $sformatf("%s, idle code in the first word", name));
      idle_run(8'h66, 1, 0, width == 1 ? CLEARED : LOST, $sformatf("%s, illegal code in an idle gap", name));
      idle_run(8'hFF, 0, 0, width == 1 ? CLEARED : LOST, $sformatf("%s, data code in an idle gap", name));
      idle_run(8'h0F, 1, 1, LOST, $sformatf("%s, first code in an idle gap", name));
      switch_run(1, 8'hA5, 1, $sformatf("%s, illegal code in the second word of the switch flit", name));
      switch_run(0, 8'hA5, 1, $sformatf("%s, illegal code in the first word of the switch flit", name));
      switch_run(0, 8'hFF, 0, $sformatf("%s, data code in the first word of the switch flit", name));
      switch_run(0, 8'h00, 0, $sformatf("%s, idle code in the first word of the switch flit", name));
      pair_run(8'h4F, 2, $sformatf("%s, dropped flit, then an illegal code in a first word", name));
      pair_run(8'hFF, 1, $sformatf("%s, dropped flit, then a data code in a first word", name));
      if (width == 0) begin
        map_run(2'b11, 8'h4B, 1, "full width, broken switch flit of a map update with the same words per beat");
        map_run(2'b01, 8'h4B, 1, "full width, broken switch flit of a map update to degrade");
        map_run(2'b00, 8'hFF, 0, "degrade, broken switch flit of a map update to full width");
      end else begin
        map_run(2'b10, 8'h4B, 1, "degrade, broken switch flit of a map update to the other half");
        map_run(2'b01, 8'hFF, 0, "degrade, broken switch flit of a map update back to the lower half");
      end
    end

    if (errors != 0 || cases_run != 2 + 2 * 20 + 5 || flits_checked < 2 * 20 * 5) begin
      $fatal(1, "%s: %0d errors, %0d cases, %0d flits checked", bench_name, errors, cases_run, flits_checked);
    end
    $display("%s: PASS, %0d cases, %0d flits checked", bench_name, cases_run, flits_checked);
    $finish;
  end

endmodule
