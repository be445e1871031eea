// Lane map: repair of every lane in both halves, both degrades, the switch flit, retrain exit,
// restart, override, framing errors and the beats of dropped flits
`timescale 1ps/1ps
module lane_map_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid;
  logic [287:0]       in_word;
  logic               in_marker;
  logic               in_restart;
  logic               ovr_applied;
  logic               ovr_active;
  d2d_pkg::lane_map_t cfg_map;
  d2d_pkg::lane_map_t msg_map;
  logic               msg_is_retrain;
  d2d_pkg::beat_t     beat;
  logic               lfsr_reset;
  d2d_pkg::lane_map_t active_map;
  logic               sync;
  logic               ev_framing_error;
  logic               ev_lost;

  d2d_lane_map dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_marker       (in_marker),
    .in_restart      (in_restart),
    .ovr_applied     (ovr_applied),
    .ovr_active      (ovr_active),
    .cfg_map         (cfg_map),
    .msg_map         (msg_map),
    .msg_is_retrain  (msg_is_retrain),
    .beat            (beat),
    .lfsr_reset      (lfsr_reset),
    .active_map      (active_map),
    .sync            (sync),
    .ev_framing_error(ev_framing_error),
    .ev_lost         (ev_lost)
  );

  always #370 clk = !clk;

  initial begin
    #50000000;
    $fatal(1, "watchdog: lane_map_tb did not finish");
  end

  int errors = 0;
  int beats_checked = 0;

  // Expected outputs of one word
  typedef struct {
    logic         valid;
    logic         first;
    logic         last;
    logic [2:0]   index;
    logic         sync;
    logic         abort;
    logic         lfsr_reset;
    logic         framing_error;
    logic         lost;
    logic         any_data;
    logic         any_sync;
    logic [255:0] data;
  } expect_t;

  function automatic expect_t nothing();
    expect_t e;
    e.valid = 1'b0;
    e.first = 1'b0;
    e.last = 1'b0;
    e.index = 3'd0;
    e.sync = 1'b0;
    e.abort = 1'b0;
    e.lfsr_reset = 1'b0;
    e.framing_error = 1'b0;
    e.lost = 1'b0;
    e.any_data = 1'b0;
    e.any_sync = 1'b0;
    e.data = '0;
    return e;
  endfunction

  // A beat of a dropped flit: no first, last or index, and data that no unit uses
  function automatic expect_t drop(input logic abort, input logic sync_bit, input logic framing_error);
    expect_t e;
    e = nothing();
    e.valid = 1'b1;
    e.abort = abort;
    e.sync = sync_bit;
    e.framing_error = framing_error;
    e.any_data = 1'b1;
    return e;
  endfunction

  // The beat of a dropped flit's first word where that word was a broken code: a guess at the first
  // word, with no abort, whose sync bit no unit reads
  function automatic expect_t guess(input logic framing_error);
    expect_t e;
    e = drop(1'b0, 1'b0, framing_error);
    e.any_sync = 1'b1;
    return e;
  endfunction

  function automatic expect_t counted();
    expect_t e;
    e = nothing();
    e.framing_error = 1'b1;
    return e;
  endfunction

  // Drive one cycle and compare the registered outputs after the edge
  task automatic cycle(input logic valid, input logic [287:0] word, input logic marker, input logic restart,
                       input logic applied, input expect_t e, input string what);
    in_valid = valid;
    in_word = word;
    in_marker = marker;
    in_restart = restart;
    ovr_applied = applied;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_marker = 1'b0;
    in_restart = 1'b0;
    ovr_applied = 1'b0;
    in_word = {9{$urandom}};
    if (beat.valid !== e.valid || beat.abort !== e.abort || lfsr_reset !== e.lfsr_reset
        || ev_framing_error !== e.framing_error || ev_lost !== e.lost || beat.ovr !== ovr_active) begin
      errors++;
      if (errors < 20) begin
        $error("%s: valid %b abort %b lfsr_reset %b framing %b lost %b ovr %b, expected %b %b %b %b %b %b",
               what, beat.valid, beat.abort, lfsr_reset, ev_framing_error, ev_lost, beat.ovr,
               e.valid, e.abort, e.lfsr_reset, e.framing_error, e.lost, ovr_active);
      end
    end
    if (e.valid) begin
      beats_checked++;
      if (beat.first !== e.first || beat.last !== e.last || beat.index !== e.index
          || (!e.any_sync && beat.sync !== e.sync) || (!e.any_data && beat.data !== e.data)) begin
        errors++;
        if (errors < 20) begin
          $error("%s: beat first %b last %b index %0d sync %b data %h, expected %b %b %0d %b %h", what,
                 beat.first, beat.last, beat.index, beat.sync, beat.data, e.first, e.last, e.index, e.sync, e.data);
        end
      end
    end
  endtask

  task automatic gap();
    if ($urandom % 3 == 0) begin
      cycle(1'b0, {9{$urandom}}, 1'b0, 1'b0, 1'b0, nothing(), "gap");
    end
  endtask

  // Physical positions 0 to 16 of one half from its 16 logical lanes: lanes before the failed one
  // keep their place, the failed position carries noise, and the rest move one up to the spare.
  function automatic logic [16:0][7:0] encode_half(input logic [15:0][7:0] logical, input logic [5:0] repair);
    logic [16:0][7:0] physical;
    for (int p = 0; p < 17; p++) begin
      if (!repair[5]) begin
        physical[p] = (p < 16) ? logical[p] : 8'($urandom);
      end else if (p < int'(repair[3:0])) begin
        physical[p] = logical[p];
      end else if (p == int'(repair[3:0])) begin
        physical[p] = 8'($urandom);
      end else begin
        physical[p] = logical[p - 1];
      end
    end
    return physical;
  endfunction

  function automatic logic [287:0] make_word(input logic [15:0][7:0] lower, input logic [15:0][7:0] upper,
                                             input logic [11:0] repair, input logic [7:0] code);
    logic [287:0]     word;
    logic [16:0][7:0] low_physical;
    logic [16:0][7:0] high_physical;
    low_physical = encode_half(lower, repair[5:0]);
    high_physical = encode_half(upper, repair[11:6]);
    for (int p = 0; p < 16; p++) begin
      word[8*p +: 8] = low_physical[p];
      word[8*(16 + p) +: 8] = high_physical[p];
    end
    word[8*32 +: 8] = low_physical[16];
    word[8*33 +: 8] = high_physical[16];
    word[8*34 +: 8] = code;
    word[8*35 +: 8] = 8'($urandom);
    return word;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [15:0][7:0] noise_half();
    logic [15:0][7:0] half;
    for (int w = 0; w < 4; w++) begin
      half[4*w +: 4] = $urandom;
    end
    return half;
  endfunction

  // One flit encoded with a map; words of the flit may carry a marker and be cut short
  task automatic send_flit(input d2d_pkg::lane_map_t map, input logic sync_expected, input logic lfsr_expected,
                           input int marker_word, input string what);
    logic [255:0] data;
    logic         half;
    expect_t      e;
    logic [7:0]   code;
    half = (map.width == 2'b01) || (map.width == 2'b10);
    for (int b = 0; b < 8; b++) begin
      data = random_beat();
      if (!half) begin
        code = (b == 0) ? 8'h0F : 8'hFF;
        e = nothing();
        e.valid = 1'b1;
        e.first = (b == 0);
        e.last = (b == 7);
        e.index = 3'(b);
        e.sync = sync_expected;
        e.lfsr_reset = lfsr_expected && (b == 0);
        e.data = data;
        cycle(1'b1, make_word(data[127:0], data[255:128], map.repair, code), marker_word == b, 1'b0, 1'b0, e,
              $sformatf("%s beat %0d", what, b));
        gap();
      end else begin
        code = (b == 0) ? 8'h0F : 8'hFF;
        if (map.width == 2'b01) begin
          cycle(1'b1, make_word(data[127:0], noise_half(), map.repair, code), marker_word == 2 * b, 1'b0, 1'b0,
                nothing(), $sformatf("%s beat %0d first half", what, b));
        end else begin
          cycle(1'b1, make_word(noise_half(), data[127:0], map.repair, code), marker_word == 2 * b, 1'b0, 1'b0,
                nothing(), $sformatf("%s beat %0d first half", what, b));
        end
        gap();
        e = nothing();
        e.valid = 1'b1;
        e.first = (b == 0);
        e.last = (b == 7);
        e.index = 3'(b);
        e.sync = sync_expected;
        e.lfsr_reset = lfsr_expected && (b == 0);
        e.data = data;
        if (map.width == 2'b01) begin
          cycle(1'b1, make_word(data[255:128], noise_half(), map.repair, 8'hFF), marker_word == 2 * b + 1, 1'b0,
                1'b0, e, $sformatf("%s beat %0d", what, b));
        end else begin
          cycle(1'b1, make_word(noise_half(), data[255:128], map.repair, 8'hFF), marker_word == 2 * b + 1, 1'b0,
                1'b0, e, $sformatf("%s beat %0d", what, b));
        end
        gap();
      end
    end
  endtask

  task automatic idle_word(input logic marker);
    cycle(1'b1, make_word(noise_half(), noise_half(), 12'd0, 8'h00), marker, 1'b0, 1'b0, nothing(), "idle");
  endtask

  // One word with a valid-lane code and noise on the data lanes
  task automatic code_word(input logic [7:0] code, input expect_t e, input string what);
    cycle(1'b1, make_word(noise_half(), noise_half(), current.repair, code), 1'b0, 1'b0, 1'b0, e, what);
  endtask

  // The first word of a full-width flit and its beat
  task automatic first_word(input logic sync_expected, input string what);
    expect_t e;
    e = nothing();
    e.valid = 1'b1;
    e.first = 1'b1;
    e.sync = sync_expected;
    e.data = random_beat();
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'h0F), 1'b0, 1'b0, 1'b0, e, what);
  endtask

  // Data words 1 to last of a full-width flit
  task automatic data_words(input int from, input int to, input logic sync_expected, input string what);
    expect_t e;
    for (int b = from; b <= to; b++) begin
      e = nothing();
      e.valid = 1'b1;
      e.index = 3'(b);
      e.last = (b == 7);
      e.sync = sync_expected;
      e.data = random_beat();
      cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'hFF), 1'b0, 1'b0, 1'b0, e,
            $sformatf("%s word %0d", what, b));
    end
  endtask

  // Words of a dropped flit from word `from` to its last word; in degrade a beat goes out with
  // every odd word. The first beat carries the abort when `abort_first` is set.
  task automatic dropped_words(input logic half, input int from, input logic abort_first, input logic sync_bit,
                               input string what);
    logic abort_open;
    abort_open = abort_first;
    for (int w = from; w < (half ? 16 : 8); w++) begin
      if (!half || w % 2 == 1) begin
        code_word(8'hFF, drop(abort_open, sync_bit, 1'b0), $sformatf("%s, dropped word %0d", what, w));
        abort_open = 1'b0;
      end else begin
        code_word(8'hFF, nothing(), $sformatf("%s, dropped word %0d", what, w));
      end
    end
  endtask

  task automatic check_sync(input logic expected, input string what);
    if (sync !== expected) begin
      errors++;
      $error("%s: sync %b, expected %b", what, sync, expected);
    end
  endtask

  // Arm a message on an idle word; it applies to the next flit
  task automatic arm(input d2d_pkg::lane_map_t map, input logic retrain);
    msg_map = map;
    msg_is_retrain = retrain;
    idle_word(1'b1);
    msg_map = '0;
    msg_is_retrain = 1'b0;
  endtask

  function automatic d2d_pkg::lane_map_t map_of(input logic [1:0] width, input int lower, input int upper);
    d2d_pkg::lane_map_t map;
    map.width = width;
    map.repair = '0;
    if (lower >= 0) begin
      map.repair[5:0] = {2'b10, 4'(lower)};
    end
    if (upper >= 0) begin
      map.repair[11:6] = {2'b10, 4'(upper)};
    end
    return map;
  endfunction

  d2d_pkg::lane_map_t maps [$];
  d2d_pkg::lane_map_t current;
  logic               current_sync;
  expect_t            e;

  initial begin
    in_valid = 1'b0;
    in_word = '0;
    in_marker = 1'b0;
    in_restart = 1'b0;
    ovr_applied = 1'b0;
    ovr_active = 1'b0;
    msg_map = '0;
    msg_is_retrain = 1'b0;
    cfg_map = map_of(2'b00, 3, -1);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // After reset: the PHY's map, not synchronized
    if (active_map !== cfg_map || sync !== 1'b0) begin
      errors++;
      $error("after reset: map %h sync %b", active_map, sync);
    end
    current = cfg_map;
    send_flit(current, 1'b0, 1'b0, -1, "cfg map");

    // Retrain exit: the next flit is synchronized and reseeds the descrambler
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "retrain exit");
    send_flit(current, 1'b1, 1'b0, -1, "after retrain");
    current_sync = 1'b1;

    // Every failed lane of each half, both degrades, with and without repair
    for (int f = 0; f < 16; f++) begin
      maps.push_back(map_of(2'b00, f, -1));
      maps.push_back(map_of(2'b00, -1, f));
      maps.push_back(map_of(2'b00, f, 15 - f));
      maps.push_back(map_of(2'b01, f, -1));
      maps.push_back(map_of(2'b10, -1, f));
    end
    maps.push_back(map_of(2'b01, -1, -1));
    maps.push_back(map_of(2'b10, -1, -1));
    maps.push_back(map_of(2'b11, -1, -1));
    maps.push_back(map_of(2'b00, -1, -1));
    maps.push_back(map_of(2'b01, 2, 9));
    maps.push_back(map_of(2'b10, 2, 9));

    foreach (maps[m]) begin
      case (m % 3)
        // Marker on an idle word between flits
        0: begin
          arm(maps[m], 1'b0);
          current = maps[m];
          send_flit(current, 1'b1, 1'b0, -1, $sformatf("map %0d", m));
        end
        // Marker on a data word: the map applies from the next flit
        1: begin
          msg_map = maps[m];
          send_flit(current, 1'b1, 1'b0, 3, $sformatf("map %0d marked flit", m));
          msg_map = '0;
          current = maps[m];
          send_flit(current, 1'b1, 1'b0, -1, $sformatf("map %0d", m));
        end
        // Marker on a first word: that flit keeps the old map, the next one switches
        default: begin
          msg_map = maps[m];
          send_flit(current, 1'b1, 1'b0, 0, $sformatf("map %0d marked first word", m));
          msg_map = '0;
          current = maps[m];
          send_flit(current, 1'b1, 1'b0, -1, $sformatf("map %0d", m));
        end
      endcase
      if (active_map !== current) begin
        errors++;
        $error("map %0d: active map %h expected %h", m, active_map, current);
      end
    end

    // Restart in mid-flit: abort, lost, map reloaded from the PHY, armed message dropped
    current = map_of(2'b00, 7, 7);
    arm(current, 1'b0);
    send_flit(current, 1'b1, 1'b0, -1, "before restart");
    e = nothing();
    e.valid = 1'b1;
    e.first = 1'b1;
    e.sync = 1'b1;
    e.data = random_beat();
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'h0F), 1'b0, 1'b0, 1'b0, e, "flit before restart");
    e.first = 1'b0;
    e.index = 3'd1;
    e.data = random_beat();
    msg_map = map_of(2'b00, 1, 1);
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'hFF), 1'b1, 1'b0, 1'b0, e, "marked word before restart");
    msg_map = '0;
    e = nothing();
    e.abort = 1'b1;
    e.lost = 1'b1;
    cfg_map = map_of(2'b00, 12, 4);
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0, e, "restart");
    cycle(1'b0, '0, 1'b0, 1'b0, 1'b0, nothing(), "after restart");
    if (active_map !== cfg_map || sync !== 1'b0) begin
      errors++;
      $error("after restart: map %h sync %b", active_map, sync);
    end
    current = cfg_map;
    send_flit(current, 1'b0, 1'b0, -1, "after restart");
    send_flit(current, 1'b0, 1'b0, -1, "no armed map after restart");

    // Restart between flits: no loss counted
    e = nothing();
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0, e, "restart between flits");
    cycle(1'b0, '0, 1'b0, 1'b0, 1'b0, nothing(), "after restart");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "second retrain exit");

    // Override applied on a first word in mid-flit: abort without a framing error, sync cleared,
    // and the word starts the next flit
    ovr_active = 1'b1;
    e = nothing();
    e.valid = 1'b1;
    e.first = 1'b1;
    e.sync = 1'b1;
    e.data = random_beat();
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'h0F), 1'b0, 1'b0, 1'b0, e, "flit to cut");
    e.abort = 1'b1;
    e.sync = 1'b0;
    e.data = random_beat();
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'h0F), 1'b0, 1'b0, 1'b1, e, "override applied");
    for (int b = 1; b < 8; b++) begin
      e = nothing();
      e.valid = 1'b1;
      e.index = 3'(b);
      e.last = (b == 7);
      e.data = random_beat();
      cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'hFF), 1'b0, 1'b0, 1'b0, e, "after override");
    end
    if (sync !== 1'b0) begin
      errors++;
      $error("override left sync set");
    end
    ovr_active = 1'b0;

    // Framing errors
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "third retrain exit");

    // Illegal code in the second word: one framing error, and the word and the rest of the flit
    // go out as beats of the dropped flit, the first with the abort; sync stays set
    first_word(1'b1, "flit 2");
    code_word(8'hF0, drop(1'b1, 1'b1, 1'b1), "illegal code in the second word");
    check_sync(1'b1, "an illegal code in mid-flit");
    dropped_words(1'b0, 2, 1'b0, 1'b1, "illegal code in the second word");
    send_flit(current, 1'b1, 1'b0, -1, "after an illegal code");

    // Retrain exit armed inside a flit whose third word is a first code: the code starts no flit,
    // and the exit applies at the next flit
    first_word(1'b1, "flit 3");
    msg_is_retrain = 1'b1;
    e = nothing();
    e.valid = 1'b1;
    e.index = 3'd1;
    e.sync = 1'b1;
    e.data = random_beat();
    cycle(1'b1, make_word(e.data[127:0], e.data[255:128], current.repair, 8'hFF), 1'b1, 1'b0, 1'b0, e, "flit 3 marker");
    msg_is_retrain = 1'b0;
    code_word(8'h0F, drop(1'b1, 1'b1, 1'b1), "first code in the third word, exit armed");
    check_sync(1'b1, "a first code in mid-flit with an exit armed");
    dropped_words(1'b0, 3, 1'b0, 1'b1, "first code in the third word");
    send_flit(current, 1'b1, 1'b1, -1, "switch flit after the dropped flit");

    // First code and idle code in mid-flit, nothing armed
    first_word(1'b1, "flit 4");
    data_words(1, 3, 1'b1, "flit 4");
    code_word(8'h0F, drop(1'b1, 1'b1, 1'b1), "first code in the fifth word");
    dropped_words(1'b0, 5, 1'b0, 1'b1, "first code in the fifth word");
    check_sync(1'b1, "a first code in mid-flit");
    first_word(1'b1, "flit 5");
    data_words(1, 6, 1'b1, "flit 5");
    code_word(8'h00, drop(1'b1, 1'b1, 1'b1), "idle code in the last word");
    check_sync(1'b1, "an idle code in the last word");
    send_flit(current, 1'b1, 1'b0, -1, "after an idle code in the last word");

    // Broken first words: a data or an illegal code starts a dropped flit whose first beat is a
    // guess and carries no abort; the beat of the second word carries it
    code_word(8'hFF, guess(1'b0), "data code in the first word");
    dropped_words(1'b0, 1, 1'b1, 1'b1, "data code in the first word");
    check_sync(1'b1, "a data code in the first word");
    idle_word(1'b0);
    code_word(8'h4B, guess(1'b1), "illegal code in the first word");
    dropped_words(1'b0, 1, 1'b1, 1'b1, "illegal code in the first word");
    send_flit(current, 1'b1, 1'b0, -1, "after broken first words");

    // An idle code in the first word: the dropped flit starts a word late and ends one word short,
    // so sync clears at the next first code
    code_word(8'h00, nothing(), "idle code in the first word");
    code_word(8'hFF, guess(1'b0), "idle code in the first word, word 1");
    dropped_words(1'b0, 2, 1'b1, 1'b1, "idle code in the first word");
    check_sync(1'b1, "before the end of a dropped flit one word short");
    send_flit(current, 1'b0, 1'b0, -1, "after a dropped flit one word short");

    // Broken idle words at full width: an illegal or data code is a dropped flit of one word, whose
    // guessed beat puts the LFSRs ahead, so sync clears at the next idle code
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "fourth retrain exit");
    code_word(8'h5A, guess(1'b1), "illegal code in an idle gap");
    check_sync(1'b1, "an illegal code in an idle gap");
    idle_word(1'b0);
    check_sync(1'b0, "idle word after an illegal code in an idle gap");
    send_flit(current, 1'b0, 1'b0, -1, "after an illegal code in an idle gap");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "fifth retrain exit");
    code_word(8'hFF, guess(1'b0), "stray data word");
    idle_word(1'b0);
    check_sync(1'b0, "a data word with no flit open");
    send_flit(current, 1'b0, 1'b0, -1, "after a stray data word");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "sixth retrain exit");
    first_word(1'b1, "first code in an idle gap");
    code_word(8'h00, drop(1'b1, 1'b1, 1'b1), "idle word after a first code");
    idle_word(1'b0);
    check_sync(1'b0, "a first code in an idle gap");
    send_flit(current, 1'b0, 1'b0, -1, "after a first code in an idle gap");

    // A broken first word while a retrain exit is armed: the exit is cancelled and sync clears
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "seventh retrain exit");
    arm('0, 1'b1);
    code_word(8'h4B, guess(1'b1), "illegal code in the first word of the switch flit");
    check_sync(1'b0, "a broken first word of the switch flit");
    dropped_words(1'b0, 1, 1'b1, 1'b1, "broken switch flit");
    send_flit(current, 1'b0, 1'b0, -1, "after a cancelled retrain exit");
    arm('0, 1'b1);
    code_word(8'hFF, guess(1'b0), "data code in the first word of the switch flit");
    dropped_words(1'b0, 1, 1'b1, 1'b0, "broken switch flit, data code");
    send_flit(current, 1'b0, 1'b0, -1, "after a second cancelled retrain exit");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "eighth retrain exit");

    // A broken first word while a map update is armed: with the same words per beat the map
    // applies at the next flit and sync stays set; with other words per beat sync clears
    arm(map_of(2'b00, 5, 2), 1'b0);
    code_word(8'h4B, guess(1'b1), "broken switch flit of a repair change");
    dropped_words(1'b0, 1, 1'b1, 1'b1, "broken switch flit of a repair change");
    check_sync(1'b1, "a broken switch flit of a repair change");
    current = map_of(2'b00, 5, 2);
    send_flit(current, 1'b1, 1'b0, -1, "after a broken switch flit of a repair change");
    arm(map_of(2'b01, 8, -1), 1'b0);
    code_word(8'hFF, guess(1'b0), "broken switch flit of a change to degrade");
    check_sync(1'b0, "a broken switch flit of a change to degrade");
    dropped_words(1'b0, 1, 1'b1, 1'b1, "broken switch flit of a change to degrade");
    current = map_of(2'b01, 8, -1);
    send_flit(current, 1'b0, 1'b0, -1, "after a broken switch flit of a change to degrade");
    if (active_map !== current) begin
      errors++;
      $error("map after a broken switch flit: %h, expected %h", active_map, current);
    end
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "degrade retrain exit after a broken switch flit");

    // Degrade: a break at an even word sends no beat, and the abort goes with the next word's beat;
    // a break at an odd word sends its beat at once
    code_word(8'h0F, nothing(), "degrade flit 1 word 0");
    e = nothing();
    e.valid = 1'b1;
    e.first = 1'b1;
    e.sync = 1'b1;
    e.any_data = 1'b1;
    code_word(8'hFF, e, "degrade flit 1 word 1");
    code_word(8'h5A, counted(), "degrade illegal code in word 2");
    dropped_words(1'b1, 3, 1'b1, 1'b1, "degrade illegal code in word 2");
    check_sync(1'b1, "a degrade flit broken at word 2");
    code_word(8'h0F, nothing(), "degrade flit 2 word 0");
    code_word(8'h00, drop(1'b1, 1'b1, 1'b1), "degrade idle code in word 1");
    dropped_words(1'b1, 2, 1'b0, 1'b1, "degrade idle code in word 1");
    idle_word(1'b0);
    code_word(8'h3C, counted(), "degrade illegal code in the first word");
    dropped_words(1'b1, 1, 1'b1, 1'b1, "degrade illegal code in the first word");
    check_sync(1'b1, "a degrade flit broken at its first word");
    send_flit(current, 1'b1, 1'b0, -1, "degrade after broken flits");

    // Degrade: a retrain switch flit broken at its second word reseeds with that word's beat
    arm('0, 1'b1);
    code_word(8'h0F, nothing(), "degrade switch flit word 0");
    e = drop(1'b1, 1'b1, 1'b1);
    e.lfsr_reset = 1'b1;
    code_word(8'h66, e, "degrade switch flit broken at word 1");
    dropped_words(1'b1, 2, 1'b0, 1'b1, "degrade switch flit broken at word 1");
    check_sync(1'b1, "a degrade switch flit broken at word 1");

    // Degrade: an illegal code in an idle gap sends no beat, but the dropped flit of one word is
    // not whole, so sync clears
    idle_word(1'b0);
    code_word(8'h66, counted(), "degrade illegal code in an idle gap");
    idle_word(1'b0);
    check_sync(1'b0, "a degrade illegal code in an idle gap");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "degrade retrain exit after an idle gap");

    // Degrade: a map update to the other half keeps the words per beat, so a broken switch flit
    // keeps sync
    arm(map_of(2'b10, -1, 4), 1'b0);
    code_word(8'h4B, counted(), "broken switch flit of a change to the other half");
    dropped_words(1'b1, 1, 1'b1, 1'b1, "broken switch flit of a change to the other half");
    check_sync(1'b1, "a broken switch flit of a change to the other half");
    current = map_of(2'b10, -1, 4);
    send_flit(current, 1'b1, 1'b0, -1, "after a change to the other half");

    // A restart during a dropped flit counts no lost flit; an override ends the dropped flit, and
    // its word is read afresh
    current = map_of(2'b00, -1, -1);
    arm(current, 1'b0);
    send_flit(current, 1'b1, 1'b0, -1, "full width again");
    first_word(1'b1, "flit before a restart");
    code_word(8'h5A, drop(1'b1, 1'b1, 1'b1), "illegal code before a restart");
    code_word(8'hFF, drop(1'b0, 1'b1, 1'b0), "dropped word before a restart");
    cfg_map = current;
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0, nothing(), "restart in a dropped flit");
    cycle(1'b0, '0, 1'b0, 1'b0, 1'b0, nothing(), "after restart");
    check_sync(1'b0, "a restart in a dropped flit");
    code_word(8'hFF, guess(1'b0), "data word after a restart");
    check_sync(1'b0, "a data word after a restart");
    idle_word(1'b0);
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "retrain exit after a restart");
    first_word(1'b1, "flit before an override");
    code_word(8'h00, drop(1'b1, 1'b1, 1'b1), "idle code before an override");
    cycle(1'b1, make_word(noise_half(), noise_half(), current.repair, 8'hFF), 1'b0, 1'b0, 1'b1,
          guess(1'b0), "override applied in a dropped flit");
    check_sync(1'b0, "an override in a dropped flit");
    dropped_words(1'b0, 1, 1'b1, 1'b0, "dropped flit read afresh after an override");
    send_flit(current, 1'b0, 1'b0, -1, "after an override in a dropped flit");

    // Degrade flit cut by a restart after its first word: lost, and no beat
    current = map_of(2'b01, 4, -1);
    arm(current, 1'b0);
    cycle(1'b1, make_word(noise_half(), noise_half(), current.repair, 8'h0F), 1'b0, 1'b0, 1'b0, nothing(), "degrade first word");
    e = nothing();
    e.abort = 1'b1;
    e.lost = 1'b1;
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0, e, "restart in degrade flit");
    cycle(1'b0, '0, 1'b0, 1'b0, 1'b0, nothing(), "after restart");
    current = cfg_map;
    send_flit(current, 1'b0, 1'b0, -1, "cfg map again");

    // Retrain exit into a degrade flit: reseed with the beat of the second word
    current = map_of(2'b10, 6, -1);
    arm(current, 1'b0);
    send_flit(current, 1'b0, 1'b0, -1, "degrade before retrain");
    arm('0, 1'b1);
    send_flit(current, 1'b1, 1'b1, -1, "degrade retrain exit");

    // Core reset in mid-flit
    cycle(1'b1, make_word(noise_half(), noise_half(), current.repair, 8'h0F), 1'b0, 1'b0, 1'b0, nothing(), "before core reset");
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    cycle(1'b0, '0, 1'b0, 1'b0, 1'b0, nothing(), "after core reset");
    if (active_map !== cfg_map || sync !== 1'b0 || beat.valid !== 1'b0) begin
      errors++;
      $error("after core reset: map %h sync %b", active_map, sync);
    end
    current = cfg_map;
    send_flit(current, 1'b0, 1'b0, -1, "first access after core reset");

    if (errors != 0 || beats_checked < 800) begin
      $fatal(1, "lane_map_tb: %0d errors, %0d beats checked", errors, beats_checked);
    end
    $display("lane_map_tb: PASS, %0d beats checked over %0d maps", beats_checked, maps.size());
    $finish;
  end

endmodule
