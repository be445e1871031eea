// Lane FIFO: words across clock phases and ratios, lock loss and core reset at many write
// pointer positions with the word clock running and stopped, test mode with lock low, and the
// marker toggle in test mode across a reset from the port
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

  // Clocks: core at 740.7 ps; word clock period, phase and running state set by the test
  realtime wclk_half = 500.0;
  logic    wclk_run = 1'b1;

  always #370.35 clk = !clk;

  initial begin
    forever begin
      #(wclk_half);
      if (wclk_run || wclk) begin
        wclk = !wclk;
      end
    end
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

  // Core side check: words intact and in order, none from before a reset after its restart
  int unsigned last_seen = 0;
  int unsigned floor_after_restart = 0;
  int          words_seen = 0;
  int          restarts_seen = 0;
  int          errors = 0;
  logic        expect_gap = 1'b1;
  logic        reset_window = 1'b0;
  logic        random_sync = 1'b0;
  int          markers_seen = 0;
  int          markers_sent = 0;

  // With the random-delay synchronizer model, a Gray pointer that jumps to zero at a word reset can
  // be read as any mix of old and new bits before the core sees the reset. Words read then belong
  // to the flit that is dropped, so only their contents are checked.
  initial begin
    random_sync = $test$plusargs("random_sync");
  end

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
      if (word !== word_of(word[31:0])) begin
        errors++;
        if (errors < 10) $error("corrupt word %h", word);
      end else if (expect_gap) begin
        if (word[31:0] <= floor_after_restart) begin
          errors++;
          if (errors < 10) $error("stale word %0d after restart, floor %0d", word[31:0], floor_after_restart);
        end
        expect_gap = 1'b0;
      end else if (word[31:0] != last_seen + 1 && !(random_sync && reset_window)) begin
        errors++;
        if (errors < 10) $error("word %0d after %0d", word[31:0], last_seen);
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

  int positions [$] = '{0, 1, 2, 5, 17, 31, 45, 62, 63, 64, 65, 100, 126, 127};
  int restarts_before_core_resets;

  initial begin
    lock = 1'b1;
    #(3000.0);
    rst_port_n = 1'b1;
    expect_flow("first words after reset");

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
