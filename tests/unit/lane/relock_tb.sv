// Lock loss and core reset through PHY registers, decoder, lane FIFO, deskew and lane map: a sideband
// message swept across the rise of lock and across the end of a core reset, the decoder's toggle
// returning to 0 at a core reset, a core reset during a lock loss, a message just after a core reset,
// power-up from random states, the PHY's configuration changed during a lock loss, and the deskew
// window across a loss in mid-flit
`timescale 1ps/1fs
module relock_tb;

  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic lock = 1'b1;
  logic rst_port_n;
  logic rst_n;

  // PHY side
  logic         sb_valid = 1'b0;
  logic [63:0]  sb_data = '0;
  logic [287:0] lane_word = '0;
  logic [179:0] cfg_skew = {36{5'd16}};
  logic [1:0]   cfg_width = 2'b00;
  logic [11:0]  cfg_repair = 12'd0;

  // Chain
  logic               sb_valid_q;
  logic [63:0]        sb_data_q;
  logic [179:0]       cfg_skew_q;
  d2d_pkg::lane_map_t cfg_map_q;
  logic               unused_valid_q;
  logic [63:0]        unused_data_q;
  logic [179:0]       unused_skew_q;
  d2d_pkg::lane_map_t unused_map_q;
  d2d_pkg::lane_map_t msg_map;
  logic               msg_is_retrain;
  logic               marker_toggle;
  logic               ev_message;
  logic               ev_unknown;
  logic               word_valid;
  logic [287:0]       word;
  logic               word_marker;
  logic               word_restart;
  logic               word_in_reset;
  logic               deskew_valid;
  logic [287:0]       deskew_word;
  logic               deskew_marker;
  logic               deskew_restart;
  logic               ovr_applied;
  logic               ovr_active;
  d2d_pkg::beat_t     beat;
  logic               lfsr_reset;
  d2d_pkg::lane_map_t active_map;
  logic               sync;
  logic               ev_framing_error;
  logic               ev_lost;

  d2d_rst_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_port_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  d2d_phy_regs u_phy_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_a_valid  (sb_valid),
    .sb_a_data   (sb_data),
    .cfg_a_skew  (cfg_skew),
    .cfg_a_width (cfg_width),
    .cfg_a_repair(cfg_repair),
    .sb_b_valid  (1'b0),
    .sb_b_data   (64'd0),
    .cfg_b_skew  (180'd0),
    .cfg_b_width (2'b00),
    .cfg_b_repair(12'd0),
    .sb_a_valid_q(sb_valid_q),
    .sb_a_data_q (sb_data_q),
    .cfg_a_skew_q(cfg_skew_q),
    .cfg_a_map_q (cfg_map_q),
    .sb_b_valid_q(unused_valid_q),
    .sb_b_data_q (unused_data_q),
    .cfg_b_skew_q(unused_skew_q),
    .cfg_b_map_q (unused_map_q)
  );

  d2d_sb_decode u_sb (
    .clk           (clk),
    .rst_n         (rst_n),
    .sb_valid      (sb_valid_q),
    .sb_data       (sb_data_q),
    .msg_map       (msg_map),
    .msg_is_retrain(msg_is_retrain),
    .marker_toggle (marker_toggle),
    .ev_message    (ev_message),
    .ev_unknown    (ev_unknown)
  );

  d2d_lane_fifo u_fifo (
    .wclk         (wclk),
    .lock         (lock),
    .rst_in_n     (rst_port_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .lane_word    (lane_word),
    .marker_toggle(marker_toggle),
    .word_valid   (word_valid),
    .word         (word),
    .word_marker  (word_marker),
    .word_restart (word_restart),
    .word_in_reset(word_in_reset)
  );

  d2d_deskew u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (word_valid),
    .in_word    (word),
    .in_marker  (word_marker),
    .in_restart (word_restart),
    .cfg_skew   (cfg_skew_q),
    .ovr_enable (1'b0),
    .ovr_skew   (180'd0),
    .ovr_commit (1'b0),
    .out_valid  (deskew_valid),
    .out_word   (deskew_word),
    .out_marker (deskew_marker),
    .out_restart(deskew_restart),
    .ovr_applied(ovr_applied),
    .ovr_active (ovr_active)
  );

  d2d_lane_map u_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (deskew_valid),
    .in_word         (deskew_word),
    .in_marker       (deskew_marker),
    .in_restart      (deskew_restart),
    .ovr_applied     (ovr_applied),
    .ovr_active      (ovr_active),
    .cfg_map         (cfg_map_q),
    .msg_map         (msg_map),
    .msg_is_retrain  (msg_is_retrain),
    .beat            (beat),
    .lfsr_reset      (lfsr_reset),
    .active_map      (active_map),
    .sync            (sync),
    .ev_framing_error(ev_framing_error),
    .ev_lost         (ev_lost)
  );

  // Clocks; the word clock stays low while stopped
  localparam realtime CLK_PERIOD = 740.7;
  realtime wclk_period = 1000.0;
  // A power-up run starts with the word clock stopped
  logic    wclk_run = !$test$plusargs("power_up");

  always #(CLK_PERIOD / 2.0) clk = !clk;

  // Time of the first word clock edge after the clock was stopped
  realtime wclk_return = 0.0;

  initial begin
    logic stopped;
    forever begin
      stopped = 1'b0;
      while (!wclk_run) begin
        stopped = 1'b1;
        #(wclk_period / 4.0);
      end
      #(wclk_period / 2.0);
      if (stopped) begin
        wclk_return = $realtime;
      end
      wclk = 1'b1;
      #(wclk_period / 2.0);
      wclk = 1'b0;
    end
  end

  // The reset port is low from power-up. It starts unknown and falls at 1 ps, so that the
  // asynchronous reset of the reset synchronizers acts in simulation as the low level does in silicon.
  initial begin
    #1;
    rst_port_n = 1'b0;
  end

  initial begin
    #400000000;
    $fatal(1, "watchdog: relock_tb did not finish");
  end

  // PHY lane words: word n carries n in lanes 0 to 3. Flits of 8 words with a gap of 4 idle
  // words, or idle words only while `idle_words` is above zero.
  int      presented = 0;
  int      idle_words = 0;
  int      flit_position = 0;
  realtime launch [int];

  always @(posedge wclk) begin
    logic [7:0] code;
    launch[presented + 1] = $realtime;
    #400;
    presented++;
    if (idle_words > 0) begin
      idle_words--;
      flit_position = 0;
      code = 8'h00;
    end else begin
      code = (flit_position == 0) ? 8'h0F : (flit_position < 8) ? 8'hFF : 8'h00;
      flit_position = (flit_position + 1) % 12;
    end
    for (int w = 1; w < 9; w++) begin
      lane_word[32*w +: 32] = $urandom;
    end
    lane_word[31:0] = presented;
    lane_word[8*34 +: 8] = code;
  end

  // Monitors
  int errors = 0;
  int markers = 0;
  int marked_word = 0;
  int first_after_restart = -1;
  int restarts = 0;
  int framing_errors = 0;
  int beats_started = 0;
  int decoded = 0;
  int reseeds = 0;
  int map_switches = 0;
  logic restart_seen = 1'b0;
  logic [2:0] reload_history = '1;
  d2d_pkg::lane_map_t map_before;

  // Switches: a descrambler reseed on a synchronized first beat (retrain exit), or a change of the
  // active map other than the reload that follows a reset or restart (map update)
  always @(posedge clk) begin
    #1;
    if (rst_n && ev_message) begin
      decoded++;
    end
    if (rst_n && lfsr_reset && beat.valid && beat.first && beat.sync) begin
      reseeds++;
    end
    if (rst_n && reload_history == 3'b000 && active_map !== map_before) begin
      map_switches++;
    end
    map_before = active_map;
    reload_history = {reload_history[1:0], !rst_n || word_restart};
  end

  // A restart may last several cycles; each one counts once
  always @(posedge clk) begin
    #1;
    if (rst_n && word_restart) begin
      if (!restart_seen) begin
        restarts++;
      end
      first_after_restart = -1;
    end
    restart_seen = rst_n && word_restart;
    if (rst_n && word_valid && first_after_restart < 0) begin
      first_after_restart = word[31:0];
    end
    if (rst_n && word_valid && word_marker) begin
      markers++;
      marked_word = word[31:0];
    end
    if (rst_n && ev_framing_error) begin
      framing_errors++;
    end
    if (rst_n && beat.valid && beat.first) begin
      beats_started++;
    end
  end

  // A sideband word at the PHY pins, 260 ps after the clk edge at which this is called
  realtime sideband_time;

  task automatic sideband(input logic [63:0] data);
    sideband_time = $realtime;
    #260;
    sb_valid = 1'b1;
    sb_data = data;
    @(posedge clk);
    #260;
    sb_valid = 1'b0;
    sb_data = {8'h55, 56'd0};
  endtask

  function automatic logic [63:0] map_update(input logic [1:0] width, input logic [11:0] repair);
    return {8'hA1, 42'd0, width, repair};
  endfunction

  // Time of the first clk edge at or after `t`
  function automatic realtime clk_edge_from(input realtime t);
    int count;
    count = int'($ceil((t - CLK_PERIOD / 2.0) / CLK_PERIOD));
    return CLK_PERIOD / 2.0 + count * CLK_PERIOD;
  endfunction

  // A sideband word launched at the clk edge at `edge_time`, so at the pins 260 ps after it
  task automatic sideband_at(input realtime edge_time, input logic [63:0] data);
    #(edge_time - 100.0 - $realtime);
    @(posedge clk);
    sideband(data);
  endtask

  // Lock low for about `low_ns`, and a message at the pins exactly `offset` ps after lock rises
  // (before it when negative): the rise is placed against the clk edge that sends the message.
  // The word clock stops with lock when asked, and returns 300 ps after lock rises.
  realtime rise_time;

  task automatic loss_with_message(input realtime low_ns, input realtime offset, input logic stop_clock,
                                   input logic [63:0] message_word);
    realtime edge_time;
    repeat (13) @(posedge wclk);
    #(211.0);
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    edge_time = clk_edge_from($realtime + low_ns * 1000.0 + offset - 260.0);
    rise_time = edge_time + 260.0 - offset;
    fork
      begin
        #(rise_time - $realtime);
        lock = 1'b1;
        #300;
        wclk_run = 1'b1;
      end
      sideband_at(edge_time, message_word);
    join
  endtask

  // Counts at the start of a case
  int cases = 0;
  int markers_before;
  int restarts_before;
  int decoded_before;
  int switches_before;

  task automatic case_start();
    cases++;
    markers_before = markers;
    restarts_before = restarts;
    decoded_before = decoded;
    switches_before = reseeds + map_switches;
  endtask

  // Every decoded message marks exactly one word and makes exactly one switch, and nothing else
  // marks a word or switches. Returns the number of messages decoded in the case.
  function automatic int check_one_each(input string what);
    int messages;
    messages = decoded - decoded_before;
    if (messages > 1) begin
      errors++;
      $error("%s: %0d messages decoded", what, messages);
    end
    if (markers - markers_before != messages) begin
      errors++;
      $error("%s: %0d words marked for %0d decoded messages", what, markers - markers_before, messages);
    end
    if (reseeds + map_switches - switches_before != messages) begin
      errors++;
      $error("%s: %0d switches for %0d decoded messages", what, reseeds + map_switches - switches_before, messages);
    end
    return messages;
  endfunction

  // Where the marked word lies: the first word written after the word reset, or, for a message that
  // reaches the word domain after the release, the word of the usual 1 to 6 word cycles after the
  // sideband word. With the clock stopped through a core reset, the word side's toggle flops take the
  // first two edges of the returning clock to clear, so the mark may come two words later; it still
  // lies within 6 word cycles of the clock's return.
  function automatic void check_landing(input string what, input logic after_core_reset_stopped);
    real landing;
    real after_return;
    landing = (launch[marked_word] - sideband_time) / wclk_period;
    after_return = (launch[marked_word] - wclk_return) / wclk_period + 1.0;
    if (marked_word < first_after_restart) begin
      errors++;
      $error("%s: word %0d from before the reset marked", what, marked_word);
    end else if (landing >= 1.0 && landing <= 6.0) begin
      $display("%s: word %0d marked, %.2f word cycles after the sideband word", what, marked_word, landing);
    end else if (marked_word == first_after_restart) begin
      $display("%s: word %0d marked, the first after the word reset", what, marked_word);
    end else if (after_core_reset_stopped && marked_word <= first_after_restart + 2 && after_return <= 6.0) begin
      $display("%s: word %0d marked, %0d after the first word after the word reset, %.0f word cycles after the clock's return",
               what, marked_word, marked_word - first_after_restart, after_return);
    end else begin
      errors++;
      $error("%s: word %0d marked, %.2f word cycles after the sideband word; the first word after the reset is %0d",
             what, marked_word, landing, first_after_restart);
    end
  endfunction

  // Message swept across the rise of lock in steps of 125 ps, from 4 ns before to 6 ns after, and
  // 10 ns before
  task automatic sweep(input logic stop_clock);
    string what;
    for (int step = -80; step <= 48; step = (step == -80) ? -32 : step + 1) begin
      case_start();
      what = $sformatf("message %.3f ns after lock rises, word clock %s", step * 0.125, stop_clock ? "stopped" : "running");
      loss_with_message(14.0 + 0.137 * (step % 8), step * 125.0, stop_clock, {8'hA3, 56'd0});
      repeat (60) @(posedge clk);
      if (restarts - restarts_before != 1) begin
        errors++;
        $error("%s: %0d restarts", what, restarts - restarts_before);
      end
      if (check_one_each(what) != 1) begin
        errors++;
        $error("%s: the message was not decoded", what);
      end else if (sync !== 1'b1) begin
        errors++;
        $error("%s: not synchronized after the retrain exit", what);
      end else if (markers - markers_before == 1) begin
        check_landing(what, 1'b0);
      end
    end
  endtask

  // Core reset with the decoder's toggle at 1: the toggle returns to 0, which is no message
  task automatic core_reset_toggle(input logic stop_clock);
    string what;
    what = $sformatf("core reset with the word clock %s", stop_clock ? "stopped" : "running");
    toggle_to_one();
    case_start();
    repeat (7) @(posedge wclk);
    #(77.0);
    rst_port_n = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    #(6000.0);
    rst_port_n = 1'b1;
    if (stop_clock) begin
      #(9000.0);
      wclk_run = 1'b1;
    end
    repeat (60) @(posedge clk);
    void'(check_one_each(what));
    if (active_map !== cfg_map_q) begin
      errors++;
      $error("core reset: map %h, the PHY gives %h", active_map, cfg_map_q);
    end
  endtask

  // A message while the decoder's toggle is 0 leaves it at 1
  task automatic toggle_to_one();
    if (marker_toggle !== 1'b1) begin
      @(posedge clk);
      sideband({8'hA3, 56'd0});
      repeat (30) @(posedge clk);
    end
  endtask

  // Core reset during a lock loss with the toggle at 1, then a retrain exit while lock is still
  // low: the word side must mark exactly one word after relock, and the direction synchronizes
  task automatic core_reset_in_loss(input logic stop_clock);
    string what;
    what = $sformatf("core reset during a lock loss, word clock %s", stop_clock ? "stopped" : "running");
    toggle_to_one();
    repeat (60) @(posedge clk);
    case_start();
    repeat (5) @(posedge wclk);
    #(211.0);
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    #(5000.0);
    rst_port_n = 1'b0;
    #(6000.0);
    rst_port_n = 1'b1;
    repeat (20) @(posedge clk);
    sideband({8'hA3, 56'd0});
    #(8000.0);
    lock = 1'b1;
    #(300.0);
    wclk_run = 1'b1;
    repeat (80) @(posedge clk);
    if (check_one_each(what) != 1) begin
      errors++;
      $error("%s: the retrain exit was not decoded", what);
    end else if (sync !== 1'b1) begin
      errors++;
      $error("%s: word %0d marked, but the direction is not synchronized", what, marked_word);
    end else if (markers - markers_before == 1) begin
      check_landing(what, stop_clock);
    end
  endtask

  // Retrain exit decoded `offset` core cycles after the synchronized core reset ends, word clock
  // running and the toggle at 1 before the reset: the message must mark exactly one word
  task automatic message_after_core_reset(input int offset);
    string what;
    what = $sformatf("retrain exit %0d core cycles after a core reset", offset);
    toggle_to_one();
    repeat (60) @(posedge clk);
    case_start();
    @(posedge clk);
    #(100.0);
    rst_port_n = 1'b0;
    #(5000.0);
    rst_port_n = 1'b1;
    @(posedge rst_n);
    repeat (offset) @(posedge clk);
    sideband({8'hA3, 56'd0});
    repeat (60) @(posedge clk);
    if (check_one_each(what) != 1) begin
      errors++;
      $error("%s: the retrain exit was not decoded", what);
    end else if (markers - markers_before == 1) begin
      check_landing(what, 1'b0);
    end
  endtask

  // A message swept across the end of a core reset, at the pins from 3 ns before rst_n rises to 8 ns
  // after it in steps of 125 ps, after the decoder's toggle and the word side have reached 1. The
  // reset is 6 ns long. With `scenario` 0 lock stays high and the word clock runs; with 1 lock is low
  // from 4 ns before the reset to 20 ns after it, with the word clock running; with 2 the word clock
  // also stops while lock is low. A message that reaches the pins before the core leaves its reset
  // is not decoded and must mark no word; one decoded marks exactly one and switches once.
  task automatic reset_end_sweep(input int scenario, input logic map_message);
    string         what;
    realtime       edge_time;
    realtime       reset_rise;
    int            messages;
    logic [63:0]   message_word;
    d2d_pkg::lane_map_t message_map;
    message_map = '{width: 2'b00, repair: 12'h025};
    message_word = map_message ? map_update(message_map.width, message_map.repair) : {8'hA3, 56'd0};
    for (int step = -24; step <= 64; step++) begin
      what = $sformatf("%s %.3f ns after rst_n rises, %s", map_message ? "map update" : "retrain exit", step * 0.125,
                       (scenario == 0) ? "lock high" : (scenario == 1) ? "lock low, word clock running" :
                       "lock low, word clock stopped");
      toggle_to_one();
      repeat (40) @(posedge clk);
      case_start();
      repeat (3) @(posedge wclk);
      #(173.0 + 61.0 * ((step + 25) % 5));
      if (scenario != 0) begin
        lock = 1'b0;
        wclk_run = (scenario == 1);
      end
      edge_time = clk_edge_from($realtime + 10000.0 + step * 125.0 - 260.0);
      reset_rise = edge_time + 260.0 - step * 125.0;
      fork
        begin
          #(reset_rise - 6000.0 - $realtime);
          rst_port_n = 1'b0;
          #(6000.0);
          rst_port_n = 1'b1;
        end
        sideband_at(edge_time, message_word);
      join
      if (scenario != 0) begin
        #(reset_rise + 20000.0 - $realtime);
        lock = 1'b1;
        #(300.0);
        wclk_run = 1'b1;
      end
      repeat (60) @(posedge clk);
      messages = check_one_each(what);
      if (step >= 24 && messages != 1) begin
        errors++;
        $error("%s: the message was not decoded", what);
      end
      if (messages == 1 && markers - markers_before == 1) begin
        check_landing(what, scenario == 2);
      end else if (messages == 0) begin
        $display("%s: not decoded, no word marked", what);
      end
      if (map_message && active_map !== (messages == 1 ? message_map : cfg_map_q)) begin
        errors++;
        $error("%s: map %h after the case", what, active_map);
      end
      if (!map_message && sync !== (messages == 1)) begin
        errors++;
        $error("%s: sync %b after the case", what, sync);
      end
    end
  endtask

  // Core resets of 250 ps to 1.5 ns with the toggle at 1 and taken, the word clock running, at eight
  // phases against the word clock: the toggle returns to 0, which is no message, even where the
  // core clears it only after the port has risen. A message after the reset marks exactly one word.
  task automatic short_core_reset(input realtime width, input int phase);
    string what;
    what = $sformatf("core reset of %.0f ps at phase %0d", width, phase);
    toggle_to_one();
    repeat (40) @(posedge clk);
    case_start();
    @(posedge wclk);
    #(125.0 * phase);
    rst_port_n = 1'b0;
    #(width);
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk);
    void'(check_one_each(what));
    case_start();
    @(posedge clk);
    sideband({8'hA3, 56'd0});
    repeat (60) @(posedge clk);
    if (check_one_each($sformatf("%s, then a retrain exit", what)) != 1) begin
      errors++;
      $error("%s: the retrain exit after it was not decoded", what);
    end else if (markers - markers_before == 1) begin
      check_landing($sformatf("%s, then a retrain exit", what), 1'b0);
    end
  endtask

  // The case of H1 (design_review.rst): the toggle is 1 and the word side has taken it; lock falls
  // and the word clock stops; 5 ns later rst_n is low for 6 ns; lock rises about 27 ns after rst_n
  // and the word clock returns `return_delay` ps later; a retrain exit reaches the pins `offset` ps
  // after lock rises. With `stop_clock` clear the word clock runs throughout.
  task automatic core_reset_then_relock(input realtime offset, input logic stop_clock, input int phase,
                                        input realtime return_delay);
    string   what;
    realtime edge_time;
    what = $sformatf("core reset in a lock loss, retrain exit %.3f ns after lock rises, word clock %s", offset / 1000.0,
                     stop_clock ? $sformatf("stopped, back %.0f ps after lock", return_delay) : "running");
    toggle_to_one();
    repeat (40) @(posedge clk);
    case_start();
    repeat (5) @(posedge wclk);
    #(211.0);
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    #(5000.0);
    rst_port_n = 1'b0;
    #(6000.0);
    rst_port_n = 1'b1;
    edge_time = clk_edge_from($realtime + 27000.0 + 53.0 * phase + offset - 260.0);
    rise_time = edge_time + 260.0 - offset;
    fork
      begin
        #(rise_time - $realtime);
        lock = 1'b1;
        #(return_delay);
        wclk_run = 1'b1;
      end
      sideband_at(edge_time, {8'hA3, 56'd0});
    join
    repeat (60) @(posedge clk);
    if (check_one_each(what) != 1) begin
      errors++;
      $error("%s: the retrain exit was not decoded", what);
    end else if (sync !== 1'b1) begin
      errors++;
      $error("%s: not synchronized after the retrain exit", what);
    end else if (markers - markers_before == 1) begin
      check_landing(what, stop_clock);
    end
  endtask

  // The PHY's configuration changed during a lock loss, `before_rise` ps before lock rises
  task automatic loss_with_configuration(input logic [1:0] width, input logic [11:0] repair, input realtime before_rise,
                                         input logic stop_clock);
    repeat (9) @(posedge wclk);
    #(333.0);
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    #(20000.0 - before_rise);
    cfg_width = width;
    cfg_repair = repair;
    #(before_rise);
    lock = 1'b1;
    #(300.0);
    wclk_run = 1'b1;
    repeat (40) @(posedge clk);
    if (active_map !== {width, repair}) begin
      errors++;
      $error("configuration width %b repair %h changed %0.1f ns before lock rose, clock %s: map %h after relock",
             width, repair, before_rise / 1000.0, stop_clock ? "stopped" : "running", active_map);
    end else begin
      $display("configuration width %b repair %h changed %0.1f ns before lock rose: map %h after relock", width, repair,
               before_rise / 1000.0, active_map);
    end
  endtask

  // Valid lane late by `select` against the data lanes: lock lost in mid-flit, then idle words
  // only after relock, so that no flit may start and no framing error may be counted
  task automatic loss_in_flit(input int select);
    int errors_before;
    int beats_before;
    int first_word;
    cfg_skew[5*34 +: 5] = 5'(select);
    repeat (30) @(posedge wclk);
    while (flit_position != 4) begin
      @(posedge wclk);
    end
    #(150.0);
    lock = 1'b0;
    #(15000.0);
    idle_words = 16;
    @(negedge wclk);
    lock = 1'b1;
    wait (restarts > 0 && first_after_restart >= 0);
    first_word = first_after_restart;
    @(posedge clk);
    #1;
    errors_before = framing_errors;
    beats_before = beats_started;
    while (!(deskew_valid && deskew_word[31:0] >= first_word + 12)) begin
      @(posedge clk);
      #1;
    end
    if (framing_errors != errors_before || beats_started != beats_before) begin
      errors++;
      $error("valid lane select %0d: %0d framing errors and %0d flit starts in the idle words after relock",
             select, framing_errors - errors_before, beats_started - beats_before);
    end else begin
      $display("valid lane select %0d: no framing error and no flit start in the idle words after relock", select);
    end
    repeat (60) @(posedge clk);
    cfg_skew[5*34 +: 5] = 5'd16;
  endtask

  // Power-up with lock low and the word clock stopped. The word side's toggle flops take the
  // values of `power_up_state` (stage 1, stage 2, seen, pending from bit 3 down), as after a power-up;
  // the word clock starts before or after the first retrain exit. That message must mark exactly
  // one word, and the direction synchronizes.
  task automatic power_up(input logic [3:0] power_up_state, input logic clock_late);
    string what;
    what = $sformatf("power-up with word-side toggle state %b, word clock starting %s the first message",
                     power_up_state, clock_late ? "after" : "before");
    case_start();
    lock = 1'b0;
    wclk_run = 1'b0;
    u_fifo.u_marker_sync.stage1_q = power_up_state[3];
    u_fifo.u_marker_sync.stage2_q = power_up_state[2];
    u_fifo.toggle_seen = power_up_state[1];
    u_fifo.marker_pending = power_up_state[0];
    #3000;
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk);
    if (!clock_late) begin
      wclk_run = 1'b1;
      repeat (20) @(posedge clk);
    end
    sideband({8'hA3, 56'd0});
    repeat (20) @(posedge clk);
    wclk_run = 1'b1;
    #(5000.0);
    lock = 1'b1;
    repeat (80) @(posedge clk);
    if (markers != 1 || reseeds != 1) begin
      errors++;
      $error("%s: %0d words marked, %0d reseeds", what, markers, reseeds);
    end else if (sync !== 1'b1) begin
      errors++;
      $error("%s: word %0d marked, but the direction is not synchronized", what, marked_word);
    end else begin
      $display("%s: word %0d marked, synchronized", what, marked_word);
    end
  endtask

  // Power-up from random states: the marker flops on both sides of the crossing, the decoder's toggle
  // and the word reset synchronizer start from values drawn with `seed`, and the reset port is low
  // from power-up. `mode` 0 and 1: lock low and the word clock stopped, starting 40 core cycles after
  // the reset ends (before the first retrain exit) or after that exit; 2: the word clock runs from
  // power-up and lock rises after the exit; 3: the word clock runs and lock is high from power-up;
  // 4: as 3, with the exit decoded in the first core cycle after the reset. No word may be marked
  // before the exit, exactly one after it, with one reseed, and the direction synchronizes.
  task automatic power_up_random(input int seed, input int mode);
    string what;
    int    markers_early;
    case_start();
    void'($urandom(seed));
    what = $sformatf("power-up from random state %0d, %s", seed,
                     (mode == 0) ? "word clock starting before the first message" :
                     (mode == 1) ? "word clock starting after the first message" :
                     (mode == 2) ? "word clock running, lock low" :
                     (mode == 3) ? "word clock running, lock high" : "word clock running, lock high, message at the reset's end");
    lock = (mode >= 3);
    wclk_run = (mode >= 2);
    u_fifo.u_marker_sync.stage1_q = 1'($urandom);
    u_fifo.u_marker_sync.stage2_q = 1'($urandom);
    u_fifo.toggle_seen = 1'($urandom);
    u_fifo.marker_pending = 1'($urandom);
    u_fifo.toggle_sent = 1'($urandom);
    u_sb.marker_toggle = 1'($urandom);
    u_fifo.u_word_rst_sync.stage1_q = 1'($urandom);
    u_fifo.u_word_rst_sync.stage2_q = 1'($urandom);
    #3000;
    if (mode == 4) begin
      @(posedge clk);
      #(100.0);
      rst_port_n = 1'b1;
      @(posedge rst_n);
      @(posedge clk);
    end else begin
      rst_port_n = 1'b1;
      repeat (40) @(posedge clk);
    end
    if (mode == 0) begin
      wclk_run = 1'b1;
      repeat (20) @(posedge clk);
    end
    markers_early = markers;
    sideband({8'hA3, 56'd0});
    repeat (20) @(posedge clk);
    wclk_run = 1'b1;
    #(5000.0);
    lock = 1'b1;
    repeat (80) @(posedge clk);
    if (markers_early != 0) begin
      errors++;
      $error("%s: %0d words marked before any message", what, markers_early);
    end
    if (decoded != 1 || markers != 1 || reseeds != 1) begin
      errors++;
      $error("%s: %0d messages decoded, %0d words marked, %0d reseeds", what, decoded, markers, reseeds);
    end else if (sync !== 1'b1) begin
      errors++;
      $error("%s: word %0d marked, but the direction is not synchronized", what, marked_word);
    end else begin
      $display("%s: word %0d marked, one reseed, synchronized", what, marked_word);
    end
  endtask

  // A run ends with its verdict
  task automatic finish_run(input string name);
    if (errors != 0) begin
      $fatal(1, "relock_tb: %0d errors", errors);
    end
    $display("relock_tb: PASS, %s, %0d cases, %0d messages in all", name, cases, decoded);
    $finish;
  endtask

  initial begin
    logic [3:0] power_up_state;
    int         seed;
    int         mode;
    if ($value$plusargs("power_up=%b", power_up_state)) begin
      power_up(power_up_state, $test$plusargs("clock_late"));
      finish_run("power-up case");
    end
    if ($value$plusargs("power_up_random=%d", seed)) begin
      if (!$value$plusargs("power_mode=%d", mode)) begin
        mode = 0;
      end
      power_up_random(seed, mode);
      finish_run("power-up from a random state");
    end

    #3000;
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk);

    // G2: a message just after a core reset, a run of its own
    if ($test$plusargs("message_after_core_reset")) begin
      for (int offset = 0; offset <= 12; offset++) begin
        message_after_core_reset(offset);
      end
      finish_run("messages after a core reset");
    end

    // A message across the end of a core reset, with lock high, and low with the word clock running
    // and stopped; retrain exits and map updates
    if ($test$plusargs("reset_end_sweep")) begin
      for (int scenario = 0; scenario < 3; scenario++) begin
        reset_end_sweep(scenario, 1'b0);
        reset_end_sweep(scenario, 1'b1);
      end
      finish_run("messages across the end of a core reset");
    end

    // H1 as found: a retrain exit 2.0 to 2.5 ns after lock rises with the word clock stopped, and
    // 2.25 ns before to 2.0 ns after with it running, after a core reset in the lock loss
    // The clock returns at four phases against lock's rise.
    if ($test$plusargs("core_reset_h1")) begin
      for (int step = 16; step <= 20; step++) begin
        for (int back = 0; back < 4; back++) begin
          core_reset_then_relock(step * 125.0, 1'b1, step, 300.0 + 230.0 * back);
        end
      end
      for (int step = -18; step <= 16; step++) begin
        core_reset_then_relock(step * 125.0, 1'b0, step, 300.0);
      end
      finish_run("retrain exits near relock after a core reset, H1");
    end

    // Short core resets
    if ($test$plusargs("short_core_reset")) begin
      for (int width = 1; width <= 6; width++) begin
        for (int phase = 0; phase < 8; phase++) begin
          short_core_reset(250.0 * width, phase);
        end
      end
      finish_run("short core resets");
    end

    // The same across lock's rise, from 6 ns before to 8 ns after, both clock cases
    if ($test$plusargs("core_reset_relock_sweep")) begin
      for (int step = -48; step <= 64; step++) begin
        core_reset_then_relock(step * 125.0, 1'b1, step, 300.0 + 230.0 * ((step + 48) % 4));
        core_reset_then_relock(step * 125.0, 1'b0, step, 300.0);
      end
      finish_run("retrain exits across lock's rise after a core reset");
    end

    if ($isunknown({word_valid, word_marker, word_restart, word_in_reset, active_map, sync, marker_toggle})) begin
      errors++;
      $error("a control output is unknown after reset");
    end

    // F1: message across the rise of lock
    sweep(1'b0);
    sweep(1'b1);

    // The decoder's toggle at a core reset
    core_reset_toggle(1'b0);
    core_reset_toggle(1'b1);

    // G2: core reset during a lock loss, and a message just after a core reset
    core_reset_in_loss(1'b0);
    core_reset_in_loss(1'b1);

    // F2: width and repair changed during training
    loss_with_configuration(2'b01, 12'h023, 10000.0, 1'b0);
    loss_with_configuration(2'b00, 12'hA66, 1000.0, 1'b0);
    loss_with_configuration(2'b10, 12'h9A9, 10000.0, 1'b1);
    loss_with_configuration(2'b00, 12'h000, 1000.0, 1'b1);

    // F7: deskew window across a lock loss in mid-flit
    loss_in_flit(4);
    loss_in_flit(12);

    finish_run($sformatf("%0d markers, %0d restarts", markers, restarts));
  end

endmodule
