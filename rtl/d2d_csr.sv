// Register file of d2dcap in the core domain. One access at a time arrives from d2d_ahb_slave by a
// four-phase request and acknowledge handshake and passes four stages: capture of the request
// fields, address decode, execute (register write and first read level) and answer. The module
// also holds the event counters of both directions and the timestamp.
module d2d_csr #(
  parameter int N_MATCH = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                       req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              req_write,
  input  logic [31:0]                       req_wdata,
  output logic                              ack,
  output logic [31:0]                       ack_rdata,
  output logic                              ack_err,
  output logic                              core_ready,
  output d2d_pkg::dir_cfg_t                 cfg_a,
  output d2d_pkg::dir_cfg_t                 cfg_b,
  output d2d_pkg::match_cfg_t [N_MATCH-1:0] match_cfg,
  output d2d_pkg::trig_cfg_t                trig_cfg,
  input  logic [N_MATCH-1:0]                match_active,
  input  logic                              trig_fired,
  input  logic [1:0]                        trig_stage,
  input  d2d_pkg::dir_events_t              ev_a,
  input  d2d_pkg::dir_events_t              ev_b,
  input  d2d_pkg::dir_status_t              st_a,
  input  d2d_pkg::dir_status_t              st_b,
  output logic [47:0]                       timestamp
);

  localparam logic [31:0] ID_VALUE = 32'hD2DC_0001;

  // Word offsets in the register map
  localparam int MISC_WORDS = 13;
  localparam int DIR_WORDS = 21;
  localparam int WORD_CTRL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_TRIG_OUT = 3;
  localparam int WORD_TRIG_STAGE = 4;
  localparam int WORD_TRIG_COUNT = 8;
  localparam int WORD_N_MATCH = 12;
  localparam int WORD_FILTER = 0;
  localparam int WORD_DESKEW_CTRL = 1;
  localparam int WORD_DESKEW_OVR = 2;
  localparam int WORD_COUNTER = 8;
  localparam int WORD_MAP = 20;

  // Request synchronizer
  // Not reset, so that the handshake is answered while the core is in reset.
  logic req_sync;

  d2d_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Handshake and access pipeline
  logic started;
  logic capture_q;
  logic decode_q;
  logic execute_q;
  logic busy;
  logic start;
  logic decode_err;

  assign busy = capture_q | decode_q | execute_q;
  assign start = started & req_sync & ~ack & ~busy;

  // While the core is in reset, and in the first cycle after it, ack follows the synchronized
  // request with ack_err set: a request raised then is answered with ERROR and never performed,
  // and a response that was already acknowledged stays as it was until req falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      capture_q <= 1'b0;
      decode_q <= 1'b0;
      execute_q <= 1'b0;
      ack <= req_sync;
      if (!ack) begin
        ack_err <= 1'b1;
      end
      core_ready <= 1'b0;
    end else begin
      started <= 1'b1;
      capture_q <= start;
      decode_q <= capture_q;
      execute_q <= decode_q;
      if (!started) begin
        ack <= req_sync;
        if (!ack) begin
          ack_err <= 1'b1;
        end
      end else if (execute_q) begin
        ack <= 1'b1;
        ack_err <= decode_err;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
      if (!req_sync && !ack && !busy) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Capture of the request fields
  // The fields have been stable since req rose, two synchronizer cycles earlier.
  logic [9:0]  capture_addr;
  logic        capture_write;
  logic [31:0] capture_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      capture_addr <= req_addr[11:2];
      capture_write <= req_write;
      capture_wdata <= req_wdata;
    end
  end

  // Registered inputs from the datapath
  d2d_pkg::dir_events_t events_a_q;
  d2d_pkg::dir_events_t events_b_q;
  d2d_pkg::dir_status_t status_a_q;
  d2d_pkg::dir_status_t status_b_q;
  logic [N_MATCH-1:0]   active_q;
  logic [1:0]           stage_q;
  logic                 fired_pulse_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_a_q <= '0;
      events_b_q <= '0;
      fired_pulse_q <= 1'b0;
    end else begin
      events_a_q <= ev_a;
      events_b_q <= ev_b;
      fired_pulse_q <= trig_fired;
    end
  end

  always_ff @(posedge clk) begin
    status_a_q <= st_a;
    status_b_q <= st_b;
    active_q <= match_active;
    stage_q <= trig_stage;
  end

  // Address decode
  logic                 in_misc;
  logic                 in_dir;
  logic                 in_match_ctrl;
  logic                 in_match_data;
  logic                 mapped;
  logic                 refused;
  logic                 write_ok;
  logic [5:0]           word;
  logic [3:0]           matcher;
  logic [N_MATCH-1:0]   match_enable_q;

  assign word = capture_addr[5:0];
  assign matcher = capture_addr[7:4];
  assign in_misc = (capture_addr[9:6] == 4'h0) & (word < 6'(MISC_WORDS));
  assign in_dir = (capture_addr[9:6] == 4'h1) & (word[4:0] < 5'(DIR_WORDS));
  assign in_match_ctrl = (capture_addr[9:4] == 6'h08) & ({1'b0, capture_addr[3:0]} < 5'(N_MATCH));
  assign in_match_data = (capture_addr[9:8] == 2'b01) & ({1'b0, matcher} < 5'(N_MATCH));
  assign mapped = in_misc | in_dir | in_match_ctrl | in_match_data;

  always_comb begin
    refused = 1'b0;
    for (int k = 0; k < N_MATCH; k++) begin
      if (in_match_data && capture_write && matcher == 4'(k)) begin
        refused = match_enable_q[k] | active_q[k];
      end
    end
  end

  assign write_ok = capture_q & capture_write & mapped & ~refused;

  // Decoded selects, loaded every cycle from the static capture registers
  logic               read_misc_q;
  logic               read_dir_a_q;
  logic               read_dir_b_q;
  logic               read_match_ctrl_q;
  logic               read_match_data_q;
  logic [5:0]         read_word_q;
  logic [N_MATCH-1:0] read_matcher_q;
  logic [15:0]        data_word_q;
  logic [5:0]         ovr_word_q;

  always_ff @(posedge clk) begin
    read_misc_q <= in_misc;
    read_dir_a_q <= in_dir & ~word[5];
    read_dir_b_q <= in_dir & word[5];
    read_match_ctrl_q <= in_match_ctrl;
    read_match_data_q <= in_match_data;
    read_word_q <= word;
    for (int k = 0; k < N_MATCH; k++) begin
      read_matcher_q[k] <= (matcher == 4'(k));
    end
    for (int w = 0; w < 16; w++) begin
      data_word_q[w] <= (capture_addr[3:0] == 4'(w));
    end
    for (int w = 0; w < 6; w++) begin
      ovr_word_q[w] <= (word[4:0] == 5'(WORD_DESKEW_OVR + w));
    end
  end

  // Response of this access, held from decode to answer
  always_ff @(posedge clk) begin
    if (capture_q) begin
      decode_err <= ~mapped | refused;
    end
  end

  // Write strobes, high in the execute cycle only
  logic               write_ctrl_q;
  logic               write_trig_out_q;
  logic [3:0]         write_trig_stage_q;
  logic [3:0]         write_trig_count_q;
  logic               write_trig_program_q;
  logic [1:0]         write_filter_q;
  logic [1:0]         write_deskew_ctrl_q;
  logic [1:0]         write_deskew_ovr_q;
  logic [N_MATCH-1:0] write_match_ctrl_q;
  logic               write_match_ctrl_any_q;
  logic [N_MATCH-1:0] write_match_data_q;
  logic               write_misc;
  logic [1:0]         write_dir;

  assign write_misc = write_ok & in_misc;
  assign write_dir[0] = write_ok & in_dir & ~word[5];
  assign write_dir[1] = write_ok & in_dir & word[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl_q <= 1'b0;
      write_trig_out_q <= 1'b0;
      write_trig_stage_q <= '0;
      write_trig_count_q <= '0;
      write_trig_program_q <= 1'b0;
      write_filter_q <= '0;
      write_deskew_ctrl_q <= '0;
      write_deskew_ovr_q <= '0;
      write_match_ctrl_q <= '0;
      write_match_ctrl_any_q <= 1'b0;
      write_match_data_q <= '0;
    end else begin
      write_ctrl_q <= write_misc & (word == 6'(WORD_CTRL));
      write_trig_out_q <= write_misc & (word == 6'(WORD_TRIG_OUT));
      for (int t = 0; t < 4; t++) begin
        write_trig_stage_q[t] <= write_misc & (word == 6'(WORD_TRIG_STAGE + t));
        write_trig_count_q[t] <= write_misc & (word == 6'(WORD_TRIG_COUNT + t));
      end
      write_trig_program_q <= write_misc & (word >= 6'(WORD_TRIG_OUT)) & (word < 6'(WORD_N_MATCH));
      for (int d = 0; d < 2; d++) begin
        write_filter_q[d] <= write_dir[d] & (word[4:0] == 5'(WORD_FILTER));
        write_deskew_ctrl_q[d] <= write_dir[d] & (word[4:0] == 5'(WORD_DESKEW_CTRL));
        write_deskew_ovr_q[d] <= write_dir[d] & (word[4:0] >= 5'(WORD_DESKEW_OVR)) & (word[4:0] < 5'(WORD_COUNTER));
      end
      for (int k = 0; k < N_MATCH; k++) begin
        write_match_ctrl_q[k] <= write_ok & in_match_ctrl & (capture_addr[3:0] == 4'(k));
        write_match_data_q[k] <= write_ok & in_match_data & (matcher == 4'(k));
      end
      write_match_ctrl_any_q <= write_ok & in_match_ctrl;
    end
  end

  // Control, filter and deskew control
  logic             trig_enable_q;
  logic             trig_rearm_q;
  logic             fired_q;
  logic [1:0]       keep_all_q;
  logic [1:0][15:0] keep_mask_q;
  logic [1:0]       ovr_enable_q;
  logic [1:0]       ovr_commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_enable_q <= 1'b0;
      trig_rearm_q <= 1'b0;
      fired_q <= 1'b0;
      keep_all_q <= '0;
      keep_mask_q <= '0;
      ovr_enable_q <= '0;
      ovr_commit_q <= '0;
    end else begin
      // A CTRL write in the cycle in which the fire arrives applies first, and the fire then
      // stops the sequencer, so that CTRL.enable and STATUS.fired agree with its state
      if (write_ctrl_q) begin
        trig_enable_q <= capture_wdata[0] & ~fired_pulse_q;
        trig_rearm_q <= capture_wdata[1];
      end else if (fired_pulse_q) begin
        trig_enable_q <= 1'b0;
      end
      if (write_ctrl_q && capture_wdata[0] && !fired_pulse_q) begin
        fired_q <= 1'b0;
      end else if (fired_pulse_q) begin
        fired_q <= 1'b1;
      end
      for (int d = 0; d < 2; d++) begin
        if (write_filter_q[d]) begin
          keep_all_q[d] <= capture_wdata[0];
          keep_mask_q[d] <= capture_wdata[31:16];
        end
        if (write_deskew_ctrl_q[d]) begin
          ovr_enable_q[d] <= capture_wdata[0];
        end
        ovr_commit_q[d] <= write_deskew_ctrl_q[d] & capture_wdata[1];
      end
    end
  end

  // Clock-gated register groups
  // Each gate opens for a write to its group, and during reset so that the synchronous reset
  // reaches its flops.
  logic [31:0] load_value;

  assign load_value = rst_n ? capture_wdata : 32'd0;

  // Trigger program
  logic                    trig_clk;
  logic [3:0]              out_mask_q;
  logic [1:0]              last_stage_q;
  logic [3:0][15:0]        stage_match_q;
  logic [3:0][3:0]         stage_xtrig_q;
  logic [3:0][15:0]        stage_count_q;

  d2d_clkgate u_trig_gate (
    .clk     (clk),
    .enable  (~rst_n | write_trig_program_q),
    .scan_en (scan_en),
    .gclk    (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    if (!rst_n) begin
      out_mask_q <= '0;
      last_stage_q <= '0;
      stage_match_q <= '0;
      stage_xtrig_q <= '0;
      stage_count_q <= '0;
    end else begin
      if (write_trig_out_q) begin
        out_mask_q <= capture_wdata[3:0];
        last_stage_q <= capture_wdata[5:4];
      end
      for (int t = 0; t < 4; t++) begin
        if (write_trig_stage_q[t]) begin
          stage_match_q[t] <= capture_wdata[15:0];
          stage_xtrig_q[t] <= capture_wdata[19:16];
        end
        if (write_trig_count_q[t]) begin
          stage_count_q[t] <= capture_wdata[15:0];
        end
      end
    end
  end

  // Matcher control
  logic                    match_ctrl_clk;
  logic [N_MATCH-1:0][1:0] match_dir_q;
  logic [N_MATCH-1:0][7:0] match_beats_q;

  d2d_clkgate u_match_ctrl_gate (
    .clk     (clk),
    .enable  (~rst_n | write_match_ctrl_any_q),
    .scan_en (scan_en),
    .gclk    (match_ctrl_clk)
  );

  always_ff @(posedge match_ctrl_clk) begin
    if (!rst_n) begin
      match_enable_q <= '0;
      match_dir_q <= '0;
      match_beats_q <= '0;
    end else begin
      for (int k = 0; k < N_MATCH; k++) begin
        if (write_match_ctrl_q[k]) begin
          match_enable_q[k] <= capture_wdata[0];
          match_dir_q[k] <= capture_wdata[2:1];
          match_beats_q[k] <= capture_wdata[15:8];
        end
      end
    end
  end

  // Deskew override selects, one gate per direction
  // Reset loads zero through the word selects, so each flop needs only its select multiplexer.
  wire  [1:0][179:0] ovr_skew;
  logic [5:0]        ovr_load;

  assign ovr_load = {6{~rst_n}} | ovr_word_q;

  for (genvar d = 0; d < 2; d++) begin : g_ovr
    logic         ovr_clk;
    logic [179:0] skew_q;

    d2d_clkgate u_ovr_gate (
      .clk     (clk),
      .enable  (~rst_n | write_deskew_ovr_q[d]),
      .scan_en (scan_en),
      .gclk    (ovr_clk)
    );

    always_ff @(posedge ovr_clk) begin
      for (int w = 0; w < 5; w++) begin
        if (ovr_load[w]) begin
          skew_q[32*w +: 32] <= load_value;
        end
      end
      if (ovr_load[5]) begin
        skew_q[179:160] <= load_value[19:0];
      end
    end

    assign ovr_skew[d] = skew_q;
  end

  // Matcher patterns and masks, one gate per matcher
  wire  [N_MATCH-1:0][15:0][31:0] match_words;
  logic [15:0]                    data_load;

  assign data_load = {16{~rst_n}} | data_word_q;

  for (genvar k = 0; k < N_MATCH; k++) begin : g_match
    logic             match_clk;
    logic [7:0][31:0] pattern_q;
    logic [7:0][31:0] mask_q;

    d2d_clkgate u_match_gate (
      .clk     (clk),
      .enable  (~rst_n | write_match_data_q[k]),
      .scan_en (scan_en),
      .gclk    (match_clk)
    );

    always_ff @(posedge match_clk) begin
      for (int w = 0; w < 8; w++) begin
        if (data_load[w]) begin
          pattern_q[w] <= load_value;
        end
        if (data_load[8 + w]) begin
          mask_q[w] <= load_value;
        end
      end
    end

    assign match_words[k] = {mask_q, pattern_q};
  end

  // Event counters, 32-bit saturating, in two 16-bit halves
  // The all-ones flag of each half is kept in a flop, set with the increment that makes the half
  // all ones, so that neither the carry into the high half nor the saturation test waits for a
  // compare. A clear and an event in the same cycle leave the counter at 1.
  logic [1:0][11:0]       events;
  logic [1:0][11:0][15:0] count_low_q;
  logic [1:0][11:0][15:0] count_high_q;
  logic [1:0][11:0]       low_ones_q;
  logic [1:0][11:0]       high_ones_q;
  logic [1:0][11:0]       clear_q;

  assign events[0] = {
    events_a_q.sb_unknown,
    events_a_q.sb_message,
    events_a_q.framing_error,
    events_a_q.nak,
    events_a_q.replay_not_seen,
    events_a_q.replay_mismatch,
    events_a_q.replay_match,
    events_a_q.lost,
    events_a_q.dropped_full,
    events_a_q.kept,
    events_a_q.crc_error,
    events_a_q.flit
  };
  assign events[1] = {
    events_b_q.sb_unknown,
    events_b_q.sb_message,
    events_b_q.framing_error,
    events_b_q.nak,
    events_b_q.replay_not_seen,
    events_b_q.replay_mismatch,
    events_b_q.replay_match,
    events_b_q.lost,
    events_b_q.dropped_full,
    events_b_q.kept,
    events_b_q.crc_error,
    events_b_q.flit
  };

  // One clear flop per counter, so that the clear reaches its 32 flops without a fanout tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= {24{write_ctrl_q & capture_wdata[2]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        if (!rst_n) begin
          count_low_q[d][c] <= '0;
          count_high_q[d][c] <= '0;
          low_ones_q[d][c] <= 1'b0;
          high_ones_q[d][c] <= 1'b0;
        end else if (clear_q[d][c]) begin
          count_low_q[d][c] <= {15'd0, events[d][c]};
          count_high_q[d][c] <= '0;
          low_ones_q[d][c] <= 1'b0;
          high_ones_q[d][c] <= 1'b0;
        end else if (events[d][c] && !(low_ones_q[d][c] && high_ones_q[d][c])) begin
          count_low_q[d][c] <= count_low_q[d][c] + 16'd1;
          low_ones_q[d][c] <= (count_low_q[d][c] == 16'hFFFE);
          if (low_ones_q[d][c]) begin
            count_high_q[d][c] <= count_high_q[d][c] + 16'd1;
            high_ones_q[d][c] <= (count_high_q[d][c] == 16'hFFFE);
          end
        end
      end
    end
  end

  // Timestamp
  // Two 24-bit halves, so that no carry runs through all 48 bits in one cycle. The carry flag is
  // set one cycle ahead, in the cycle before the low half reads all ones.
  logic [23:0] time_low_q;
  logic [23:0] time_high_q;
  logic        time_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_low_q <= '0;
      time_high_q <= '0;
      time_carry_q <= 1'b0;
    end else begin
      time_low_q <= time_low_q + 24'd1;
      time_carry_q <= (time_low_q == 24'hFF_FFFE);
      if (time_carry_q) begin
        time_high_q <= time_high_q + 24'd1;
      end
    end
  end

  assign timestamp = {time_high_q, time_low_q};

  // Configuration outputs
  always_comb begin
    cfg_a = '0;
    cfg_a.keep_all = keep_all_q[0];
    cfg_a.keep_mask = keep_mask_q[0];
    cfg_a.ovr_enable = ovr_enable_q[0];
    cfg_a.ovr_commit = ovr_commit_q[0];
    cfg_a.ovr_skew = ovr_skew[0];
    cfg_b = '0;
    cfg_b.keep_all = keep_all_q[1];
    cfg_b.keep_mask = keep_mask_q[1];
    cfg_b.ovr_enable = ovr_enable_q[1];
    cfg_b.ovr_commit = ovr_commit_q[1];
    cfg_b.ovr_skew = ovr_skew[1];
  end

  always_comb begin
    for (int k = 0; k < N_MATCH; k++) begin
      match_cfg[k].enable = match_enable_q[k];
      match_cfg[k].dir_enable = match_dir_q[k];
      match_cfg[k].beat_select = match_beats_q[k];
      match_cfg[k].pattern = match_words[k][7:0];
      match_cfg[k].mask = match_words[k][15:8];
    end
  end

  always_comb begin
    trig_cfg = '0;
    trig_cfg.enable = trig_enable_q;
    trig_cfg.rearm = trig_rearm_q;
    trig_cfg.last_stage = last_stage_q;
    trig_cfg.out_mask = out_mask_q;
    for (int t = 0; t < 4; t++) begin
      trig_cfg.stage_match_mask[t] = stage_match_q[t];
      trig_cfg.stage_xtrig_mask[t] = stage_xtrig_q[t];
      trig_cfg.stage_count[t] = stage_count_q[t];
    end
  end

  // Read words
  logic [MISC_WORDS-1:0][31:0] misc_words;
  logic [1:0][DIR_WORDS-1:0][31:0] dir_words;
  logic [N_MATCH-1:0][31:0] match_ctrl_words;

  always_comb begin
    misc_words = '0;
    misc_words[0] = ID_VALUE;
    misc_words[WORD_CTRL][1:0] = {trig_rearm_q, trig_enable_q};
    misc_words[WORD_STATUS][8:0] = {
      status_b_q.ovr_active,
      status_a_q.ovr_active,
      status_b_q.word_in_reset,
      status_a_q.word_in_reset,
      stage_q,
      fired_q,
      status_b_q.sync,
      status_a_q.sync
    };
    misc_words[WORD_TRIG_OUT][5:0] = {last_stage_q, out_mask_q};
    for (int t = 0; t < 4; t++) begin
      misc_words[WORD_TRIG_STAGE + t][15:0] = stage_match_q[t];
      misc_words[WORD_TRIG_STAGE + t][19:16] = stage_xtrig_q[t];
      misc_words[WORD_TRIG_COUNT + t][15:0] = stage_count_q[t];
    end
    misc_words[WORD_N_MATCH] = 32'(N_MATCH);
  end

  always_comb begin
    dir_words = '0;
    for (int d = 0; d < 2; d++) begin
      dir_words[d][WORD_FILTER][0] = keep_all_q[d];
      dir_words[d][WORD_FILTER][31:16] = keep_mask_q[d];
      dir_words[d][WORD_DESKEW_CTRL][0] = ovr_enable_q[d];
      for (int w = 0; w < 5; w++) begin
        dir_words[d][WORD_DESKEW_OVR + w] = ovr_skew[d][32*w +: 32];
      end
      dir_words[d][WORD_DESKEW_OVR + 5][19:0] = ovr_skew[d][179:160];
      for (int c = 0; c < 12; c++) begin
        dir_words[d][WORD_COUNTER + c] = {count_high_q[d][c], count_low_q[d][c]};
      end
    end
    dir_words[0][WORD_MAP][13:0] = {status_a_q.map.width, status_a_q.map.repair};
    dir_words[1][WORD_MAP][13:0] = {status_b_q.map.width, status_b_q.map.repair};
  end

  always_comb begin
    match_ctrl_words = '0;
    for (int k = 0; k < N_MATCH; k++) begin
      match_ctrl_words[k][15:8] = match_beats_q[k];
      match_ctrl_words[k][2:0] = {match_dir_q[k], match_enable_q[k]};
    end
  end

  // Read multiplexers, first level registered in the execute cycle
  logic [31:0] register_read;
  logic [31:0] match_read;
  logic [31:0] register_read_q;
  logic [31:0] match_read_q;

  always_comb begin
    register_read = '0;
    for (int i = 0; i < MISC_WORDS; i++) begin
      if (read_misc_q && read_word_q == 6'(i)) begin
        register_read = register_read | misc_words[i];
      end
    end
    for (int i = 0; i < DIR_WORDS; i++) begin
      if (read_dir_a_q && read_word_q[4:0] == 5'(i)) begin
        register_read = register_read | dir_words[0][i];
      end
      if (read_dir_b_q && read_word_q[4:0] == 5'(i)) begin
        register_read = register_read | dir_words[1][i];
      end
    end
    for (int k = 0; k < N_MATCH; k++) begin
      if (read_match_ctrl_q && read_word_q[3:0] == 4'(k)) begin
        register_read = register_read | match_ctrl_words[k];
      end
    end
  end

  always_comb begin
    match_read = '0;
    for (int k = 0; k < N_MATCH; k++) begin
      if (read_match_data_q && read_matcher_q[k]) begin
        match_read = match_read | match_words[k][read_word_q[3:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    register_read_q <= register_read;
    match_read_q <= match_read;
  end

  // Answer
  always_ff @(posedge clk) begin
    if (execute_q) begin
      ack_rdata <= register_read_q | match_read_q;
    end
  end

endmodule
