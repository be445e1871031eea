// Replay history across a short lock loss: direction A of the workload case through d2d_rx, with
// lock lost a few word cycles after the last word of a good original flit. The history must be
// empty after the loss, since the flit came before the reset and no flit after it is synchronized.
`timescale 1ps/1fs
module tb_rx_relock;

  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic lock = 1'b0;
  logic rst_port_n = 1'b0;
  logic rst_n;

  logic [287:0] lane_word = '0;
  logic         sb_valid = 1'b0;
  logic [63:0]  sb_data = '0;
  logic [47:0]  timestamp = '0;

  logic                     nak_out_valid;
  logic [7:0]               nak_out_seq;
  d2d_pkg::beat_t           beat;
  d2d_pkg::flit_status_t    status;
  d2d_pkg::replay_status_t  replay;
  d2d_pkg::dir_events_t     events;
  d2d_pkg::dir_status_t     dir_status;

  // Workload case, direction A
  localparam int MAX_WORDS = 4096;
  logic [287:0] words [MAX_WORDS];
  logic [95:0]  sideband [64];
  logic [179:0] cfg_lines [8];
  logic [179:0] cfg_skew;
  d2d_pkg::lane_map_t cfg_map;
  int           word_total;

  d2d_rst_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_port_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  d2d_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_in_n     (rst_port_n),
    .test_mode    (1'b0),
    .wclk         (wclk),
    .lock         (lock),
    .lane_word    (lane_word),
    .sb_valid     (sb_valid),
    .sb_data      (sb_data),
    .cfg_skew     (cfg_skew),
    .cfg_map      (cfg_map),
    .cfg          ('0),
    .timestamp    (timestamp),
    .nak_in_valid (1'b0),
    .nak_in_seq   (8'd0),
    .nak_out_valid(nak_out_valid),
    .nak_out_seq  (nak_out_seq),
    .beat         (beat),
    .status       (status),
    .replay       (replay),
    .events       (events),
    .dir_status   (dir_status)
  );

  // Clocks
  localparam realtime CLK_PERIOD = 740.7;
  localparam realtime WCLK_PERIOD = 1000.0;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(WCLK_PERIOD / 2.0) wclk = !wclk;

  always @(posedge clk) begin
    timestamp <= timestamp + 48'd1;
  end

  initial begin
    #400000000;
    $fatal(1, "watchdog: tb_rx_relock did not finish");
  end

  // PHY: stream word `index` 400 ps after each word clock edge; sideband words at the first clk
  // edge after their word cycle, 260 ps after it
  int index = 0;
  int sent = 0;

  always @(posedge wclk) begin
    #400;
    index++;
    lane_word = (index < word_total) ? words[index] : '0;
  end

  always @(posedge clk) begin
    #260;
    if (sideband[sent][95:64] != 32'hFFFF_FFFF && int'(sideband[sent][95:64]) <= index) begin
      sb_valid = 1'b1;
      sb_data = sideband[sent][63:0];
      sent++;
    end else begin
      sb_valid = 1'b0;
    end
  end

  // Deskewed valid lane code of stream word i, with the trained select of lane 34
  function automatic logic [7:0] code_of(input int i);
    logic [23:0] window;
    int          select;
    select = int'(cfg_skew[5*34 +: 5]);
    if (select > 16) begin
      select = 16;
    end
    window = '0;
    for (int w = i - 2; w <= i; w++) begin
      window = {(w >= 0 && w < word_total) ? words[w][8*34 +: 8] : 8'h00, window[23:8]};
    end
    return window[select +: 8];
  endfunction

  // Last word of the n-th flit of the stream (n = 0 first)
  function automatic int flit_end(input int n);
    int count;
    count = -1;
    for (int i = 0; i < word_total; i++) begin
      if (code_of(i) == 8'h0F) begin
        count++;
      end
      if (count == n && code_of(i + 1) != 8'hFF) begin
        return i;
      end
    end
    return -1;
  endfunction

  int good_statuses = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && status.valid && status.sync && !status.crc0_bad && !status.crc1_bad) begin
      good_statuses++;
    end
  end

  int errors = 0;
  int survivors = 0;

  // One trial: core reset, the stream from its start, lock low `after` ps after the word clock
  // edge that presents the last word of flit `flit`, for `low` ps
  task automatic trial(input int flit, input realtime after, input realtime low);
    int last_word;
    int good_before;
    rst_port_n = 1'b0;
    lock = 1'b1;
    #(5000.0);
    @(posedge wclk);
    index = -1;
    sent = 0;
    rst_port_n = 1'b1;
    last_word = flit_end(flit);
    while (index < last_word) begin
      @(posedge wclk);
      #1;
    end
    #(after - 1.0);
    good_before = good_statuses;
    lock = 1'b0;
    #(low);
    lock = 1'b1;
    repeat (60) @(posedge clk);
    #1;
    if (dut.u_replay.entry_valid != '0 || dut.u_replay.recorded) begin
      survivors++;
      errors++;
      $error("flit %0d, lock low %.1f ns from %.2f word cycles after its last word: history entry %h valid, recorded %b after the loss (%0d good flits counted during it)",
             flit, low / 1000.0, after / WCLK_PERIOD, dut.u_replay.entry_valid, dut.u_replay.recorded,
             good_statuses - good_before);
    end
  endtask

  int trials = 0;
  realtime lengths [4] = '{300.0, 1000.0, 2500.0, 6000.0};

  initial begin
    $readmemh("tests/cases/workload/lane_a.hex", words);
    $readmemh("tests/cases/workload/sb_a.hex", sideband);
    $readmemh("tests/cases/workload/cfg.hex", cfg_lines);
    cfg_skew = cfg_lines[0];
    cfg_map = {cfg_lines[1][1:0], cfg_lines[2][11:0]};
    word_total = int'(cfg_lines[6][31:0]);
    if (word_total > MAX_WORDS || flit_end(3) < 0) begin
      $fatal(1, "tb_rx_relock: the workload case could not be read");
    end

    for (int flit = 2; flit <= 3; flit++) begin
      for (int step = 0; step < 24; step++) begin
        for (int k = 0; k < 4; k++) begin
          trial(flit, 250.0 * step + 100.0, lengths[k]);
          trials++;
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_rx_relock: FAIL, %0d of %0d trials left a history entry from before the loss", survivors, trials);
    end
    $display("tb_rx_relock: PASS, %0d trials, no history entry survived a lock loss", trials);
    $finish;
  end

endmodule
