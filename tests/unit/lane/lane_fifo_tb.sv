// Lane FIFO: words across clock phases and ratios, lock loss and core reset at many write
// pointer positions with the word clock running and stopped, core resets at the core period at
// eight phases, test mode with lock low, and the
// marker toggle in test mode across a reset from the port. With +reset_lag=N the word reset level
// reaches u_reset_sync N core cycles late, and +lag_sweep runs lock losses at set pointer positions
// and phases against the word clock edge instead, short ones among them.
`timescale 1ps/1fs
module lane_fifo_tb;

  logic         clk = 1'b0;
  logic         wclk = 1'b0;
  logic         rst_port_n = 1'b0;
  logic         rst_n;
  logic         lock = 1'b0;
  logic         test_mode = 1'b0;
  logic [287:0] lane_word = '0;
  logic         marker_toggle = 1'b0;
  logic         word_valid;
  logic [287:0] word;
  logic         word_marker;
  logic         word_restart;
  logic         word_in_reset;

  d2d_rst_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_port_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  d2d_lane_fifo dut (
    .wclk         (wclk),
    .lock         (lock),
    .rst_in_n     (rst_port_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lane_word    (lane_word),
    .marker_toggle(marker_toggle),
    .word_valid   (word_valid),
    .word         (word),
    .word_marker  (word_marker),
    .word_restart (word_restart),
    .word_in_reset(word_in_reset)
  );

  // Clocks: core at 740.7 ps; word clock period, phase and running state set by the test. A
  // positive wclk_stretch delays the next rising word clock edge once.
  realtime wclk_half = 500.0;
  realtime wclk_stretch = 0.0;
  logic    wclk_run = 1'b1;

  always #370.35 clk = !clk;

  initial begin
    forever begin
      #(wclk_half);
      if (!wclk && wclk_stretch > 0.0) begin
        #(wclk_stretch);
        wclk_stretch = 0.0;
      end
      if (wclk_run || wclk) begin
        wclk = !wclk;
      end
    end
  end

  // Word reset level into the core's reset synchronizer, late by reset_lag core cycles against
  // the write pointer, as a longer path from lock through the clear pins of the word reset
  // synchronizer would bring it
  int         reset_lag = 0;
  logic [3:0] reset_level_history = '0;
  logic       reset_level_late;

  always @(posedge clk) begin
    reset_level_history <= {reset_level_history[2:0], dut.word_rst_n};
  end

  assign reset_level_late = reset_level_history[reset_lag - 1];

  initial begin
    if (!$value$plusargs("reset_lag=%d", reset_lag)) begin
      reset_lag = 0;
    end
    if (reset_lag < 0 || reset_lag > 4) begin
      $fatal(1, "reset_lag must be 0 to 4");
    end
    if (reset_lag > 0) begin
      force dut.u_reset_sync.d = reset_level_late;
    end
  end

  // Words written into the FIFO since the write pointer last cleared, the first and the last one
  int unsigned written_count = 0;
  int unsigned first_written = 0;
  int unsigned last_written = 0;
  event        word_written;

  always @(posedge wclk) begin
    if (dut.u_ram.wen === 1'b1) begin
      written_count++;
      last_written = dut.u_ram.wdata[31:0];
      if (written_count == 1) begin
        first_written = last_written;
      end
    end else begin
      written_count = 0;
    end
    -> word_written;
  end

  initial begin
    #400000000;
    $fatal(1, "watchdog: lane_fifo_tb did not finish");
  end

  // PHY: a new word 400 ps after each word clock edge, numbered in every 32-bit slot
  int unsigned presented = 0;

  function automatic logic [287:0] word_of(input int unsigned number);
    logic [287:0] value;
    for (int s = 0; s < 9; s++) begin
      value[32*s +: 32] = number ^ (32'h9E3779B9 * s);
    end
    return value;
  endfunction

  always @(posedge wclk) begin
    #400;
    presented++;
    lane_word = word_of(presented);
  end

  // Core side check: words intact and in order, none from before a reset after its restart, and
  // none between a lock loss and its restart that was written after the loss
  int unsigned last_seen = 0;
  int unsigned floor_after_restart = 0;
  int unsigned written_at_loss = 0;
  int          words_seen = 0;
  int          restarts_seen = 0;
  int          errors = 0;
  logic        expect_gap = 1'b1;
  logic        reset_window = 1'b0;
  int          markers_seen = 0;
  int          markers_sent = 0;
  int unsigned first_after_gap = 0;

  // The restart lasts while the core sees the word reset; each one counts once
  logic restart_level = 1'b0;

  always @(posedge clk) begin
    #1;
    if (rst_n && word_restart) begin
      if (!restart_level) begin
        restarts_seen++;
      end
      expect_gap = 1'b1;
      reset_window = 1'b0;
    end
    restart_level = rst_n && word_restart;
    if (rst_n && !word_valid && word_marker) begin
      errors++;
      $error("marker without a word");
    end
    if (rst_n && word_valid) begin
      words_seen++;
      if ($isunknown(word) || word !== word_of(word[31:0])) begin
        errors++;
        if (errors < 10) $error("corrupt word %h", word);
      end else if (expect_gap) begin
        if (word[31:0] <= floor_after_restart) begin
          errors++;
          if (errors < 10) $error("stale word %0d after restart, floor %0d", word[31:0], floor_after_restart);
        end
        first_after_gap = word[31:0];
        expect_gap = 1'b0;
      end else if (word[31:0] != last_seen + 1) begin
        errors++;
        if (errors < 10) $error("word %0d after %0d", word[31:0], last_seen);
      end else if (reset_window && word[31:0] > written_at_loss) begin
        errors++;
        if (errors < 10) $error("word %0d after a lock loss, the last written before it %0d", word[31:0], written_at_loss);
      end
      last_seen = word[31:0];
      if (word_marker) begin
        markers_seen++;
        if (markers_seen > markers_sent) begin
          errors++;
          $error("marker without a toggle");
        end
      end
    end
  end

  // Words must flow again soon after a reset ends
  task automatic expect_flow(input string what);
    int count_before;
    count_before = words_seen;
    repeat (60) @(posedge clk);
    if (words_seen - count_before < 25) begin
      errors++;
      $error("%s: only %0d words in 60 cycles", what, words_seen - count_before);
    end
  endtask

  // Lock loss after a given number of words, the word clock running or stopped while lock is low
  task automatic lock_loss(input int words, input logic stop_clock, input string what);
    int unsigned start;
    int          restarts;
    start = presented;
    wait (presented >= start + words);
    @(posedge wclk);
    #(123.0);
    restarts = restarts_seen;
    floor_after_restart = presented;
    written_at_loss = last_written;
    reset_window = 1'b1;
    lock = 1'b0;
    // A stopped clock stops with lock, so the write pointer stays as it was until the clock returns
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    #(5000.0 + $urandom % 7000);
    floor_after_restart = presented;
    lock = 1'b1;
    #(100.0 * ($urandom % 9));
    wclk_run = 1'b1;
    expect_flow(what);
    if (restarts_seen != restarts + 1) begin
      errors++;
      $error("%s: %0d restarts", what, restarts_seen - restarts);
    end
  endtask

  // Lock loss at a write pointer position, counted in words written since the pointer last
  // cleared (the first time the count reaches position plus a whole number of 128-word laps).
  // Lock falls launch_delay after a core clock edge, as the PHY launches it, and before_edge
  // ahead of the word clock edge that clears the pointer; the word clock's low phase before
  // that edge is stretched to place it. Lock stays low for low_cycles core cycles. The case ends
  // when the core has restarted and left its hold; the next case checks that it restarted once.
  realtime     last_clk_rise = 0.0;
  int          sweep_cases = 0;
  int          sweep_failed = 0;
  int          sweep_restarts = 0;
  int unsigned most_unread = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  task automatic lock_loss_at(input int unsigned position, input realtime launch_delay, input realtime before_edge,
                              input int low_cycles, input logic stop_clock, input string what);
    int unsigned target;
    realtime     edge_time;
    realtime     next_edge;
    realtime     launch_edge;
    realtime     fall_time;
    int unsigned unread;
    int          waited;
    int          errors_before;

    target = position;
    while (target <= written_count) begin
      target += 128;
    end
    while (written_count != target) begin
      @(word_written);
    end

    // Words written and not yet read out: those of the crossing's latency, and at the peak rate
    // those left by a late start after the last restart, since the core then reads no faster
    unread = last_written - last_seen;
    if (unread > most_unread) begin
      most_unread = unread;
    end
    edge_time = $realtime;
    next_edge = edge_time + 2.0 * wclk_half;
    launch_edge = last_clk_rise;
    while (launch_edge + launch_delay <= edge_time + 1.0 || launch_edge + launch_delay + before_edge < next_edge) begin
      launch_edge += 740.7;
    end
    fall_time = launch_edge + launch_delay;
    wclk_stretch = fall_time + before_edge - next_edge;
    #(fall_time - $realtime);
    errors_before = errors;
    if (restarts_seen != sweep_restarts) begin
      errors++;
      $error("%s: the lock losses before this one gave %0d restarts, %0d expected", what, restarts_seen, sweep_restarts);
      sweep_restarts = restarts_seen;
    end
    sweep_restarts++;
    sweep_cases++;
    floor_after_restart = presented;
    written_at_loss = last_written;
    reset_window = 1'b1;
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end

    fork
      begin
        @(word_written);
        if (written_count != 0) begin
          errors++;
          $error("%s: the word clock edge after the loss wrote a word", what);
        end
        if (!stop_clock && ($realtime - fall_time - before_edge > 0.01 || $realtime - fall_time - before_edge < -0.01)) begin
          errors++;
          $error("%s: the word clock edge came %0.2f ps after lock fell", what, $realtime - fall_time);
        end
      end
      begin
        #(fall_time + 740.7 * low_cycles - $realtime);
        floor_after_restart = presented;
        lock = 1'b1;
        if (stop_clock) begin
          #(3000.0);
          wclk_run = 1'b1;
        end
      end
    join

    // Handshake complete
    waited = 0;
    while ((restarts_seen != sweep_restarts || word_in_reset) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      errors++;
      $error("%s: no restart and release within 400 cycles of relock", what);
    end
    if (errors != errors_before) begin
      sweep_failed++;
      $display("lock loss failed: %s", what);
    end
  endtask

  // Core resets with the word clock running at the core period, the word clock shifted by an eighth
  // of the period against the core clock before each. The word domain then leaves reset before the
  // core's first sample of it, and in most phases it has written words by then. The core must read
  // from the first word written after the reset, so no word is lost, and the first word must come
  // within 12 core cycles of the release. A pointer crossing made later (+sync_bus_lag) or a late
  // word reset level (+reset_lag) can move the first sample into the word reset or ahead of the
  // first write, so those runs check the words alone, and the plain runs also that the sweep
  // reached both cases.
  int running_at_first_sample = 0;
  int written_at_first_sample = 0;
  int sync_bus_lag = 0;

  always @(posedge clk) begin
    if (rst_n && dut.samples_real && dut.after_core_reset && dut.word_up) begin
      running_at_first_sample++;
      if (!dut.pointer_zero) begin
        written_at_first_sample++;
      end
    end
  end

  task automatic core_resets_at_peak_rate();
    int words_before;
    int waited;
    int running_before;
    int written_before;
    wclk_half = 370.35;
    running_before = running_at_first_sample;
    written_before = written_at_first_sample;
    for (int phase = 0; phase < 8; phase++) begin
      repeat (20) @(posedge clk);
      wclk_stretch = 92.6;
      repeat (20) @(posedge clk);
      #(100.0);
      floor_after_restart = presented;
      rst_port_n = 1'b0;
      #(3000.0);
      expect_gap = 1'b1;
      words_before = words_seen;
      rst_port_n = 1'b1;
      waited = 0;
      while (words_seen == words_before && waited < 12) begin
        @(posedge clk);
        #(2.0);
        waited++;
      end
      if (words_seen == words_before) begin
        errors++;
        $error("core reset at the core period, phase %0d: no word within 12 core cycles of the release", phase);
      end else if (first_after_gap != first_written) begin
        errors++;
        $error("core reset at the core period, phase %0d: the first word read is %0d, the first written after the reset %0d",
               phase, first_after_gap, first_written);
      end
      expect_flow($sformatf("core reset at the core period, phase %0d", phase));
    end
    if (!$value$plusargs("sync_bus_lag=%d", sync_bus_lag)) begin
      sync_bus_lag = 0;
    end
    if (reset_lag == 0 && sync_bus_lag == 0 &&
        (running_at_first_sample - running_before != 8 || written_at_first_sample == written_before)) begin
      errors++;
      $error("core resets at the core period: the word domain ran at the core's first sample in %0d of 8, with words written in %0d",
             running_at_first_sample - running_before, written_at_first_sample - written_before);
    end
    $display("core resets at the core period: word domain running at the core's first sample in %0d of 8, with words written in %0d",
             running_at_first_sample - running_before, written_at_first_sample - written_before);
  endtask

  int positions [$] = '{0, 1, 2, 5, 17, 31, 45, 62, 63, 64, 65, 100, 126, 127};
  int restarts_before_core_resets;

  // Positions whose Gray pointer clears one to seven bits at once, in the first lap and later ones
  int      sweep_positions [$] = '{7, 10, 15, 21, 31, 42, 45, 63, 64, 85, 95, 127, 170, 213};
  realtime sweep_before_edge [$] = '{15.0, 60.0, 150.0, 300.0, 450.0, 600.0, 750.0, 900.0};
  realtime sweep_launch [$] = '{95.0, 185.0, 275.0, 365.0};
  int      short_positions [$] = '{7, 45, 85, 127};

  task automatic lag_sweep();
    sweep_restarts = restarts_seen;
    for (int rate = 0; rate < 2; rate++) begin
      wclk_half = (rate == 0) ? 500.0 : 370.35;
      foreach (sweep_positions[p]) begin
        foreach (sweep_before_edge[e]) begin
          lock_loss_at(sweep_positions[p], sweep_launch[(p + e) % 4], sweep_before_edge[e], 10, 1'b0,
                       $sformatf("word period %0.1f ps, position %0d, %0.0f ps before the edge", 2.0 * wclk_half,
                                 sweep_positions[p], sweep_before_edge[e]));
        end
        lock_loss_at(sweep_positions[p], sweep_launch[p % 4], 15.0, 10, 1'b1,
                     $sformatf("word period %0.1f ps, position %0d, clock stopped", 2.0 * wclk_half, sweep_positions[p]));
        lock_loss_at(sweep_positions[p], sweep_launch[(p + 2) % 4], 450.0, 10, 1'b1,
                     $sformatf("word period %0.1f ps, position %0d, clock stopped late", 2.0 * wclk_half, sweep_positions[p]));
      end

      // Lock low for 1 to 4 core cycles, shorter than the way of the late reset level
      foreach (short_positions[p]) begin
        for (int cycles = 1; cycles <= 4; cycles++) begin
          lock_loss_at(short_positions[p], sweep_launch[cycles % 4], 15.0, cycles, 1'b0,
                       $sformatf("word period %0.1f ps, position %0d, lock low %0d cycles", 2.0 * wclk_half,
                                 short_positions[p], cycles));
          lock_loss_at(short_positions[p], sweep_launch[(cycles + 1) % 4], 300.0, cycles, 1'b0,
                       $sformatf("word period %0.1f ps, position %0d, lock low %0d cycles, 300 ps before the edge",
                                 2.0 * wclk_half, short_positions[p], cycles));
          lock_loss_at(short_positions[p], sweep_launch[(cycles + 2) % 4], 15.0, cycles, 1'b1,
                       $sformatf("word period %0.1f ps, position %0d, lock low %0d cycles, clock stopped", 2.0 * wclk_half,
                                 short_positions[p], cycles));
        end
      end
    end
    wclk_half = 500.0;
    expect_flow("after the lag sweep");
    if (restarts_seen != sweep_restarts) begin
      errors++;
      $error("lag sweep: %0d restarts in the sweep, %0d expected", restarts_seen, sweep_restarts);
    end
  endtask

  initial begin
    lock = 1'b1;
    #(3000.0);
    rst_port_n = 1'b1;
    expect_flow("first words after reset");

    if ($test$plusargs("lag_sweep")) begin
      lag_sweep();
      if (errors != 0) begin
        $fatal(1, "lane_fifo_tb: %0d errors in the lag sweep, reset lag %0d, %0d of %0d lock losses failed", errors, reset_lag,
               sweep_failed, sweep_cases);
      end
      $display("lane_fifo_tb: PASS, lag sweep with reset lag %0d, %0d lock losses, %0d words, at most %0d words unread at the last write before a loss",
               reset_lag, sweep_cases, words_seen, most_unread);
      $finish;
    end

    // Word clock at 1000 ps and at the core period, each at several phases
    foreach (positions[p]) begin
      wclk_half = 500.0 + 3.7 * p;
      lock_loss(positions[p], 1'b0, $sformatf("lock loss, clock running, %0d words", positions[p]));
      lock_loss(positions[p] + 3, 1'b1, $sformatf("lock loss, clock stopped, %0d words", positions[p] + 3));
    end
    foreach (positions[p]) begin
      wclk_half = 370.35 + 0.1 * p;
      lock_loss(positions[p] + 7, 1'b0, $sformatf("peak rate, clock running, %0d words", positions[p] + 7));
      lock_loss(positions[p] + 11, 1'b1, $sformatf("peak rate, clock stopped, %0d words", positions[p] + 11));
    end

    // Core reset in mid-traffic, and the first access after it. The core's own reset gives no
    // restart, unless the word domain is still in reset when the core leaves its own (the word
    // clock back only after the release): the core then restarts once, until the word side runs.
    for (int r = 0; r < 8; r++) begin
      restarts_before_core_resets = restarts_seen;
      wclk_half = (r % 2 == 0) ? 500.0 : 370.35;
      repeat (17 + 23 * r) @(posedge clk);
      #(37.0 * r);
      floor_after_restart = presented;
      rst_port_n = 1'b0;
      if (r >= 3) begin
        wclk_run = 1'b0;
      end
      #(3000.0 + 411.0 * r);
      floor_after_restart = presented;
      expect_gap = 1'b1;
      rst_port_n = 1'b1;
      // The word clock returns during the reset, or only after the core is out of it
      if (r >= 5) begin
        #(9000.0 + 1234.5 * (r - 5));
      end
      wclk_run = 1'b1;
      expect_flow($sformatf("core reset %0d", r));
      if (restarts_seen - restarts_before_core_resets > ((r >= 5) ? 1 : 0)) begin
        errors++;
        $error("core reset %0d: %0d restarts", r, restarts_seen - restarts_before_core_resets);
      end
    end

    core_resets_at_peak_rate();

    // Test mode ignores lock
    test_mode = 1'b1;
    lock = 1'b0;
    expect_flow("test mode with lock low");
    if (word_in_reset) begin
      errors++;
      $error("test mode: FIFO held in reset with lock low");
    end

    // In test mode the word side's marker flops take their reset from the port itself: a toggle marks
    // one word, a reset pulse that returns the toggle to 0 marks none, and the next toggle marks one
    repeat (20) @(posedge clk);
    marker_toggle = !marker_toggle;
    markers_sent++;
    repeat (30) @(posedge clk);
    @(posedge clk);
    #(100.0);
    rst_port_n = 1'b0;
    // In test mode the port stops the word side's writes at once, so only words from before the fall are stale
    floor_after_restart = presented;
    @(posedge clk);
    #(100.0);
    marker_toggle = 1'b0;
    #(3000.0);
    expect_gap = 1'b1;
    rst_port_n = 1'b1;
    expect_flow("test mode after a reset from the port");
    marker_toggle = !marker_toggle;
    markers_sent++;
    repeat (30) @(posedge clk);
    if (markers_seen != markers_sent) begin
      errors++;
      $error("test mode: %0d words marked for %0d toggles", markers_seen, markers_sent);
    end
    test_mode = 1'b0;
    lock = 1'b1;

    if (errors != 0 || words_seen < 5000) begin
      $fatal(1, "lane_fifo_tb: %0d errors, %0d words", errors, words_seen);
    end
    $display("lane_fifo_tb: PASS, %0d words, %0d restarts", words_seen, restarts_seen);
    $finish;
  end

endmodule
