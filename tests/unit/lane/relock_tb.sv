// Lock loss through PHY registers, decoder, lane FIFO, deskew and lane map: a sideband message
// swept across the rise of lock, the decoder's toggle returning to 0 at a core reset, the PHY's
// configuration changed during a lock loss, and the deskew window across a loss in mid-flit
`timescale 1ps/1fs
module relock_tb;

  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic lock = 1'b1;
  logic rst_port_n = 1'b0;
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
  logic    wclk_run = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    forever begin
      while (!wclk_run) begin
        #(wclk_period / 4.0);
      end
      #(wclk_period / 2.0);
      wclk = 1'b1;
      #(wclk_period / 2.0);
      wclk = 1'b0;
    end
  end

  initial begin
    #200000000;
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
  logic restart_seen = 1'b0;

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

  // A sideband word at the PHY pins, 260 ps after a clk edge
  task automatic sideband(input logic [63:0] data);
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

  // Lock low for `low_ns`; a message `offset` ps after lock rises (before it when negative),
  // sent at the first clk edge from then on. The word clock stops with lock when asked, and
  // returns 300 ps after lock rises.
  realtime sideband_time;
  realtime rise_time;

  task automatic loss_with_message(input realtime low_ns, input realtime offset, input logic stop_clock,
                                   input logic [63:0] message_word);
    repeat (13) @(posedge wclk);
    #(211.0);
    lock = 1'b0;
    if (stop_clock) begin
      wclk_run = 1'b0;
    end
    rise_time = $realtime + low_ns * 1000.0;
    fork
      begin
        #(rise_time - $realtime);
        lock = 1'b1;
        #300;
        wclk_run = 1'b1;
      end
      begin
        #(rise_time + offset - $realtime);
        @(posedge clk);
        sideband_time = $realtime;
        sideband(message_word);
      end
    join
  endtask

  // Message swept across the rise of lock: the marked word is the first one written after the
  // word reset, or, for a message that reaches the word domain after the release, the word of
  // the usual 1 to 6 word cycles after the sideband word
  task automatic sweep(input logic stop_clock);
    int      markers_before;
    int      restarts_before;
    real     landing;
    string   what;
    for (int step = -20; step <= 12; step = (step == -20) ? -8 : step + 1) begin
      markers_before = markers;
      restarts_before = restarts;
      what = $sformatf("message %.1f ns after lock rises, word clock %s", step * 0.5, stop_clock ? "stopped" : "running");
      loss_with_message(12.0 + 0.137 * (step + 8), step * 500.0, stop_clock, {8'hA3, 56'd0});
      repeat (40) @(posedge clk);
      landing = (launch[marked_word] - sideband_time) / wclk_period;
      if (restarts - restarts_before != 1) begin
        errors++;
        $error("%s: %0d restarts", what, restarts - restarts_before);
      end
      if (markers - markers_before != 1) begin
        errors++;
        $error("%s: %0d words marked", what, markers - markers_before);
      end else if (marked_word != first_after_restart && (landing < 1.0 || landing > 6.0)) begin
        errors++;
        $error("%s: word %0d marked, %.2f word cycles after the sideband word; the first word after the reset is %0d",
               what, marked_word, landing, first_after_restart);
      end else if (marked_word < first_after_restart) begin
        errors++;
        $error("%s: word %0d from before the reset marked", what, marked_word);
      end else begin
        $display("%s: word %0d marked, first word after the reset %0d, %.2f word cycles after the sideband word",
                 what, marked_word, first_after_restart, landing);
      end
    end
  endtask

  // Core reset with the decoder's toggle at 1: the toggle returns to 0, which is no message
  task automatic core_reset_toggle(input logic stop_clock);
    int markers_before;
    if (marker_toggle !== 1'b1) begin
      @(posedge clk);
      sideband({8'hA3, 56'd0});
      repeat (30) @(posedge clk);
    end
    markers_before = markers;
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
    if (markers != markers_before) begin
      errors++;
      $error("core reset with the word clock %s: word %0d marked without a message", stop_clock ? "stopped" : "running",
             marked_word);
    end
    if (active_map !== cfg_map_q) begin
      errors++;
      $error("core reset: map %h, the PHY gives %h", active_map, cfg_map_q);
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

  initial begin
    #3000;
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk);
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

    // F2: width and repair changed during training
    loss_with_configuration(2'b01, 12'h023, 10000.0, 1'b0);
    loss_with_configuration(2'b00, 12'hA66, 1000.0, 1'b0);
    loss_with_configuration(2'b10, 12'h9A9, 10000.0, 1'b1);
    loss_with_configuration(2'b00, 12'h000, 1000.0, 1'b1);

    // F7: deskew window across a lock loss in mid-flit
    loss_in_flit(4);
    loss_in_flit(12);

    if (errors != 0) begin
      $fatal(1, "relock_tb: %0d errors", errors);
    end
    $display("relock_tb: PASS, %0d markers, %0d restarts", markers, restarts);
    $finish;
  end

endmodule
