// Sideband marker and switch flit through PHY registers, decoder, lane FIFO, deskew and lane map,
// at many phases of the word clock against the core clock
`timescale 1ps/1fs
module marker_tb;

  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic lock = 1'b1;
  logic rst_port_n = 1'b0;
  logic rst_n;

  // PHY side
  logic         sb_valid = 1'b0;
  logic [63:0]  sb_data = '0;
  logic [287:0] lane_word = '0;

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
    .cfg_a_skew  ({36{5'd16}}),
    .cfg_a_width (2'b00),
    .cfg_a_repair(12'd0),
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

  // Clocks
  localparam realtime CLK_PERIOD = 740.7;
  realtime wclk_period = 1000.0;
  realtime wclk_shift = 0.0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    forever begin
      #(wclk_period / 2.0);
      wclk = 1'b1;
      #(wclk_period / 2.0 + wclk_shift);
      wclk_shift = 0.0;
      wclk = 1'b0;
    end
  end

  initial begin
    #100000000;
    $fatal(1, "watchdog: marker_tb did not finish");
  end

  // PHY lane words: word n carries n in lanes 0 to 3, 8'hAA on lane 15 and 8'h55 on spare 32,
  // so a lower-half repair of lane 15 shows in beat byte 15
  int      flit_length = 8;
  int      gap_length = 0;
  int      presented = 0;
  realtime launch [int];

  always @(posedge wclk) begin
    int      position;
    logic [7:0] code;
    launch[presented + 1] = $realtime;
    #400;
    presented++;
    position = presented % (flit_length + gap_length);
    code = (position == 0) ? 8'h0F : (position < flit_length) ? 8'hFF : 8'h00;
    for (int w = 0; w < 9; w++) begin
      lane_word[32*w +: 32] = $urandom;
    end
    lane_word[31:0] = presented;
    lane_word[8*15 +: 8] = 8'hAA;
    lane_word[8*32 +: 8] = 8'h55;
    lane_word[8*34 +: 8] = code;
  end

  // Marker landing
  int      errors = 0;
  realtime sideband_time;
  int      marked_word;
  real     landing;
  real     landing_min = 100.0;
  real     landing_max = -100.0;

  int markers = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && !word_valid && word_marker) begin
      errors++;
      $error("marker without a word");
    end
    if (rst_n && word_valid && word_marker) begin
      markers++;
      marked_word = word[31:0];
      landing = (launch[marked_word] - sideband_time) / wclk_period;
      if (landing < landing_min) landing_min = landing;
      if (landing > landing_max) landing_max = landing;
      if (landing < 1.0 || landing > 6.0) begin
        errors++;
        $error("marker on word %0d, %f word cycles after the sideband word", marked_word, landing);
      end
    end
  end

  // First beats of flits: the word number of the flit's first word and beat byte 15
  int         switch_flit;
  logic [7:0] expect_lane15;
  logic [7:0] previous_lane15 = 8'hAA;
  int         switches_checked = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && beat.valid && beat.first) begin
      if (beat.data[8*15 +: 8] != previous_lane15) begin
        if (beat.data[31:0] != switch_flit) begin
          errors++;
          $error("map switched at the flit of word %0d, expected %0d", beat.data[31:0], switch_flit);
        end else begin
          switches_checked++;
        end
        previous_lane15 = beat.data[8*15 +: 8];
      end
    end
  end

  // Send a map update at a clk edge, relative to the next first word presented
  task automatic message(input logic late, input logic repair_lane15);
    int      first_word;
    int      period;
    realtime target;
    period = flit_length + gap_length;
    @(posedge wclk);
    #1;
    while ((presented + 1) % period != 0) begin
      @(posedge wclk);
      #1;
    end
    first_word = presented + 1;
    switch_flit = first_word + period;
    if (!late) begin
      // At least 1 word cycle after the first word of the flit before
      target = launch[first_word] + wclk_period;
      @(posedge clk);
      while ($realtime < target) begin
        @(posedge clk);
      end
    end else begin
      // At least 7 word cycles before the first word of the switch flit
      target = launch[first_word] + (period - 7) * wclk_period;
      @(posedge clk);
      while ($realtime + CLK_PERIOD <= target) begin
        @(posedge clk);
      end
    end
    sideband_time = $realtime;
    #260;
    sb_valid = 1'b1;
    sb_data = {8'hA1, 42'd0, 2'b00, 6'd0, repair_lane15, 5'b01111};
    @(posedge clk);
    #260;
    sb_valid = 1'b0;
    sb_data = {8'h55, 56'd0};
    repeat (3 * period) @(posedge wclk);
  endtask

  int messages = 0;
  int lost = 0;
  int beats = 0;
  int beats_before;

  always @(posedge clk) begin
    #1;
    if (rst_n && ev_lost) lost++;
    if (rst_n && beat.valid) beats++;
  end

  initial begin
    #3000;
    rst_port_n = 1'b1;
    repeat (40) @(posedge clk);
    if ($isunknown({word_valid, word_marker, word_restart, word_in_reset, deskew_valid, deskew_marker, deskew_restart,
                    ovr_applied, ovr_active, beat.valid, beat.first, beat.last, beat.index, beat.sync, beat.ovr,
                    beat.abort, lfsr_reset, active_map, sync, ev_framing_error, ev_lost, marker_toggle, ev_message,
                    ev_unknown, msg_map, msg_is_retrain})) begin
      errors++;
      $error("a control output is unknown after reset");
    end
    for (int ratio = 0; ratio < 2; ratio++) begin
      wclk_period = (ratio == 0) ? 1000.0 : CLK_PERIOD;
      for (int gap = 0; gap < 2; gap++) begin
        gap_length = 4 * gap;
        for (int phase = 0; phase < 16; phase++) begin
          wclk_shift = CLK_PERIOD * 0.0625 + 1.3;
          repeat (2) @(posedge wclk);
          for (int late = 0; late < 2; late++) begin
            // Back-to-back flits leave one allowed time only, so the late case is run with gaps
            if (late == 0 || gap != 0) begin
              message(late[0], (messages % 2) == 0);
              expect_lane15 = ((messages % 2) == 0) ? 8'h55 : 8'hAA;
              if (previous_lane15 != expect_lane15) begin
                errors++;
                $error("message %0d: no switch seen", messages);
              end
              messages++;
            end
          end
        end
      end
    end
    // One more message leaves the toggle at 1, so that a word reset must not make it look changed
    // (this update repeats the map in use, so no switch shows)
    message(1'b0, 1'b0);
    messages++;

    // Lock loss of several lengths in mid-traffic: the flit in progress is lost, the map returns
    // to the PHY's, and flits flow again; no word may follow a restart in the next cycle, and no
    // marker may appear
    for (int loss = 0; loss < 8; loss++) begin
      repeat (5 + loss) @(posedge wclk);
      #(97.0 * loss);
      lock = 1'b0;
      #(300.0 + 1100.0 * loss);
      lock = 1'b1;
      repeat (6) @(posedge wclk);
      beats_before = beats;
      repeat (40) @(posedge clk);
      if (beats - beats_before < 16 || active_map !== cfg_map_q || sync !== 1'b0) begin
        errors++;
        $error("lock loss %0d: %0d beats after it, map %h, sync %b", loss, beats - beats_before, active_map, sync);
      end
    end
    if (lost < 1 || lost > 8) begin
      errors++;
      $error("%0d flits counted lost in 8 lock losses", lost);
    end

    if (markers != messages) begin
      errors++;
      $error("%0d marked words for %0d messages", markers, messages);
    end
    if (errors != 0 || switches_checked != messages - 1) begin
      $fatal(1, "marker_tb: %0d errors, %0d of %0d switches checked", errors, switches_checked, messages - 1);
    end
    $display("marker_tb: PASS, %0d messages, marker %.2f to %.2f word cycles after the sideband word, %0d flits lost in 8 lock losses",
             messages, landing_min, landing_max, lost);
    $finish;
  end

endmodule
