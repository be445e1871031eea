// Self-checking top-level testbench of d2dcap

// Folder of the cases: the sign-off of a patched copy of the sources names the copy's own
`ifndef D2D_CASES
`define D2D_CASES "tests/cases"
`endif

module d2dcap_tb;

  timeunit 1ps;
  timeprecision 100fs;

  import d2d_bench_pkg::*;

  localparam int MAX_FLITS = 8192;
  localparam int MAX_BEATS = 9 * MAX_FLITS + 1;
  localparam int MAX_PROGRAM = 4096;
  localparam int MAX_EVENTS = 16;
  localparam int MAX_FIRES = 4096;
  localparam int MAX_ERRORS_SHOWN = 30;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TRIG_OUT = 12'h00C;
  localparam logic [11:0] REG_TRIG_STAGE = 12'h010;
  localparam logic [11:0] REG_TRIG_COUNT = 12'h020;
  localparam logic [11:0] REG_N_MATCH = 12'h030;
  localparam logic [11:0] REG_FILTER_A = 12'h100;
  localparam logic [11:0] REG_FILTER_B = 12'h180;
  localparam logic [11:0] REG_DESKEW_CTRL_A = 12'h104;
  localparam logic [11:0] REG_DESKEW_CTRL_B = 12'h184;
  localparam logic [11:0] REG_DESKEW_OVR_A = 12'h108;
  localparam logic [11:0] REG_DESKEW_OVR_B = 12'h188;
  localparam logic [11:0] REG_COUNTERS_A = 12'h120;
  localparam logic [11:0] REG_COUNTERS_B = 12'h1A0;
  localparam logic [11:0] REG_MAP_A = 12'h150;
  localparam logic [11:0] REG_MAP_B = 12'h1D0;
  localparam logic [11:0] REG_MATCH_CTRL = 12'h200;
  localparam logic [11:0] REG_MATCH_PATTERN = 12'h400;
  localparam logic [11:0] REG_MATCH_MASK = 12'h420;
  localparam logic [31:0] ID_VALUE = 32'hD2DC_0001;
  localparam int COUNTER_KEPT = 2;
  localparam int COUNTER_DROPPED = 3;

  // AHB responses and hooks
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_HUNG = 3;
  localparam int HOOK_NONE = 0;
  localparam int HOOK_CORE_RESET = 1;
  localparam int HOOK_FABRIC_RESET = 2;

  // Trace check modes of a direction
  localparam int MODE_STRICT = 0;
  localparam int MODE_SKIP = 1;
  localparam int MODE_RECOVER = 2;
  localparam int MODE_SWEEP = 3;

  // Scheduled events
  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_FABRIC_RESET_READ = 2;
  localparam int EVENT_FABRIC_RESET_WRITE = 3;
  localparam int EVENT_FABRIC_RESET_ILLEGAL = 5;
  localparam int EVENT_LOCK = 4;
  localparam int EVENT_RELOCK = 6;

  // Ports of the design
  logic clk = 1'b0;
  // High until the reset at time 0, so that the reset synchronizers see it fall, as at power-up
  logic rst_n = 1'b1;
  logic trc_a_valid;
  logic trc_a_ready = 1'b1;
  logic [255:0] trc_a_data;
  logic [15:0] trc_a_tag;
  logic trc_b_valid;
  logic trc_b_ready = 1'b1;
  logic [255:0] trc_b_data;
  logic [15:0] trc_b_tag;
  logic [3:0] xtrig_in = 4'h0;
  logic [3:0] xtrig_out;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] transfer_size = 3'd2;
  int last_waits = 0;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave on the bus: HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  d2dcap dut (
    .clk(clk),
    .rst_n(rst_n),
    .trc_a_valid(trc_a_valid),
    .trc_a_ready(trc_a_ready),
    .trc_a_data(trc_a_data),
    .trc_a_tag(trc_a_tag),
    .trc_b_valid(trc_b_valid),
    .trc_b_ready(trc_b_ready),
    .trc_b_data(trc_b_data),
    .trc_b_tag(trc_b_tag),
    .xtrig_in(xtrig_in),
    .xtrig_out(xtrig_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir;
  real period_ns = 0.7407;
  realtime clk_half = 370.35;
  int unsigned seed = 1;
  int error_count = 0;
  bit finished = 1'b0;

  // Case contents
  logic [271:0] expect_a [MAX_BEATS];
  logic [271:0] expect_b [MAX_BEATS];
  int expect_flits [2];
  logic [179:0] cfg_lines [8];
  logic [63:0] program_ops [MAX_PROGRAM];
  int program_length = 0;
  logic [31:0] misc_words [64];
  int triggers_expected = 0;
  bit has_case = 1'b0;
  bit swapped = 1'b0;
  bit watchdog_armed = 1'b0;
  int flits_sent [2];

  // Trace checking state per direction
  logic [271:0] flit_beats [2][9];
  int beat_count [2];
  int expect_pointer [2];
  int traced_flits [2];
  int mode [2];
  bit relaxed [2];
  bit relaxed_trigger [2];
  int skipped_since_kept [2];
  int skipped_total [2];
  bit stalled [2];
  logic [271:0] stalled_beat [2];
  longint first_ts [2];
  longint last_ts [2];
  int close_pairs [2];
  int min_spacing [2];
  bit monitor_enable = 1'b0;
  int partial_flits_cut [2];

  // Unsynchronized window after a disruption: synchronized flits with a timestamp
  // in (window_start, window_end) of epoch window_epoch are wrong
  bit window_active [2];
  int window_epoch [2];
  longint window_start [2];
  longint window_end [2];
  int window_retrain_index [2];
  int window_restart [2];
  int unsync_in_window [2];

  // The framing case is playing, and the synchronized flits that it traced
  bit framing_phase = 1'b0;
  int framing_sync_flits [2];

  // Timestamp mirror: in the cycle that starts at the n-th clk edge after rst_n rose, n - 2
  longint edges_since_reset = 0;
  longint cycle_ts = 0;
  int epoch = 0;
  longint run_cycles = 0;
  longint last_beat_cycle = 0;

  // Trigger records
  longint fire_ts [MAX_FIRES];
  int fire_epoch [MAX_FIRES];
  bit fire_paired [MAX_FIRES];
  int fire_count = 0;
  longint point_ts [MAX_FIRES];
  int point_epoch [MAX_FIRES];
  int point_dir [MAX_FIRES];
  int point_seq [MAX_FIRES];
  bit point_sync [MAX_FIRES];
  int point_count = 0;
  logic [3:0] xtrig_last = 4'h0;
  int xtrig_length = 0;
  longint xtrig_start = 0;
  logic [3:0] trig_out_mask = 4'h0;
  bit input_trigger_phase = 1'b0;
  int input_pulses = 0;
  longint input_pulse_ts = 0;
  longint last_core_reset_ts = -1;
  int last_core_reset_epoch = -1;

  // Matcher sweep: a full-beat pattern for each matcher, judged on the traced data
  logic [255:0] sweep_pattern [16];
  int sweep_beat [16];
  int sweep_hits [16];
  int sweep_matchers = 0;
  longint sweep_from_ts = 0;
  bit sweep_judge = 1'b0;
  int sweep_checked = 0;

  // Reset checks
  int edges_in_core_reset = 0;
  int hclk_edges_in_fabric_reset = 0;
  realtime core_release_time = 0;

  // Program state
  logic [11:0] written_addr [MAX_PROGRAM];
  logic [31:0] written_data [MAX_PROGRAM];
  int written_count = 0;
  bit program_done = 1'b0;
  bit disrupted = 1'b0;
  bit counters_cleared_in_traffic = 1'b0;
  bit traffic_started = 1'b0;

  // Event agenda
  int event_kind [MAX_EVENTS];
  int event_dir [MAX_EVENTS];
  int event_index [MAX_EVENTS];
  int event_length_ns [MAX_EVENTS];
  int event_delay [MAX_EVENTS];
  int event_fill [MAX_EVENTS];
  int event_stop_clock [MAX_EVENTS];
  int event_state [MAX_EVENTS];
  int event_count = 0;
  int relock_scenario [MAX_EVENTS];

  // Ready pattern state
  int unsigned ready_state [2];
  int ready_segment [2];
  int ready_left [2];

  // Reporting. Verilator copies a module's task or function into every place that calls it,
  // but builds a class method once. The report of an error is called from some two thousand
  // places once the tasks that call it are copied, so it is a class method.

  class bench_report;
    static function void fail(string message);
      error_count = error_count + 1;
      if (error_count <= MAX_ERRORS_SHOWN) begin
        $display("BENCH ERROR [%0t] %s", $realtime, message);
      end else if (error_count == MAX_ERRORS_SHOWN + 1) begin
        $display("BENCH ERROR [%0t] further errors not shown", $realtime);
      end
    endfunction
  endclass

  function automatic void fail(string message);
    bench_report::fail(message);
  endfunction

  task automatic note(string message);
    $display("NOTE %s", message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (d2d_bench_pkg::model_errors != 0) begin
      fail($sformatf("the PHY model saw %0d faults at its pins", d2d_bench_pkg::model_errors));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
    forever #(1000000.0);
  endtask

  function automatic string direction_name(int dir);
    return dir == 0 ? "A" : "B";
  endfunction

  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half = period_ns * 1000.0 / 2.0;
    end
    #(211.0);
    forever begin
      clk = 1'b1;
      d2d_bench_pkg::core_clock = 1'b1;
      #(clk_half);
      clk = 1'b0;
      d2d_bench_pkg::core_clock = 1'b0;
      #(clk_half);
    end
  end

  initial begin
    #(500.0);
    forever begin
      hclk = 1'b1;
      #(1250.0);
      hclk = 1'b0;
      #(1250.0);
    end
  end

  // Timestamp mirror
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset <= 0;
      cycle_ts <= 0;
    end else begin
      edges_since_reset <= edges_since_reset + 1;
      cycle_ts <= edges_since_reset >= 1 ? edges_since_reset - 1 : 0;
    end
  end

  always @(posedge rst_n) begin
    epoch = epoch + 1;
  end

  // Files

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [271:0] expected_beat(int dir, int index);
    return dir == 0 ? expect_a[index] : expect_b[index];
  endfunction

  function automatic logic [287:0] lane_word(int dir, int index);
    if (dir == 0) begin
      return index < words_a ? d2d_bench_pkg::lane_a[index] : '0;
    end
    return index < words_b ? d2d_bench_pkg::lane_b[index] : '0;
  endfunction

  // Flits in the deskewed valid lane (lane 34): first-word codes sent by the PHY
  function automatic int count_sent_flits(int dir, logic [179:0] skew, int words);
    int count;
    int select;
    logic [23:0] window;
    logic [7:0] code;
    logic [287:0] word;
    count = 0;
    select = int'(skew[34*5 +: 5]);
    if (select > 16) begin
      select = 16;
    end
    window = '0;
    for (int i = 0; i < words + 2; i++) begin
      word = lane_word(dir, i);
      window = {word[34*8 +: 8], window[23:8]};
      code = window[select +: 8];
      if (code == 8'h0F) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic load_expect(int dir, string path);
    logic [271:0] beat;
    int beats;
    if (dir == 0) begin
      $readmemh(path, expect_a);
    end else begin
      $readmemh(path, expect_b);
    end
    beats = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (expected_beat(dir, i) === {272{1'b1}}) begin
        beats = i;
        break;
      end
    end
    if (beats < 0) begin
      abort_run($sformatf("%s has no terminator within %0d beats", path, MAX_BEATS - 1));
    end
    if (beats % 9 != 0) begin
      fail($sformatf("%s holds %0d beats, not whole flits of 9", path, beats));
    end
    expect_flits[dir] = beats / 9;
    for (int f = 0; f < expect_flits[dir]; f++) begin
      for (int k = 0; k < 9; k++) begin
        beat = expected_beat(dir, 9 * f + k);
        if (beat[256 + 11] != (k == 8) || (k < 8 && beat[256 + 8 +: 3] != k[2:0])) begin
          abort_run($sformatf("%s beat %0d is not beat %0d of a flit (tag %h)", path, 9 * f + k, k, beat[271:256]));
        end
      end
    end
  endtask

  task automatic load_sideband(int dir, string path);
    logic [95:0] entry;
    int count;
    if (dir == 0) begin
      $readmemh(path, sideband_a);
    end else begin
      $readmemh(path, sideband_b);
    end
    count = -1;
    for (int i = 0; i < MAX_SIDEBAND; i++) begin
      entry = dir == 0 ? sideband_a[i] : sideband_b[i];
      if (entry[95:64] == 32'hFFFF_FFFF) begin
        count = i;
        break;
      end
      if (i > 0 && entry[95:64] < (dir == 0 ? sideband_a[i - 1][95:64] : sideband_b[i - 1][95:64])) begin
        abort_run($sformatf("%s is not in word cycle order at line %0d", path, i + 1));
      end
    end
    if (count < 0) begin
      abort_run($sformatf("%s has no terminator within %0d entries", path, MAX_SIDEBAND - 1));
    end
    if (dir == 0) begin
      sideband_count_a = count;
    end else begin
      sideband_count_b = count;
    end
  endtask

  task automatic load_case(string folder);
    logic [179:0] line;
    string files [9];
    files = '{"cfg.hex", "lane_a.hex", "lane_b.hex", "sb_a.hex", "sb_b.hex", "csr.hex",
              "expect_a.hex", "expect_b.hex", "expect_misc.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        abort_run($sformatf("case file %s/%s is missing: the case for test %s has not been generated",
                            folder, files[i], test_name));
      end
    end

    // Static configuration and lengths
    $readmemh({folder, "/cfg.hex"}, cfg_lines);
    if (swapped) begin
      for (int i = 0; i < 3; i++) begin
        line = cfg_lines[i];
        cfg_lines[i] = cfg_lines[i + 3];
        cfg_lines[i + 3] = line;
      end
      line = cfg_lines[6];
      cfg_lines[6] = cfg_lines[7];
      cfg_lines[7] = line;
    end
    d2d_bench_pkg::cfg_a_skew = cfg_lines[0];
    d2d_bench_pkg::cfg_a_width = cfg_lines[1][1:0];
    d2d_bench_pkg::cfg_a_repair = cfg_lines[2][11:0];
    d2d_bench_pkg::cfg_b_skew = cfg_lines[3];
    d2d_bench_pkg::cfg_b_width = cfg_lines[4][1:0];
    d2d_bench_pkg::cfg_b_repair = cfg_lines[5][11:0];
    words_a = int'(cfg_lines[6][31:0]);
    words_b = int'(cfg_lines[7][31:0]);
    if (words_a > MAX_WORDS || words_b > MAX_WORDS || words_a < 0 || words_b < 0) begin
      abort_run($sformatf("case %s: %0d and %0d words, more than the bench holds (%0d)",
                          folder, words_a, words_b, MAX_WORDS));
    end

    // Streams
    $readmemh({folder, swapped ? "/lane_b.hex" : "/lane_a.hex"}, d2d_bench_pkg::lane_a);
    $readmemh({folder, swapped ? "/lane_a.hex" : "/lane_b.hex"}, d2d_bench_pkg::lane_b);
    load_sideband(0, {folder, swapped ? "/sb_b.hex" : "/sb_a.hex"});
    load_sideband(1, {folder, swapped ? "/sb_a.hex" : "/sb_b.hex"});

    // Register program
    $readmemh({folder, "/csr.hex"}, program_ops);
    program_length = -1;
    for (int i = 0; i < MAX_PROGRAM; i++) begin
      if (program_ops[i][63:56] == 8'd0) begin
        program_length = i;
        break;
      end
    end
    if (program_length < 0) begin
      abort_run($sformatf("%s/csr.hex has no end op", folder));
    end

    // Expected trace and triggers
    load_expect(0, {folder, swapped ? "/expect_b.hex" : "/expect_a.hex"});
    load_expect(1, {folder, swapped ? "/expect_a.hex" : "/expect_b.hex"});
    $readmemh({folder, "/expect_misc.hex"}, misc_words);
    triggers_expected = int'(misc_words[0]);
    if (triggers_expected > 63) begin
      abort_run($sformatf("%s/expect_misc.hex lists %0d triggers, more than the bench holds", folder, triggers_expected));
    end

    flits_sent[0] = count_sent_flits(0, d2d_bench_pkg::cfg_a_skew, words_a);
    flits_sent[1] = count_sent_flits(1, d2d_bench_pkg::cfg_b_skew, words_b);
    has_case = 1'b1;
    watchdog_armed = 1'b1;
    $display("NOTE case %s: %0d/%0d words, %0d/%0d sideband words, %0d ops, %0d/%0d expected flits, %0d triggers",
             folder, words_a, words_b, sideband_count_a, sideband_count_b, program_length,
             expect_flits[0], expect_flits[1], triggers_expected);
  endtask

  // Word cycles of the retrain-exit messages of a direction
  function automatic int retrain_exit_after(int dir, int index);
    logic [95:0] entry;
    int count;
    count = dir == 0 ? sideband_count_a : sideband_count_b;
    for (int i = 0; i < count; i++) begin
      entry = dir == 0 ? sideband_a[i] : sideband_b[i];
      if (entry[63:56] == 8'hA3 && int'(entry[95:64]) > index) begin
        return int'(entry[95:64]);
      end
    end
    return -1;
  endfunction

  function automatic int current_word_cycle(int dir);
    return dir == 0 ? word_cycle_a : word_cycle_b;
  endfunction

  function automatic int stream_index(int dir);
    return dir == 0 ? word_cycle_a - stream_start_a : word_cycle_b - stream_start_b;
  endfunction

  function automatic int restart_count_of(int dir);
    return dir == 0 ? restarts_a : restarts_b;
  endfunction

  // Plays the direction's stream again from its start; its first retrain exit
  // ends the unsynchronized window
  task automatic restart_stream(int dir);
    window_retrain_index[dir] = retrain_exit_after(dir, -1);
    window_restart[dir] = restart_count_of(dir) + 1;
    expect_pointer[dir] = 0;
    if (window_retrain_index[dir] < 0) begin
      fail($sformatf("direction %s: the case has no retrain exit, so recovery cannot be checked", direction_name(dir)));
    end
    if (dir == 0) begin
      restart_a = 1'b1;
    end else begin
      restart_b = 1'b1;
    end
  endtask

  // AHB-Lite master. Inputs change and outputs are sampled at the falling edge of hclk,
  // so a transfer completes at the rising edge after a sample with HREADYOUT high.
  // One process drives the bus, runs every transfer and checks its answer, so that Verilator
  // builds the transfer and the checks of ahb_write, ahb_read_check and ahb_read_value once:
  // a call hands its transfer to that process and waits for the answer.

  // Checks of the answer
  localparam int CHECK_NONE = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_READ = 2;
  localparam int CHECK_READ_VALUE = 3;

  logic ahb_request_write = 1'b0;
  logic [11:0] ahb_request_address = '0;
  logic [31:0] ahb_request_wdata = '0;
  int ahb_request_hook = HOOK_NONE;
  bit ahb_request_release = 1'b0;
  int ahb_request_check = CHECK_NONE;
  int ahb_request_response = RESP_OKAY;
  logic [31:0] ahb_request_rdata = '0;
  logic [31:0] ahb_request_mask = '0;
  string ahb_request_context = "";
  int ahb_answer_response = RESP_OKAY;
  logic [31:0] ahb_answer_rdata = '0;
  int ahb_requests = 0;
  int ahb_answers = 0;

  task automatic ahb_request(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             input int hook, input bit release_fabric, input int check,
                             input int expected_response, input logic [31:0] expected_rdata,
                             input logic [31:0] compare_mask, input string context_text,
                             output int response, output logic [31:0] rdata);
    // One transfer at a time
    wait (ahb_answers == ahb_requests);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_wdata = wdata;
    ahb_request_hook = hook;
    ahb_request_release = release_fabric;
    ahb_request_check = check;
    ahb_request_response = expected_response;
    ahb_request_rdata = expected_rdata;
    ahb_request_mask = compare_mask;
    ahb_request_context = context_text;
    ahb_requests = ahb_requests + 1;
    wait (ahb_answers == ahb_requests);
    response = ahb_answer_response;
    rdata = ahb_answer_rdata;
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input int hook, input bit release_fabric,
                              output int response, output logic [31:0] rdata);
    ahb_request(write, address, wdata, hook, release_fabric, CHECK_NONE, RESP_OKAY, '0, '0, "", response, rdata);
  endtask

  initial begin
    int response;
    logic [31:0] rdata;
    forever begin
      wait (ahb_requests != ahb_answers);
      ahb_master_transfer(ahb_request_write, ahb_request_address, ahb_request_wdata, ahb_request_hook,
                          ahb_request_release, response, rdata);
      check_answer(response, rdata);
      ahb_answer_response = response;
      ahb_answer_rdata = rdata;
      ahb_answers = ahb_answers + 1;
    end
  end

  task automatic ahb_master_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                     input int hook, input bit release_fabric,
                                     output int response, output logic [31:0] rdata);
    int waits;
    rdata = '0;
    @(negedge hclk);
    waits = 0;
    while (!ahb_hreadyout && !release_fabric) begin
      waits = waits + 1;
      if (waits > 64) begin
        fail($sformatf("AHB: HREADYOUT low with the bus idle for %0d cycles", waits));
        response = RESP_HUNG;
        return;
      end
      @(negedge hclk);
    end

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = transfer_size;
    if (release_fabric) begin
      hresetn = 1'b1;
    end
    @(negedge hclk);

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      last_waits = waits;
      if (ahb_hreadyout) begin
        if (ahb_hresp) begin
          fail($sformatf("AHB: ERROR at %h without the first cycle with HREADYOUT low", address));
          response = RESP_ERROR;
        end else begin
          response = RESP_OKAY;
          rdata = ahb_hrdata;
        end
        return;
      end
      if (ahb_hresp) begin
        @(negedge hclk);
        if (!ahb_hreadyout || !ahb_hresp) begin
          fail($sformatf("AHB: ERROR response at %h not held for its second cycle", address));
        end
        response = RESP_ERROR;
        return;
      end
      waits = waits + 1;
      if (hook == HOOK_FABRIC_RESET && waits == 2) begin
        hresetn = 1'b0;
        response = RESP_ABORTED;
        return;
      end
      if (hook == HOOK_CORE_RESET && waits == 2) begin
        @(negedge clk);
        rst_n = 1'b0;
        last_core_reset_ts = cycle_ts;
        last_core_reset_epoch = epoch;
        hook = HOOK_NONE;
      end
      if (waits > 200) begin
        fail($sformatf("AHB: access to %h not answered after %0d wait states", address, waits));
        response = RESP_HUNG;
        return;
      end
      @(negedge hclk);
    end
  endtask

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted";
      default: return "no answer";
    endcase
  endfunction

  task automatic track_write(logic [11:0] address, logic [31:0] data);
    if (written_count < MAX_PROGRAM) begin
      written_addr[written_count] = address;
      written_data[written_count] = data;
      written_count = written_count + 1;
    end
    if (address == REG_TRIG_OUT) begin
      trig_out_mask = data[3:0];
    end
    if (address == REG_CTRL && data[2] && traffic_started) begin
      counters_cleared_in_traffic = 1'b1;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expected, string context_text);
    int response;
    logic [31:0] rdata;
    ahb_request(1'b1, address, data, HOOK_NONE, 1'b0, CHECK_WRITE, expected, '0, '0, context_text, response, rdata);
  endtask

  task automatic ahb_read(logic [11:0] address, output int response, output logic [31:0] rdata);
    ahb_transfer(1'b0, address, '0, HOOK_NONE, 1'b0, response, rdata);
  endtask

  task automatic ahb_read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] compare_mask,
                                string context_text);
    int response;
    logic [31:0] rdata;
    ahb_request(1'b0, address, '0, HOOK_NONE, 1'b0, CHECK_READ, RESP_OKAY, expected, compare_mask, context_text,
                response, rdata);
  endtask

  task automatic ahb_read_value(logic [11:0] address, output logic [31:0] rdata, input string context_text);
    int response;
    ahb_request(1'b0, address, '0, HOOK_NONE, 1'b0, CHECK_READ_VALUE, RESP_OKAY, '0, '0, context_text,
                response, rdata);
  endtask

  // The answer against the request's check
  task automatic check_answer(int response, logic [31:0] rdata);
    logic [11:0] address;
    logic [31:0] data;
    int expected;
    logic [31:0] expected_rdata;
    logic [31:0] compare_mask;
    string context_text;
    address = ahb_request_address;
    data = ahb_request_wdata;
    expected = ahb_request_response;
    expected_rdata = ahb_request_rdata;
    compare_mask = ahb_request_mask;
    context_text = ahb_request_context;
    case (ahb_request_check)
      CHECK_WRITE: begin
        if (response != expected) begin
          fail($sformatf("%s: write %h to %h answered %s, expected %s", context_text, data, address,
                         response_name(response), response_name(expected)));
        end
        if (response == RESP_OKAY && expected == RESP_OKAY) begin
          track_write(address, data);
        end
      end
      CHECK_READ: begin
        if (response != RESP_OKAY) begin
          fail($sformatf("%s: read of %h answered %s", context_text, address, response_name(response)));
        end else if (((rdata ^ expected_rdata) & compare_mask) != 0) begin
          fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", context_text, address, rdata,
                         expected_rdata, compare_mask));
        end
      end
      CHECK_READ_VALUE: begin
        if (response != RESP_OKAY) begin
          fail($sformatf("%s: read of %h answered %s", context_text, address, response_name(response)));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Waits until the core answers after a core reset: ERROR is allowed until the core
  // signals ready, at most 6 hclk cycles after its reset is released.
  task automatic wait_core_ready(string context_text);
    int response;
    logic [31:0] rdata;
    realtime deadline;
    realtime started;
    bit answered;
    deadline = core_release_time + 4.0 * clk_half + 7.0 * 2500.0;
    answered = 1'b0;
    for (int attempt = 0; attempt < 40 && !answered; attempt++) begin
      started = $realtime;
      ahb_read(REG_ID, response, rdata);
      if (response == RESP_OKAY) begin
        answered = 1'b1;
        if (rdata != ID_VALUE) begin
          fail($sformatf("%s: ID read %h", context_text, rdata));
        end
      end else if (response != RESP_ERROR) begin
        fail($sformatf("%s: ID read answered %s", context_text, response_name(response)));
        return;
      end else if (started > deadline) begin
        fail($sformatf("%s: ID read started %0t after the core reset release answered ERROR",
                       context_text, started - core_release_time));
      end
    end
    if (!answered) begin
      fail($sformatf("%s: the core never answered OKAY after its reset", context_text));
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Trace collection

  function automatic int flit_difference(int dir, int index, bit relax, bit ignore_loss);
    bit relax_trigger;
    logic [271:0] expected;
    logic [271:0] mask;
    relax_trigger = relax || relaxed_trigger[dir];
    for (int k = 0; k < 9; k++) begin
      expected = expected_beat(dir, 9 * index + k);
      mask = '1;
      if (k == 8) begin
        mask[47:0] = '0;
        if (ignore_loss) begin
          mask[111:96] = '0;
        end
        if (relax) begin
          mask[73:72] = '0;
          mask[256 + 13] = 1'b0;
        end
        if (relax_trigger) begin
          mask[75] = 1'b0;
          mask[256 + 14] = 1'b0;
        end
      end
      if (((expected ^ flit_beats[dir][k]) & mask) != '0) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic report_flit_mismatch(int dir, int index, int beat);
    logic [271:0] expected;
    logic [271:0] got;
    logic [271:0] first;
    expected = expected_beat(dir, 9 * index + beat);
    got = flit_beats[dir][beat];
    first = expected_beat(dir, 9 * index);
    fail($sformatf("trace %s: traced flit %0d (expected flit %0d, seq %h) beat %0d differs: expected tag %h data %h, got tag %h data %h",
                   direction_name(dir), traced_flits[dir], index, first[263:256], beat,
                   expected[271:256], expected[255:0], got[271:256], got[255:0]));
  endtask

  function automatic int find_flit(int dir, int from, bit relax, bit ignore_loss);
    for (int q = from; q < expect_flits[dir]; q++) begin
      if (flit_difference(dir, q, relax, ignore_loss) < 0) begin
        return q;
      end
    end
    return -1;
  endfunction

  task automatic sweep_flit(int dir, logic [271:0] meta, longint timestamp);
    logic [15:0] expected_hits;
    if (!sweep_judge || timestamp <= sweep_from_ts || meta[256 + 15]) begin
      return;
    end
    expected_hits = '0;
    for (int k = 0; k < sweep_matchers; k++) begin
      if (flit_beats[dir][sweep_beat[k]][255:0] == sweep_pattern[k]) begin
        expected_hits[k] = 1'b1;
        sweep_hits[k] = sweep_hits[k] + 1;
      end
    end
    if (meta[95:80] != expected_hits) begin
      fail($sformatf("matcher sweep: flit %s seq %h has matcher hits %h, its beats give %h", direction_name(dir),
                     meta[55:48], meta[95:80], expected_hits));
    end
    sweep_checked = sweep_checked + 1;
  endtask

  task automatic flit_done(int dir);
    logic [271:0] meta;
    logic unsync;
    longint timestamp;
    int found;
    int difference;
    int loss;
    meta = flit_beats[dir][8];
    unsync = meta[256 + 15];
    timestamp = longint'(meta[47:0]);

    // Fields that the tag repeats from the metadata
    if (meta[74] == unsync) begin
      fail($sformatf("trace %s: flit %0d tag bit 15 (%0b) disagrees with metadata bit 74 (%0b)",
                     direction_name(dir), traced_flits[dir], unsync, meta[74]));
    end
    if (meta[256 + 14] != meta[75] || meta[256 + 12] != (meta[70] | meta[71]) ||
        meta[256 + 13] != (meta[73:72] != 2'd0)) begin
      fail($sformatf("trace %s: flit %0d tag flags %h disagree with metadata %h",
                     direction_name(dir), traced_flits[dir], meta[271:256], meta[111:48]));
    end
    if (timestamp > cycle_ts) begin
      fail($sformatf("trace %s: flit %0d has timestamp %0d, later than the current cycle %0d",
                     direction_name(dir), traced_flits[dir], timestamp, cycle_ts));
    end

    // Unsynchronized flits give no matcher hits, no replay status and no trigger
    if (unsync && (meta[95:80] != 16'h0 || meta[73:72] != 2'd0 || meta[75])) begin
      fail($sformatf("trace %s: unsynchronized flit %0d (seq %h) has matcher hits %h, replay status %0d, trigger point %b",
                     direction_name(dir), traced_flits[dir], meta[55:48], meta[95:80], meta[73:72], meta[75]));
    end

    // The framing case sends no CRC error, so a synchronized flit with one was descrambled out of
    // step after a broken valid-lane code
    if (framing_phase && !unsync) begin
      framing_sync_flits[dir] = framing_sync_flits[dir] + 1;
      if (meta[70] || meta[71]) begin
        fail($sformatf("framing: synchronized flit %s seq %h fails its CRCs (crc0 %b crc1 %b), so it was descrambled out of step",
                       direction_name(dir), meta[55:48], meta[70], meta[71]));
      end
    end

    // Unsynchronized window after a disruption
    if (window_active[dir] && unsync) begin
      unsync_in_window[dir] = unsync_in_window[dir] + 1;
    end
    if (window_active[dir] && !unsync && epoch == window_epoch[dir] && timestamp > window_start[dir] &&
        (window_end[dir] < 0 || timestamp < window_end[dir])) begin
      fail($sformatf("trace %s: flit %0d (seq %h, timestamp %0d) is synchronized between the reset at %0d and the retrain exit at %0d",
                     direction_name(dir), traced_flits[dir], meta[55:48], timestamp, window_start[dir], window_end[dir]));
    end

    // Trigger points
    if (meta[75] && point_count < MAX_FIRES) begin
      point_ts[point_count] = timestamp;
      point_epoch[point_count] = epoch;
      point_dir[point_count] = dir;
      point_seq[point_count] = int'(meta[55:48]);
      point_sync[point_count] = !unsync;
      point_count = point_count + 1;
    end

    // Kept flit timestamps for the peak figure; the figure assumes every second flit
    // kept, so neighbours closer than 12 cycles are counted
    if (traced_flits[dir] == 0) begin
      first_ts[dir] = timestamp;
    end else begin
      if (timestamp - last_ts[dir] < 12) begin
        close_pairs[dir] = close_pairs[dir] + 1;
      end
      if (min_spacing[dir] < 0 || timestamp - last_ts[dir] < min_spacing[dir]) begin
        min_spacing[dir] = int'(timestamp - last_ts[dir]);
      end
    end
    last_ts[dir] = timestamp;

    // Compare against the expected stream
    case (mode[dir])
      MODE_SWEEP: begin
        sweep_flit(dir, meta, timestamp);
      end
      MODE_STRICT: begin
        if (expect_pointer[dir] >= expect_flits[dir]) begin
          fail($sformatf("trace %s: flit %0d (seq %h) beyond the %0d expected flits",
                         direction_name(dir), traced_flits[dir], meta[55:48], expect_flits[dir]));
        end else begin
          difference = flit_difference(dir, expect_pointer[dir], relaxed[dir], 1'b0);
          if (difference >= 0) begin
            report_flit_mismatch(dir, expect_pointer[dir], difference);
          end
          expect_pointer[dir] = expect_pointer[dir] + 1;
        end
      end
      MODE_SKIP: begin
        found = find_flit(dir, expect_pointer[dir], relaxed[dir], 1'b1);
        if (found < 0) begin
          if (expect_pointer[dir] < expect_flits[dir]) begin
            difference = flit_difference(dir, expect_pointer[dir], relaxed[dir], 1'b1);
            report_flit_mismatch(dir, expect_pointer[dir], difference < 0 ? 0 : difference);
          end else begin
            fail($sformatf("trace %s: flit %0d beyond the expected flits", direction_name(dir), traced_flits[dir]));
          end
          expect_pointer[dir] = expect_pointer[dir] + 1;
        end else begin
          skipped_since_kept[dir] = skipped_since_kept[dir] + found - expect_pointer[dir];
          skipped_total[dir] = skipped_total[dir] + found - expect_pointer[dir];
          loss = skipped_since_kept[dir] > 65535 ? 65535 : skipped_since_kept[dir];
          if (int'(meta[111:96]) != loss) begin
            fail($sformatf("trace %s: flit %0d (seq %h) reports %0d flits dropped, the trace lacks %0d",
                           direction_name(dir), traced_flits[dir], meta[55:48], meta[111:96], loss));
          end
          skipped_since_kept[dir] = 0;
          expect_pointer[dir] = found + 1;
        end
      end
      default: begin
        if (!unsync && epoch == window_epoch[dir] && timestamp <= window_start[dir]) begin
          // Assembled before the disruption: the stream before it goes on, less any flit dropped
          found = find_flit(dir, expect_pointer[dir], relaxed[dir], 1'b0);
          if (found < 0) begin
            fail($sformatf("trace %s: flit %0d (seq %h) finished before the disruption matches no expected flit",
                           direction_name(dir), traced_flits[dir], meta[55:48]));
          end else begin
            expect_pointer[dir] = found + 1;
          end
        end else if (!unsync) begin
          found = find_flit(dir, expect_pointer[dir], 1'b1, 1'b0);
          if (found < 0) begin
            if (expect_pointer[dir] < expect_flits[dir]) begin
              difference = flit_difference(dir, expect_pointer[dir], 1'b1, 1'b0);
              report_flit_mismatch(dir, expect_pointer[dir], difference < 0 ? 0 : difference);
            end else begin
              fail($sformatf("trace %s: synchronized flit %0d after the reset matches no expected flit",
                             direction_name(dir), traced_flits[dir]));
            end
          end else begin
            expect_pointer[dir] = found + 1;
            mode[dir] = MODE_STRICT;
            $display("NOTE trace %s: synchronized again at expected flit %0d (seq %h)", direction_name(dir),
                     found, meta[55:48]);
          end
        end
      end
    endcase
    traced_flits[dir] = traced_flits[dir] + 1;
  endtask

  task automatic take_beat(int dir, logic [271:0] beat);
    int k;
    logic [15:0] tag;
    tag = beat[271:256];
    k = beat_count[dir];
    if (tag[11]) begin
      if (k != 8) begin
        fail($sformatf("trace %s: metadata beat after %0d data beats (flit %0d, tag %h): partial flit",
                       direction_name(dir), k, traced_flits[dir], tag));
        beat_count[dir] = 0;
        return;
      end
      if (tag[10:8] != 3'd0 || tag[7:0] != flit_beats[dir][0][263:256] || beat[55:48] != tag[7:0]) begin
        fail($sformatf("trace %s: metadata beat tag %h or sequence %h does not follow its data beats (seq %h)",
                       direction_name(dir), tag, beat[55:48], flit_beats[dir][0][263:256]));
      end
      flit_beats[dir][8] = beat;
      beat_count[dir] = 0;
      flit_done(dir);
      return;
    end
    if (k == 8) begin
      fail($sformatf("trace %s: data beat where the metadata beat of flit %0d belongs (tag %h)",
                     direction_name(dir), traced_flits[dir], tag));
      beat_count[dir] = 0;
      k = 0;
    end
    if (tag[10:8] != k[2:0] || tag[15:12] != 4'h0) begin
      fail($sformatf("trace %s: beat %0d of flit %0d has tag %h", direction_name(dir), k, traced_flits[dir], tag));
    end
    if (k == 0 && tag[7:0] != beat[7:0]) begin
      fail($sformatf("trace %s: flit %0d tag sequence %h is not byte 0 (%h)", direction_name(dir),
                     traced_flits[dir], tag[7:0], beat[7:0]));
    end
    if (k > 0 && tag[7:0] != flit_beats[dir][0][263:256]) begin
      fail($sformatf("trace %s: beat %0d of flit %0d changes the tag sequence to %h", direction_name(dir), k,
                     traced_flits[dir], tag[7:0]));
    end
    flit_beats[dir][k] = beat;
    beat_count[dir] = k + 1;
  endtask

  // Ready patterns: high, or seeded segments with long stalls in the backpressure run
  function automatic int unsigned next_random(int dir);
    ready_state[dir] = ready_state[dir] * 32'd1103515245 + 32'd12345;
    return ready_state[dir] >> 8;
  endfunction

  function automatic logic ready_pattern(int dir);
    // Segments: {length in cycles, percent ready}; 0 percent is a stall
    int lengths [6];
    int percent [6];
    if (dir == 0) begin
      lengths = '{300, 2300, 500, 600, 400, 0};
      percent = '{50, 0, 70, 0, 35, 100};
    end else begin
      lengths = '{500, 2500, 400, 300, 300, 0};
      percent = '{60, 0, 45, 0, 80, 100};
    end
    if (ready_segment[dir] < 5 && ready_left[dir] == 0) begin
      ready_segment[dir] = ready_segment[dir] + 1;
      ready_left[dir] = lengths[ready_segment[dir]];
    end
    if (ready_left[dir] > 0) begin
      ready_left[dir] = ready_left[dir] - 1;
    end
    if (percent[ready_segment[dir]] == 100) begin
      return 1'b1;
    end
    return (next_random(dir) % 100) < percent[ready_segment[dir]];
  endfunction

  bit backpressure_active = 1'b0;
  bit ready_random_in_reset = 1'b0;

  always @(negedge clk) begin
    logic [271:0] beat [2];
    logic valid [2];
    logic ready [2];
    beat[0] = {trc_a_tag, trc_a_data};
    beat[1] = {trc_b_tag, trc_b_data};
    valid[0] = trc_a_valid;
    valid[1] = trc_b_valid;

    // Reset behaviour at the ports
    if (!rst_n) begin
      edges_in_core_reset = edges_in_core_reset + 1;
    end else begin
      edges_in_core_reset = 0;
    end
    if (edges_in_core_reset >= 2 && !test_mode) begin
      if (trc_a_valid || trc_b_valid) begin
        fail($sformatf("trc valid high (%b%b) during the core reset", trc_a_valid, trc_b_valid));
      end
      if (xtrig_out != 4'h0) begin
        fail($sformatf("xtrig_out %h during the core reset", xtrig_out));
      end
    end

    for (int dir = 0; dir < 2; dir++) begin
      if (!rst_n) begin
        if (beat_count[dir] != 0) begin
          partial_flits_cut[dir] = partial_flits_cut[dir] + 1;
        end
        beat_count[dir] = 0;
        stalled[dir] = 1'b0;
        continue;
      end
      if (!monitor_enable) begin
        stalled[dir] = 1'b0;
        continue;
      end

      // Valid, data and tag hold while ready is low
      if (stalled[dir] && (!valid[dir] || beat[dir] != stalled_beat[dir])) begin
        fail($sformatf("trace %s: beat withdrawn or changed while ready was low (tag %h to %h, valid %b)",
                       direction_name(dir), stalled_beat[dir][271:256], beat[dir][271:256], valid[dir]));
      end
    end

    // Ready for the coming edge
    ready[0] = 1'b1;
    ready[1] = 1'b1;
    if (backpressure_active && traffic_started) begin
      ready[0] = ready_pattern(0);
      ready[1] = ready_pattern(1);
    end
    if (!rst_n && ready_random_in_reset) begin
      ready[0] = next_random(0) % 2 == 0;
      ready[1] = next_random(1) % 2 == 0;
    end
    trc_a_ready = ready[0];
    trc_b_ready = ready[1];

    for (int dir = 0; dir < 2; dir++) begin
      if (!rst_n || !monitor_enable) begin
        continue;
      end
      if (valid[dir] && ready[dir]) begin
        last_beat_cycle = run_cycles;
        take_beat(dir, beat[dir]);
        stalled[dir] = 1'b0;
      end else begin
        stalled[dir] = valid[dir];
        stalled_beat[dir] = beat[dir];
      end
    end

    if (rst_n) begin
      run_cycles = run_cycles + 1;
    end
  end

  // xtrig_out in the core reset, sampled before each rising clk edge: low in every cycle that
  // rst_n is low, the first cycle of the simulation included
  longint clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (!rst_n && xtrig_out !== 4'h0) begin
      fail($sformatf("xtrig_out %h with rst_n low in clk cycle %0d", xtrig_out, clk_cycle));
    end
  end

  // Cross-trigger output: pulses of 8 cycles with the programmed mask
  always @(negedge clk) begin
    if (!rst_n || test_mode) begin
      if (xtrig_length > 0 && rst_n) begin
        fail("xtrig_out pulse cut by test mode");
      end
      xtrig_length = 0;
      xtrig_last = 4'h0;
    end else if (monitor_enable) begin
      if (xtrig_out != 4'h0) begin
        if (xtrig_length == 0) begin
          xtrig_start = cycle_ts;
        end else if (xtrig_out != xtrig_last) begin
          fail($sformatf("xtrig_out changed from %h to %h inside a pulse", xtrig_last, xtrig_out));
        end
        if (xtrig_out != trig_out_mask) begin
          if (xtrig_length == 0) begin
            fail($sformatf("xtrig_out %h, the programmed mask is %h", xtrig_out, trig_out_mask));
          end
        end
        xtrig_length = xtrig_length + 1;
      end else if (xtrig_length > 0) begin
        if (xtrig_length % 8 != 0) begin
          fail($sformatf("xtrig_out pulse of %0d cycles from timestamp %0d", xtrig_length, xtrig_start));
        end
        for (int i = 0; i < (xtrig_length + 7) / 8; i++) begin
          if (input_trigger_phase) begin
            input_pulses = input_pulses + 1;
            input_pulse_ts = xtrig_start;
          end else if (fire_count < MAX_FIRES) begin
            fire_ts[fire_count] = xtrig_start + 8 * i;
            fire_epoch[fire_count] = epoch;
            fire_paired[fire_count] = 1'b0;
            fire_count = fire_count + 1;
          end
        end
        xtrig_length = 0;
      end
      xtrig_last = xtrig_out;
    end
  end

  // Fabric reset behaviour at the slave's ports
  always @(negedge hclk) begin
    if (!hresetn) begin
      hclk_edges_in_fabric_reset = hclk_edges_in_fabric_reset + 1;
    end else begin
      hclk_edges_in_fabric_reset = 0;
    end
    if (hclk_edges_in_fabric_reset >= 2 && !test_mode && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("AHB slave in reset shows HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // Register program

  task automatic wait_word_cycle(int dir, int index);
    while (stream_index(dir) < index) begin
      @(negedge hclk);
      run_due_events();
    end
  endtask

  task automatic raise_locks();
    @(negedge clk);
    lock_a_level = 1'b1;
    lock_b_level = 1'b1;
    traffic_started = 1'b1;

    // A stream played again starts from the first word cycle with lock high
    while (restart_a || restart_b) begin
      @(negedge clk);
    end
  endtask

  function automatic bit is_counter(logic [11:0] address);
    return (address >= REG_COUNTERS_A && address < REG_COUNTERS_A + 12'd48) ||
           (address >= REG_COUNTERS_B && address < REG_COUNTERS_B + 12'd48);
  endfunction

  // With the directions swapped, the registers of A and B trade places
  function automatic logic [11:0] swap_address(logic [11:0] address);
    if (!swapped || address < 12'h100 || address >= 12'h200) begin
      return address;
    end
    return address ^ 12'h080;
  endfunction

  function automatic logic [31:0] swap_data(logic [11:0] address, logic [31:0] data);
    logic [31:0] result;
    result = data;
    if (!swapped) begin
      return result;
    end
    if (address >= REG_MATCH_CTRL && address < REG_MATCH_CTRL + 12'h040) begin
      result[2:1] = {data[1], data[2]};
    end
    if (address == REG_STATUS) begin
      result[1:0] = {data[0], data[1]};
      result[6:5] = {data[5], data[6]};
      result[8:7] = {data[7], data[8]};
    end
    return result;
  endfunction

  task automatic run_op(int i);
    logic [7:0] op;
    logic [11:0] address;
    logic [31:0] data;
    int response;
    logic [31:0] rdata;
    string context_text;
    op = program_ops[i][63:56];
    address = swap_address(program_ops[i][51:40]);
    data = swap_data(address, program_ops[i][31:0]);
    context_text = $sformatf("csr.hex line %0d", i + 2);
    case (op)
      8'd1: ahb_write(address, data, RESP_OKAY, context_text);
      8'd2: begin
        if (disrupted || (test_name == "backpressure" && is_counter(address))) begin
          ahb_read_value(address, rdata, {context_text, " (value not checked after a reset)"});
        end else begin
          ahb_read_check(address, data, '1, context_text);
        end
      end
      8'd3: ahb_write(address, data, RESP_ERROR, context_text);
      8'd4: begin
        ahb_read(address, response, rdata);
        if (response != RESP_ERROR) begin
          fail($sformatf("%s: read of %h answered %s, expected ERROR", context_text, address, response_name(response)));
        end
      end
      8'd5: begin
        if (!traffic_started) begin
          raise_locks();
        end
        wait_word_cycle(swapped ? 1 : 0, int'(data));
      end
      8'd6: ahb_read_value(address, rdata, context_text);
      default: fail($sformatf("%s: unknown op %h", context_text, op));
    endcase
  endtask

  task automatic run_program();
    for (int i = 0; i < program_length; i++) begin
      run_op(i);
      run_due_events();
    end
    if (!traffic_started) begin
      raise_locks();
    end
    program_done = 1'b1;
  endtask

  task automatic replay_writes(string context_text);
    int count;
    count = written_count;
    for (int i = 0; i < count; i++) begin
      if (written_addr[i] == REG_CTRL) begin
        ahb_write(written_addr[i], written_data[i] & ~32'h4, RESP_OKAY, context_text);
      end else begin
        ahb_write(written_addr[i], written_data[i], RESP_OKAY, context_text);
      end
    end
    written_count = count;
  endtask

  function automatic logic [31:0] last_written(logic [11:0] address);
    for (int i = written_count - 1; i >= 0; i--) begin
      if (written_addr[i] == address) begin
        return written_data[i];
      end
    end
    return '0;
  endfunction

  // Disruptions

  task automatic open_window(int dir, longint start_ts);
    window_active[dir] = 1'b1;
    window_epoch[dir] = epoch;
    window_start[dir] = start_ts;
    window_end[dir] = -1;
    window_retrain_index[dir] = -1;
    window_restart[dir] = restart_count_of(dir) + 1;
    mode[dir] = MODE_RECOVER;
    relaxed[dir] = 1'b1;

    // The trigger sequencer is shared, so trigger points of both directions may move
    relaxed_trigger[0] = 1'b1;
    relaxed_trigger[1] = 1'b1;
  endtask

  // The cycle in which the restarted stream reaches its retrain exit closes the window
  always @(negedge clk) begin
    for (int dir = 0; dir < 2; dir++) begin
      if (window_active[dir] && window_end[dir] < 0 && window_retrain_index[dir] >= 0 &&
          restart_count_of(dir) >= window_restart[dir] && stream_index(dir) >= window_retrain_index[dir] &&
          epoch == window_epoch[dir]) begin
        window_end[dir] = cycle_ts;
      end
    end
  end

  int reset_cycle [2];

  // A map update of the stream between two word cycles, when the stream started at cycle 0
  function automatic bit map_update_near(int dir, int low, int high);
    logic [95:0] entry;
    int count;
    count = dir == 0 ? sideband_count_a : sideband_count_b;
    for (int i = 0; i < count; i++) begin
      entry = dir == 0 ? sideband_a[i] : sideband_b[i];
      if (entry[63:56] == 8'hA1 && int'(entry[95:64]) >= low && int'(entry[95:64]) <= high) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic core_reset_event();
    int response;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] map;
    logic [31:0] match_count;
    int words;
    $display("NOTE core reset at word cycles %0d/%0d", word_cycle_a, word_cycle_b);
    disrupted = 1'b1;
    ready_random_in_reset = 1'b1;

    // An access in flight when the core reset asserts ends with ERROR, or OKAY if the
    // core answered before the reset
    ahb_transfer(1'b0, REG_ID, '0, HOOK_CORE_RESET, 1'b0, response, rdata);
    if (rst_n) begin
      fail("core reset: the access completed before the reset could be applied");
      @(negedge clk);
      rst_n = 1'b0;
      last_core_reset_ts = cycle_ts;
      last_core_reset_epoch = epoch;
    end
    if (response == RESP_OKAY && rdata != ID_VALUE) begin
      fail($sformatf("core reset: access in flight answered OKAY with %h", rdata));
    end else if (response != RESP_OKAY && response != RESP_ERROR) begin
      fail($sformatf("core reset: access in flight answered %s, expected ERROR or OKAY", response_name(response)));
    end

    // Accesses during the reset get ERROR
    repeat (20) @(negedge clk);
    ahb_read(REG_CTRL, response, rdata);
    if (response != RESP_ERROR) begin
      fail($sformatf("core reset: access during the reset answered %s, expected ERROR", response_name(response)));
    end
    ahb_transfer(1'b1, REG_FILTER_A, 32'h1, HOOK_NONE, 1'b0, response, rdata);
    if (response != RESP_ERROR) begin
      fail($sformatf("core reset: write during the reset answered %s, expected ERROR", response_name(response)));
    end
    repeat (10) @(negedge clk);

    // Release, then an access in the first hclk cycle after it. The link idles until the
    // configuration is written again and then retrains, so the map that the core reloads
    // from the PHY stays the stream's map.
    reset_cycle[0] = word_cycle_a;
    reset_cycle[1] = word_cycle_b;
    release_core_reset();
    open_window(0, -1);
    open_window(1, -1);
    hold_a = 1'b1;
    hold_b = 1'b1;
    restart_stream(0);
    restart_stream(1);
    wait_core_ready("core reset");

    // Registers at their reset values
    ahb_read_check(REG_CTRL, 32'h0, '1, "core reset: CTRL");
    ahb_read_check(REG_TRIG_OUT, 32'h0, '1, "core reset: TRIG_OUT");
    for (int t = 0; t < 4; t++) begin
      ahb_read_check(REG_TRIG_STAGE + 12'(4 * t), 32'h0, '1, "core reset: TRIG_STAGE");
      ahb_read_check(REG_TRIG_COUNT + 12'(4 * t), 32'h0, '1, "core reset: TRIG_COUNT");
    end
    ahb_read_check(REG_FILTER_A, 32'h0, '1, "core reset: FILTER_A");
    ahb_read_check(REG_FILTER_B, 32'h0, '1, "core reset: FILTER_B");
    ahb_read_check(REG_DESKEW_CTRL_A, 32'h0, '1, "core reset: DESKEW_CTRL_A");
    ahb_read_check(REG_DESKEW_CTRL_B, 32'h0, '1, "core reset: DESKEW_CTRL_B");
    ahb_read_check(REG_DESKEW_OVR_A, 32'h0, '1, "core reset: DESKEW_OVR_A[0]");
    ahb_read_check(REG_DESKEW_OVR_B + 12'd20, 32'h0, '1, "core reset: DESKEW_OVR_B[5]");
    for (int c = 0; c < 12; c++) begin
      if (c == COUNTER_KEPT || c == COUNTER_DROPPED || c == 1 || (c >= 5 && c <= 8)) begin
        ahb_read_check(REG_COUNTERS_A + 12'(4 * c), 32'h0, '1, $sformatf("core reset: counter %0d of A", c));
        ahb_read_check(REG_COUNTERS_B + 12'(4 * c), 32'h0, '1, $sformatf("core reset: counter %0d of B", c));
      end
    end
    ahb_read_value(REG_STATUS, status, "core reset: STATUS");
    if (status[4:0] != 5'd0) begin
      fail($sformatf("core reset: STATUS %h, expected bits 4:0 clear", status));
    end
    if (d2d_bench_pkg::cfg_a_width != 2'b11 && !map_update_near(0, reset_cycle[0] - 16, word_cycle_a)) begin
      ahb_read_check(REG_MAP_A, {18'h0, d2d_bench_pkg::cfg_a_width, d2d_bench_pkg::cfg_a_repair}, 32'h3FFF,
                     "core reset: MAP_A from the PHY");
    end
    if (d2d_bench_pkg::cfg_b_width != 2'b11 && !map_update_near(1, reset_cycle[1] - 16, word_cycle_b)) begin
      ahb_read_check(REG_MAP_B, {18'h0, d2d_bench_pkg::cfg_b_width, d2d_bench_pkg::cfg_b_repair}, 32'h3FFF,
                     "core reset: MAP_B from the PHY");
    end
    ahb_read_value(REG_N_MATCH, match_count, "core reset: N_MATCH");
    if (match_count < 3 || match_count > 14) begin
      fail($sformatf("core reset: N_MATCH reads %0d", match_count));
    end else begin
      ahb_read_check(REG_MATCH_CTRL, 32'h0, '1, "core reset: MATCH_CTRL[0]");
      ahb_read_check(REG_MATCH_CTRL + 12'(4 * (match_count - 1)), 32'h0, '1, "core reset: last MATCH_CTRL");
      ahb_read_check(REG_MATCH_PATTERN, 32'h0, '1, "core reset: MATCH_PATTERN[0][0]");
      ahb_read_check(REG_MATCH_MASK + 12'(64 * (match_count - 1) + 28), 32'h0, '1, "core reset: last MATCH_MASK word");
    end

    // Configuration again; until their retrain exits both directions are unsynchronized
    ready_random_in_reset = 1'b0;
    replay_writes("core reset: configuration written again");
    hold_a = 1'b0;
    hold_b = 1'b0;
    $display("NOTE core reset done at word cycles %0d/%0d, streams restart", word_cycle_a, word_cycle_b);
  endtask

  // A refused access in the first cycle after a fabric reset still gets both ERROR cycles
  task automatic fabric_reset_illegal_event();
    int response;
    logic [31:0] rdata;
    $display("NOTE fabric reset with a refused first access at word cycles %0d/%0d", word_cycle_a, word_cycle_b);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (12) @(negedge hclk);
    transfer_size = 3'd1;
    ahb_transfer(1'b0, REG_ID, '0, HOOK_NONE, 1'b1, response, rdata);
    transfer_size = 3'd2;
    if (response != RESP_ERROR) begin
      fail($sformatf("fabric reset: halfword read in the first cycle after it answered %s, expected ERROR",
                     response_name(response)));
    end
    ahb_read_check(REG_FILTER_A, last_written(REG_FILTER_A), '1, "fabric reset: read after a refused access");
  endtask

  task automatic fabric_reset_event(bit interrupt_write);
    int first_waits;
    int response;
    logic [31:0] rdata;
    logic [11:0] address;
    logic [31:0] value;
    $display("NOTE fabric reset at word cycles %0d/%0d", word_cycle_a, word_cycle_b);
    address = interrupt_write ? REG_TRIG_COUNT + 12'd12 : REG_ID;
    value = last_written(address);
    ahb_transfer(interrupt_write, address, value, HOOK_FABRIC_RESET, 1'b0, response, rdata);
    if (response != RESP_ABORTED) begin
      fail($sformatf("fabric reset: the access completed (%s) before the reset could be applied", response_name(response)));
      @(negedge hclk);
      hresetn = 1'b0;
    end
    repeat (12) @(negedge hclk);

    // Release together with an address phase, so the access is in the first cycle after it
    if (interrupt_write) begin
      ahb_transfer(1'b0, REG_FILTER_A, '0, HOOK_NONE, 1'b1, response, rdata);
      first_waits = last_waits;
      if (response != RESP_OKAY || rdata != last_written(REG_FILTER_A)) begin
        fail($sformatf("fabric reset: first access after it answered %s with %h, expected OKAY with %h",
                       response_name(response), rdata, last_written(REG_FILTER_A)));
      end
      ahb_read_check(address, value, '1, "fabric reset: interrupted write of the same value");
    end else begin
      ahb_transfer(1'b0, REG_ID, '0, HOOK_NONE, 1'b1, response, rdata);
      first_waits = last_waits;
      if (response != RESP_OKAY || rdata != ID_VALUE) begin
        fail($sformatf("fabric reset: first access after it answered %s with %h, expected OKAY with %h",
                       response_name(response), rdata, ID_VALUE));
      end
    end
    $display("NOTE fabric reset: the first access after it took %0d wait states", first_waits);
    if (first_waits < 16 || first_waits > 24) begin
      fail($sformatf("fabric reset: the first access after it took %0d wait states, not 16 to 24", first_waits));
    end
  endtask

  localparam int CLOCK_RUNNING = 0;
  localparam int CLOCK_BACK_BEFORE_LOCK = 1;
  localparam int CLOCK_BACK_AFTER_LOCK = 2;

  function automatic string clock_text(int stop_clock);
    case (stop_clock)
      CLOCK_RUNNING: return "running";
      CLOCK_BACK_BEFORE_LOCK: return "stopped, back before lock";
      default: return "stopped, back after lock";
    endcase
  endfunction

  task automatic restart_word_clock(int dir);
    if (dir == 0) begin
      wclk_a_stop = 1'b0;
    end else begin
      wclk_b_stop = 1'b0;
    end
  endtask

  task automatic lock_event(int dir, int length_ns, int stop_clock);
    int response;
    logic [31:0] rdata;
    logic [31:0] status;
    longint start_ts;
    realtime start_time;
    int relock_cycle;
    $display("NOTE lock %s low for %0d ns at word cycle %0d, word clock %s", direction_name(dir), length_ns,
             current_word_cycle(dir), clock_text(stop_clock));
    disrupted = 1'b1;
    @(negedge clk);
    start_ts = cycle_ts;
    start_time = $realtime;
    if (dir == 0) begin
      lock_a_level = 1'b0;
      wclk_a_stop = stop_clock != CLOCK_RUNNING;
    end else begin
      lock_b_level = 1'b0;
      wclk_b_stop = stop_clock != CLOCK_RUNNING;
    end
    open_window(dir, start_ts + 40);

    // The core sees the word domain in reset
    repeat (40) @(negedge clk);
    ahb_read_value(REG_STATUS, status, "lock low: STATUS");
    if (status[5 + dir] != 1'b1 || status[dir] != 1'b0) begin
      fail($sformatf("lock %s low: STATUS %h, expected word %s in reset and not synchronized", direction_name(dir),
                     status, direction_name(dir)));
    end
    if ($realtime < start_time + length_ns * 1000.0) begin
      #(start_time + length_ns * 1000.0 - $realtime);
    end
    if (stop_clock == CLOCK_BACK_BEFORE_LOCK) begin
      restart_word_clock(dir);
      #(10000.0);
    end

    // Lock rises; an access in the first hclk cycle after it. The stream starts again
    // without its retrain exit, so its flits must stay unsynchronized.
    @(negedge clk);
    if (dir == 0) begin
      drop_retrain_a = 1'b1;
      restart_a = 1'b1;
      lock_a_level = 1'b1;
    end else begin
      drop_retrain_b = 1'b1;
      restart_b = 1'b1;
      lock_b_level = 1'b1;
    end
    relock_cycle = current_word_cycle(dir);
    @(posedge clk);
    #(100.0);
    ahb_transfer(1'b0, REG_STATUS, '0, HOOK_NONE, 1'b0, response, rdata);
    if (response != RESP_OKAY) begin
      fail($sformatf("lock %s: access just after lock rose answered %s", direction_name(dir), response_name(response)));
    end

    // A word reset released with the clock stopped ends only when the clock is back
    if (stop_clock == CLOCK_BACK_AFTER_LOCK) begin
      #(50000.0);
      restart_word_clock(dir);
    end
    repeat (60) @(negedge clk);
    ahb_read_value(REG_STATUS, status, "lock high: STATUS");
    if (status[5 + dir] != 1'b0 || status[dir] != 1'b0) begin
      fail($sformatf("lock %s high again: STATUS %h, expected word %s out of reset and not synchronized",
                     direction_name(dir), status, direction_name(dir)));
    end

    // Then the link retrains with its retrain exit
    while (current_word_cycle(dir) < relock_cycle + 200) begin
      @(negedge clk);
    end
    if (dir == 0) begin
      drop_retrain_a = 1'b0;
    end else begin
      drop_retrain_b = 1'b0;
    end
    restart_stream(dir);
  endtask

  // An event with index -1 is due `delay` word cycles after the previous one ends, at the
  // first word cycle where the lane FIFO's write pointer is near `fill`
  task automatic add_event(int kind, int dir, int index, int length_ns, int stop_clock, int delay = 0, int fill = 0);
    if (event_count >= MAX_EVENTS) begin
      abort_run("too many scheduled events");
    end
    event_kind[event_count] = kind;
    event_dir[event_count] = dir;
    event_index[event_count] = index;
    event_delay[event_count] = delay;
    event_fill[event_count] = fill;
    event_length_ns[event_count] = length_ns;
    event_stop_clock[event_count] = stop_clock;
    event_state[event_count] = 0;
    event_count = event_count + 1;
  endtask

  // The scheduled events run in a process of their own, so that Verilator builds them once
  // rather than at each place that looks for due events
  int event_requests = 0;
  int event_answers = 0;

  task automatic run_due_events();
    event_requests = event_requests + 1;
    wait (event_answers == event_requests);
  endtask

  initial begin
    forever begin
      wait (event_requests != event_answers);
      run_events_now_due();
      event_answers = event_answers + 1;
    end
  end

  task automatic run_events_now_due();
    for (int e = 0; e < event_count; e++) begin
      if (event_state[e] == 0 && traffic_started && event_index[e] >= 0 &&
          current_word_cycle(event_dir[e]) >= event_index[e]) begin
        event_state[e] = 1;
        case (event_kind[e])
          EVENT_CORE_RESET: core_reset_event();
          EVENT_FABRIC_RESET_READ: fabric_reset_event(1'b0);
          EVENT_FABRIC_RESET_WRITE: fabric_reset_event(1'b1);
          EVENT_FABRIC_RESET_ILLEGAL: fabric_reset_illegal_event();
          EVENT_RELOCK: relock_event(event_dir[e], event_length_ns[e], relock_scenario[e]);
          default: lock_event(event_dir[e], event_length_ns[e], event_stop_clock[e]);
        endcase
        event_state[e] = 2;
        if (e + 1 < event_count && event_index[e + 1] < 0) begin
          event_index[e + 1] = index_at_fill(event_dir[e + 1], event_delay[e + 1], event_fill[e + 1]);
          $display("NOTE event %0d due at word cycle %0d of %s", e + 1, event_index[e + 1],
                   direction_name(event_dir[e + 1]));
        end
      end
    end
  endtask

  function automatic bit events_done();
    for (int e = 0; e < event_count; e++) begin
      if (event_state[e] != 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // First word cycle at least `delay` ahead whose stream index is `fill` modulo 64; the
  // lane FIFO's write pointer counts the stream's words from the last lock, give or take
  // the two cycles of the word reset's release
  function automatic int index_at_fill(int dir, int delay, int fill);
    int index;
    index = current_word_cycle(dir) + delay;
    while (((index - (dir == 0 ? stream_start_a : stream_start_b)) % 64 + 64) % 64 != fill) begin
      index = index + 1;
    end
    return index;
  endfunction

  // Plans the disruptions of a reset run
  task automatic plan_events();
    case (test_name)
      "reset_core": begin
        add_event(EVENT_CORE_RESET, 0, words_a * 4 / 10, 0, CLOCK_RUNNING);
      end
      "reset_fabric": begin
        add_event(EVENT_FABRIC_RESET_READ, 0, words_a * 3 / 10, 0, CLOCK_RUNNING);
        add_event(EVENT_FABRIC_RESET_WRITE, 0, words_a * 6 / 10, 0, CLOCK_RUNNING);
        add_event(EVENT_FABRIC_RESET_ILLEGAL, 0, words_a * 8 / 10, 0, CLOCK_RUNNING);
      end
      "reset_lock": begin
        // A: lock low for 1 us, then twice more at other FIFO fill levels; then B with its
        // word clock stopped, back before and after lock rises
        add_event(EVENT_LOCK, 0, -1, 1000, CLOCK_RUNNING, words_a * 4 / 10, 45);
        add_event(EVENT_LOCK, 0, -1, 150, CLOCK_RUNNING, 300, 17);
        add_event(EVENT_LOCK, 0, -1, 150, CLOCK_RUNNING, 300, 62);
        add_event(EVENT_LOCK, 1, -1, 600, CLOCK_BACK_BEFORE_LOCK, 200, 30);
        add_event(EVENT_LOCK, 1, -1, 300, CLOCK_BACK_AFTER_LOCK, 300, 51);
      end
      default: begin
      end
    endcase
    plan_relock_events();
    if (event_count > 0 && event_index[0] < 0) begin
      event_index[0] = index_at_fill(event_dir[0], event_delay[0], event_fill[0]);
    end
    for (int e = 0; e < event_count; e++) begin
      $display("NOTE event %0d: kind %0d, direction %s, word cycle %0d, %0d ns", e, event_kind[e],
               direction_name(event_dir[e]), event_index[e], event_length_ns[e]);
    end
  endtask

  // Trigger pairing: every trigger-point flit with the pulse that it caused

  task automatic pair_triggers(output int worst);
    int best;
    longint difference;
    worst = -1;
    for (int p = 0; p < point_count; p++) begin
      best = -1;
      for (int f = 0; f < fire_count; f++) begin
        difference = fire_ts[f] - point_ts[p];
        if (!fire_paired[f] && fire_epoch[f] == point_epoch[p] && difference > 0 && difference <= 24 &&
            (best < 0 || fire_ts[f] < fire_ts[best])) begin
          best = f;
        end
      end
      if (!point_sync[p]) begin
        fail($sformatf("trigger point on an unsynchronized flit (%s seq %h, timestamp %0d)",
                       direction_name(point_dir[p]), point_seq[p], point_ts[p]));
      end
      if (best < 0) begin
        fail($sformatf("trigger-point flit %s seq %h (timestamp %0d) has no xtrig_out pulse within 24 cycles",
                       direction_name(point_dir[p]), point_seq[p], point_ts[p]));
      end else begin
        fire_paired[best] = 1'b1;
        difference = fire_ts[best] - point_ts[p];
        $display("NOTE trigger %s seq %h: timestamp %0d, xtrig_out at %0d, latency %0d cycles",
                 direction_name(point_dir[p]), point_seq[p], point_ts[p], fire_ts[best], difference);
        if (int'(difference) > worst) begin
          worst = int'(difference);
        end
        if (difference > 6) begin
          fail($sformatf("trigger latency %0d cycles, more than 6", difference));
        end
      end
    end
  endtask

  task automatic check_triggers(bit exact);
    int worst;
    bit found;
    bit used [64];
    pair_triggers(worst);
    for (int f = 0; f < fire_count; f++) begin
      if (!fire_paired[f]) begin
        if (test_name == "backpressure") begin
          note($sformatf("xtrig_out pulse at %0d without a traced trigger point (its flit may be dropped)", fire_ts[f]));
        end else if (last_core_reset_epoch == fire_epoch[f] && fire_ts[f] + 64 >= last_core_reset_ts) begin
          note($sformatf("xtrig_out pulse at %0d just before the core reset, its flit was lost", fire_ts[f]));
        end else begin
          fail($sformatf("xtrig_out pulse at timestamp %0d without a trigger-point flit", fire_ts[f]));
        end
      end
    end
    if (exact) begin
      if (fire_count != triggers_expected) begin
        fail($sformatf("%0d xtrig_out pulses, expected %0d", fire_count, triggers_expected));
      end
      if (point_count != triggers_expected) begin
        fail($sformatf("%0d trigger-point flits traced, expected %0d", point_count, triggers_expected));
      end
      foreach (used[i]) begin
        used[i] = 1'b0;
      end
      for (int p = 0; p < point_count; p++) begin
        found = 1'b0;
        for (int t = 0; t < triggers_expected && !found; t++) begin
          if (!used[t] && misc_words[t + 1][31:24] == ((point_dir[p] == 0) != swapped ? 8'h0A : 8'h0B) &&
              int'(misc_words[t + 1][23:16]) == point_seq[p]) begin
            used[t] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("trigger point %s seq %h is not in expect_misc.hex", direction_name(point_dir[p]), point_seq[p]));
        end
      end
    end
    if (test_name == "workload") begin
      if (worst < 0) begin
        fail("workload: no trigger was traced, so the trigger latency was not measured");
      end else begin
        $display("FIGURE trigger_latency_cycles %0d", worst);
      end
    end
  endtask

  // Backpressure: the drops seen in the trace against the design's counters
  task automatic check_drop_counters();
    logic [31:0] kept;
    logic [31:0] dropped;
    for (int dir = 0; dir < 2; dir++) begin
      skipped_total[dir] = skipped_total[dir] + expect_flits[dir] - expect_pointer[dir];
      $display("NOTE trace %s: %0d flits traced, %0d dropped", direction_name(dir), traced_flits[dir], skipped_total[dir]);
      if (skipped_total[dir] == 0) begin
        fail($sformatf("backpressure: no flit of %s was dropped, so the stalls did not fill the banks", direction_name(dir)));
      end
      if (counters_cleared_in_traffic) begin
        note("backpressure: counters were cleared during traffic, the counter comparison is skipped");
        continue;
      end
      ahb_read_value((dir == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 12'(4 * COUNTER_DROPPED), dropped, "dropped counter");
      ahb_read_value((dir == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 12'(4 * COUNTER_KEPT), kept, "kept counter");
      if (int'(dropped) != skipped_total[dir]) begin
        fail($sformatf("backpressure %s: counter of flits dropped for lack of space reads %0d, the trace lacks %0d",
                       direction_name(dir), dropped, skipped_total[dir]));
      end
      if (int'(kept) != traced_flits[dir]) begin
        fail($sformatf("backpressure %s: counter of flits kept reads %0d, %0d were traced", direction_name(dir), kept,
                       traced_flits[dir]));
      end
    end
  endtask

  // Cross-trigger inputs and AHB transfer rules, after the case's traffic

  task automatic pulse_xtrig(logic [3:0] bits, int high_cycles);
    @(negedge clk);
    xtrig_in = xtrig_in | bits;
    repeat (high_cycles) @(negedge clk);
    xtrig_in = xtrig_in & ~bits;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_input_pulses(int count, string context_text);
    repeat (12) @(negedge clk);
    if (input_pulses != count) begin
      fail($sformatf("%s: %0d xtrig_out pulses, expected %0d", context_text, input_pulses, count));
    end
  endtask

  task automatic check_stage(logic [1:0] stage, string context_text);
    logic [31:0] status;
    ahb_read_value(REG_STATUS, status, context_text);
    if (status[4:3] != stage) begin
      fail($sformatf("%s: STATUS %h shows stage %0d, expected %0d", context_text, status, status[4:3], stage));
    end
  endtask

  task automatic cross_trigger_checks();
    string context_text;
    logic [31:0] status;
    longint rise_ts;
    context_text = "cross-trigger inputs";
    input_trigger_phase = 1'b1;
    ahb_write(REG_CTRL, 32'h0, RESP_OKAY, context_text);
    for (int t = 0; t < 4; t++) begin
      ahb_write(REG_TRIG_STAGE + 12'(4 * t), 32'h0, RESP_OKAY, context_text);
      ahb_write(REG_TRIG_COUNT + 12'(4 * t), 32'h0, RESP_OKAY, context_text);
    end

    // Two events of xtrig_in[0], then one of xtrig_in[2] (count 0 reads as 1); no rearm
    ahb_write(REG_TRIG_STAGE, 32'h1 << 16, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_COUNT, 32'd2, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_STAGE + 12'd4, 32'h4 << 16, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_OUT, 32'h16, RESP_OKAY, context_text);
    ahb_write(REG_CTRL, 32'h1, RESP_OKAY, context_text);
    ahb_read_value(REG_STATUS, status, context_text);
    if (status[4:2] != 3'b000) begin
      fail($sformatf("%s: STATUS %h after enable, expected stage 0 and no trigger", context_text, status));
    end
    pulse_xtrig(4'h4, 3);
    check_stage(2'd0, "xtrig_in[2] in stage 0");
    pulse_xtrig(4'h1, 6);
    check_stage(2'd0, "one rising edge of xtrig_in[0] held for 6 cycles");
    pulse_xtrig(4'h1, 1);
    check_stage(2'd1, "second rising edge of xtrig_in[0]");
    expect_input_pulses(0, "before the last stage");
    @(negedge clk);
    rise_ts = cycle_ts;
    pulse_xtrig(4'h4, 1);
    expect_input_pulses(1, "last stage completed");
    $display("NOTE xtrig_in edge driven at %0d, xtrig_out pulse from %0d", rise_ts, input_pulse_ts);
    ahb_read_check(REG_CTRL, 32'h0, 32'h7, "enable cleared by the trigger without rearm");
    ahb_read_value(REG_STATUS, status, context_text);
    if (status[4:2] != 3'b001) begin
      fail($sformatf("%s: STATUS %h after the trigger, expected stage 0 and the fired bit", context_text, status));
    end
    pulse_xtrig(4'h1, 1);
    pulse_xtrig(4'h1, 1);
    pulse_xtrig(4'h4, 1);
    expect_input_pulses(1, "trigger disabled");

    // Rearm: xtrig_in[1] and [3] in one cycle are one event
    ahb_write(REG_TRIG_STAGE, 32'hA << 16, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_COUNT, 32'd2, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_OUT, 32'h9, RESP_OKAY, context_text);
    ahb_write(REG_CTRL, 32'h3, RESP_OKAY, context_text);
    pulse_xtrig(4'hA, 1);
    expect_input_pulses(1, "two inputs in one cycle");
    pulse_xtrig(4'h2, 1);
    expect_input_pulses(2, "second event with rearm");
    ahb_read_check(REG_CTRL, 32'h3, 32'h7, "enable kept by rearm");
    ahb_read_value(REG_STATUS, status, context_text);
    if (status[2] != 1'b0) begin
      fail($sformatf("%s: STATUS %h shows the sequencer stopped although it rearms", context_text, status));
    end
    pulse_xtrig(4'h8, 1);
    pulse_xtrig(4'h8, 1);
    expect_input_pulses(3, "rearmed trigger");

    // Counter clear; the bit reads 0
    ahb_write(REG_CTRL, 32'h4, RESP_OKAY, context_text);
    ahb_read_check(REG_CTRL, 32'h0, '1, "counter clear bit");
    for (int c = 0; c < 12; c++) begin
      ahb_read_check(REG_COUNTERS_A + 12'(4 * c), 32'h0, '1, $sformatf("counter %0d of A after the clear", c));
      ahb_read_check(REG_COUNTERS_B + 12'(4 * c), 32'h0, '1, $sformatf("counter %0d of B after the clear", c));
    end
    input_trigger_phase = 1'b0;
  endtask

  task automatic transfer_rule_checks();
    int response;
    logic [31:0] rdata;
    logic [31:0] match_count;
    transfer_size = 3'd1;
    ahb_read(REG_ID, response, rdata);
    transfer_size = 3'd2;
    if (response != RESP_ERROR) begin
      fail($sformatf("halfword read of ID answered %s, expected ERROR", response_name(response)));
    end
    transfer_size = 3'd0;
    ahb_transfer(1'b1, REG_FILTER_A, 32'h1, HOOK_NONE, 1'b0, response, rdata);
    transfer_size = 3'd2;
    if (response != RESP_ERROR) begin
      fail($sformatf("byte write answered %s, expected ERROR", response_name(response)));
    end
    ahb_read(REG_ID + 12'd2, response, rdata);
    if (response != RESP_ERROR) begin
      fail($sformatf("unaligned read answered %s, expected ERROR", response_name(response)));
    end
    ahb_transfer(1'b1, REG_FILTER_A + 12'd1, 32'h1, HOOK_NONE, 1'b0, response, rdata);
    if (response != RESP_ERROR) begin
      fail($sformatf("unaligned write answered %s, expected ERROR", response_name(response)));
    end
    ahb_read_check(REG_FILTER_A, last_written(REG_FILTER_A), '1, "FILTER_A after refused writes");
    ahb_write(REG_ID, 32'h0, RESP_OKAY, "write of the read-only ID");
    ahb_read_check(REG_ID, ID_VALUE, '1, "ID after a write");
    ahb_read_value(REG_N_MATCH, match_count, "N_MATCH");
    if (match_count < 16) begin
      ahb_read(REG_MATCH_CTRL + 12'(4 * match_count), response, rdata);
      if (response != RESP_ERROR) begin
        fail($sformatf("MATCH_CTRL[%0d] at N_MATCH answered %s, expected ERROR", match_count, response_name(response)));
      end
      ahb_read(REG_MATCH_PATTERN + 12'(64 * match_count), response, rdata);
      if (response != RESP_ERROR) begin
        fail($sformatf("MATCH_PATTERN[%0d] at N_MATCH answered %s, expected ERROR", match_count, response_name(response)));
      end
    end
  endtask

  // Every matcher with a full mask on one beat of a known flit of one direction, both
  // direction enables set; the stream is played again for each direction
  task automatic matcher_sweep();
    logic [31:0] match_count;
    logic [271:0] beat;
    int start;
    int flit;
    string context_text;
    context_text = "matcher sweep";
    ahb_read_value(REG_N_MATCH, match_count, context_text);
    if (match_count > 16) begin
      fail($sformatf("%s: N_MATCH reads %0d", context_text, match_count));
      return;
    end
    sweep_matchers = int'(match_count);
    ahb_write(REG_CTRL, 32'h0, RESP_OKAY, context_text);
    ahb_write(REG_FILTER_A, 32'h1, RESP_OKAY, context_text);
    ahb_write(REG_FILTER_B, 32'h1, RESP_OKAY, context_text);
    for (int dir = 0; dir < 2; dir++) begin
      sweep_judge = 1'b0;
      for (int k = 0; k < sweep_matchers; k++) begin
        ahb_write(REG_MATCH_CTRL + 12'(4 * k), 32'h0, RESP_OKAY, context_text);
      end

      // Play the streams again; their first flits end every matcher's activity. Then
      // idle while the matchers are written, and play them once more.
      mode[0] = MODE_SWEEP;
      mode[1] = MODE_SWEEP;
      start = word_cycle_a;
      restart_a = 1'b1;
      restart_b = 1'b1;
      while (word_cycle_a < start + 150 || word_cycle_b < start + 150) begin
        @(negedge hclk);
      end
      hold_a = 1'b1;
      hold_b = 1'b1;
      restart_a = 1'b1;
      restart_b = 1'b1;

      // Patterns from synchronized flits spread over the stream
      for (int k = 0; k < sweep_matchers; k++) begin
        sweep_beat[k] = k % 8;
        sweep_hits[k] = 0;
        flit = (k + 1) * expect_flits[dir] / (sweep_matchers + 1);
        beat = expected_beat(dir, 9 * flit + 8);
        while (flit < expect_flits[dir] - 1 && !beat[74]) begin
          flit = flit + 1;
          beat = expected_beat(dir, 9 * flit + 8);
        end
        beat = expected_beat(dir, 9 * flit + sweep_beat[k]);
        sweep_pattern[k] = beat[255:0];
        for (int w = 0; w < 8; w++) begin
          ahb_write(REG_MATCH_PATTERN + 12'(64 * k + 4 * w), sweep_pattern[k][32 * w +: 32], RESP_OKAY, context_text);
          if (dir == 0) begin
            ahb_write(REG_MATCH_MASK + 12'(64 * k + 4 * w), 32'hFFFF_FFFF, RESP_OKAY, context_text);
          end
        end
      end
      for (int k = 0; k < sweep_matchers; k++) begin
        ahb_write(REG_MATCH_CTRL + 12'(4 * k), 32'h7 | (32'h1 << (8 + sweep_beat[k])), RESP_OKAY, context_text);
      end
      @(negedge clk);
      sweep_from_ts = cycle_ts + 40;
      sweep_judge = 1'b1;
      repeat (60) @(negedge clk);
      start = word_cycle_a;
      hold_a = 1'b0;
      hold_b = 1'b0;
      while (word_cycle_a < start + words_a + 50 || word_cycle_b < start + words_b + 50) begin
        @(negedge hclk);
      end
      repeat (2500) @(negedge clk);
      sweep_judge = 1'b0;
      for (int k = 0; k < sweep_matchers; k++) begin
        if (sweep_hits[k] == 0) begin
          fail($sformatf("%s: matcher %0d never hit its pattern from %s", context_text, k, direction_name(dir)));
        end
      end
    end
    $display("NOTE matcher sweep: %0d matchers, %0d flits judged", sweep_matchers, sweep_checked);
  endtask

  // A case once more from a reset with both locks low: the run's own with its directions swapped,
  // or another case
  bit again_swap = 1'b1;

  task automatic play_again(string folder, bit swap);
    if (swap) begin
      $display("NOTE %s: the case again with directions A and B swapped", test_name);
    end else begin
      $display("NOTE %s: the case %s next", test_name, folder);
    end
    @(negedge clk);
    lock_a_level = 1'b0;
    lock_b_level = 1'b0;
    repeat (40) @(negedge clk);
    monitor_enable = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    swapped = swap;
    load_case(folder);
    for (int dir = 0; dir < 2; dir++) begin
      beat_count[dir] = 0;
      expect_pointer[dir] = 0;
      traced_flits[dir] = 0;
      mode[dir] = MODE_STRICT;
    end
    fire_count = 0;
    point_count = 0;
    written_count = 0;
    trig_out_mask = 4'h0;
    traffic_started = 1'b0;
    program_done = 1'b0;
    restart_a = 1'b1;
    restart_b = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    release_core_reset();
    monitor_enable = 1'b1;
    wait_core_ready(swap ? "swapped directions" : folder);
    run_program();
    wait_traffic_end();
    check_triggers(1'b1);
    for (int dir = 0; dir < 2; dir++) begin
      $display("NOTE %s trace %s: %0d flits traced, %0d expected", swap ? "swapped" : folder, direction_name(dir),
               traced_flits[dir], expect_flits[dir]);
    end
  endtask

  // Lock loss with training. The PHY may send sideband messages and change its static
  // configuration while lock is low; these runs make it do so and check the direction after relock.

  localparam int RELOCK_RETRAIN_LOW = 0;
  localparam int RELOCK_MAP_LOW = 1;
  localparam int RELOCK_NEW_MAP = 2;
  localparam int RELOCK_CASE_MAP = 3;
  localparam int RELOCK_IN_FLIT = 4;

  function automatic string relock_text(int scenario);
    case (scenario)
      RELOCK_RETRAIN_LOW: return "retrain exit while lock is low";
      RELOCK_MAP_LOW: return "new repair and a map update back to the case's map while lock is low";
      RELOCK_NEW_MAP: return "new width, repair and skew";
      RELOCK_CASE_MAP: return "back to the case's configuration";
      default: return "lock lost in mid-flit, idle words after relock";
    endcase
  endfunction

  function automatic logic [179:0] case_skew(int dir);
    return cfg_lines[3 * dir];
  endfunction

  function automatic logic [13:0] case_map(int dir);
    return {cfg_lines[3 * dir + 1][1:0], cfg_lines[3 * dir + 2][11:0]};
  endfunction

  // A direction given its retrain exit while lock was low must be synchronized again
  bit relock_resync_due [2] = '{1'b0, 1'b0};

  // The configuration that a retrain leaves at the PHY's outputs
  logic [179:0] relock_skew [2];
  logic [13:0] relock_map [2];

  task automatic train_to(int dir, logic [179:0] skew, logic [13:0] map, realtime delay);
    relock_skew[dir] = skew;
    relock_map[dir] = map;
    if (dir == 0) begin
      training_cfg_a_skew = skew;
      training_cfg_a_width = map[13:12];
      training_cfg_a_repair = map[11:0];
      training_cfg_a_delay = delay;
      training_cfg_a_valid = 1'b1;
    end else begin
      training_cfg_b_skew = skew;
      training_cfg_b_width = map[13:12];
      training_cfg_b_repair = map[11:0];
      training_cfg_b_delay = delay;
      training_cfg_b_valid = 1'b1;
    end
  endtask

  task automatic training_message(int dir, logic [63:0] message, realtime at);
    if (dir == 0) begin
      training_sideband_a[training_sideband_count_a] = message;
      training_sideband_time_a[training_sideband_count_a] = at;
      training_sideband_count_a = training_sideband_count_a + 1;
    end else begin
      training_sideband_b[training_sideband_count_b] = message;
      training_sideband_time_b[training_sideband_count_b] = at;
      training_sideband_count_b = training_sideband_count_b + 1;
    end
  endtask

  task automatic set_drop_retrain(int dir, logic value);
    if (dir == 0) begin
      drop_retrain_a = value;
    end else begin
      drop_retrain_b = value;
    end
  endtask

  task automatic set_hold(int dir, logic value);
    if (dir == 0) begin
      hold_a = value;
    end else begin
      hold_b = value;
    end
  endtask

  task automatic set_lock(int dir, logic value);
    if (dir == 0) begin
      lock_a_level = value;
    end else begin
      lock_b_level = value;
    end
  endtask

  // Valid lane code of stream word `index` after deskew with the case's select
  function automatic logic [7:0] deskewed_code(int dir, int index);
    logic [23:0] window;
    logic [287:0] word;
    int select;
    select = int'(case_skew(dir)[34*5 +: 5]);
    if (select > 16) begin
      select = 16;
    end
    window = '0;
    for (int i = index - 2; i <= index; i++) begin
      word = i >= 0 ? lane_word(dir, i) : '0;
      window = {word[34*8 +: 8], window[23:8]};
    end
    return window[select +: 8];
  endfunction

  task automatic check_map(int dir, logic [13:0] expected, string context_text);
    logic [31:0] map;
    ahb_read_value(dir == 0 ? REG_MAP_A : REG_MAP_B, map, context_text);
    if (map[13:0] != expected) begin
      fail($sformatf("%s: MAP_%s reads width %b repair %h, expected width %b repair %h", context_text,
                     direction_name(dir), map[13:12], map[11:0], expected[13:12], expected[11:0]));
    end else begin
      $display("NOTE %s: MAP_%s reads width %b repair %h", context_text, direction_name(dir), map[13:12], map[11:0]);
    end
  endtask

  // The stream played again after relock carries no retrain exit of its own, since one came
  // while lock was low: synchronized flits are right from the restart on
  task automatic restart_without_retrain(int dir);
    int retrain_index;
    retrain_index = retrain_exit_after(dir, -1);
    set_drop_retrain(dir, 1'b1);
    restart_stream(dir);
    window_retrain_index[dir] = 0;
    fork
      begin
        while (restart_count_of(dir) < window_restart[dir] || stream_index(dir) <= retrain_index + 1) begin
          @(negedge clk);
        end
        set_drop_retrain(dir, 1'b0);
      end
    join_none
  endtask

  task automatic relock_event(int dir, int length_ns, int scenario);
    longint start_ts;
    realtime start_time;
    int relock_cycle;
    logic [31:0] framing_before;
    logic [31:0] framing_after;
    logic [11:0] framing_address;
    // A stream that has ended is played again first, so that the loss comes in mid-traffic. It
    // starts again through a plain lock loss that trains to the case's configuration, since the
    // map at its end may be one that a message set.
    if (stream_index(dir) >= (dir == 0 ? words_a : words_b)) begin
      train_to(dir, case_skew(dir), case_map(dir), 0.0);
      lock_event(dir, 100, CLOCK_RUNNING);
      while (restart_count_of(dir) < window_restart[dir] || stream_index(dir) < 300) begin
        @(negedge clk);
      end
    end
    $display("NOTE lock %s low for %0d ns at word cycle %0d (stream word %0d): %s", direction_name(dir), length_ns,
             current_word_cycle(dir), stream_index(dir), relock_text(scenario));
    disrupted = 1'b1;
    framing_address = (dir == 0 ? REG_COUNTERS_A : REG_COUNTERS_B) + 12'd36;

    // In mid-flit: a few words into a flit of the stream, with the framing errors counted so far
    if (scenario == RELOCK_IN_FLIT) begin
      ahb_read_value(framing_address, framing_before, "relock: framing errors before the loss");
      while (!(deskewed_code(dir, stream_index(dir) - 2) == 8'h0F && deskewed_code(dir, stream_index(dir) + 3) == 8'hFF)) begin
        @(negedge clk);
      end
    end

    @(negedge clk);
    start_ts = cycle_ts;
    start_time = $realtime;
    set_lock(dir, 1'b0);
    open_window(dir, start_ts + 40);
    case (scenario)
      RELOCK_RETRAIN_LOW: begin
        training_message(dir, {8'hA3, 56'd0}, start_time + length_ns * 500.0);
        relock_resync_due[dir] = 1'b1;
      end
      RELOCK_MAP_LOW: begin
        train_to(dir, case_skew(dir), {case_map(dir)[13:12], 12'h025}, 0.0);
        training_message(dir, {8'hA1, 42'd0, case_map(dir)}, start_time + length_ns * 500.0);
      end
      RELOCK_NEW_MAP: begin
        train_to(dir, {case_skew(dir)[174:0], case_skew(dir)[179:175]}, dir == 0 ? 14'h1023 : 14'h2000, 200000.0);
      end
      RELOCK_CASE_MAP: begin
        train_to(dir, case_skew(dir), case_map(dir), 200000.0);
      end
      default: begin
      end
    endcase
    #(start_time + length_ns * 1000.0 - $realtime);

    // Relock
    @(negedge clk);
    case (scenario)
      RELOCK_RETRAIN_LOW: restart_without_retrain(dir);
      RELOCK_CASE_MAP: begin
        set_drop_retrain(dir, 1'b0);
        restart_stream(dir);
      end
      RELOCK_IN_FLIT: set_hold(dir, 1'b1);
      default: begin
        set_drop_retrain(dir, 1'b1);
        if (dir == 0) begin
          restart_a = 1'b1;
        end else begin
          restart_b = 1'b1;
        end
      end
    endcase
    set_lock(dir, 1'b1);
    relock_cycle = current_word_cycle(dir);
    repeat (100) @(negedge clk);

    case (scenario)
      RELOCK_MAP_LOW: begin
        // The update marks the first word after relock and is in force from the first flit after it
        while (current_word_cycle(dir) < relock_cycle + 40) begin
          @(negedge clk);
        end
        check_map(dir, case_map(dir), "relock: map update while lock was low");
        while (current_word_cycle(dir) < relock_cycle + 200) begin
          @(negedge clk);
        end
        set_drop_retrain(dir, 1'b0);
        restart_stream(dir);
      end
      RELOCK_NEW_MAP: begin
        check_map(dir, relock_map[dir], "relock: new configuration");
      end
      RELOCK_CASE_MAP: begin
        check_map(dir, case_map(dir), "relock: configuration of the case again");
      end
      RELOCK_IN_FLIT: begin
        // Idle words only until the counter is read; no flit may start in them
        while (current_word_cycle(dir) < relock_cycle + 400) begin
          @(negedge clk);
        end
        ahb_read_value(framing_address, framing_after, "relock: framing errors after the loss");
        if (framing_after != framing_before) begin
          fail($sformatf("relock %s: %0d framing errors counted across a lock loss in mid-flit followed by idle words",
                         direction_name(dir), framing_after - framing_before));
        end else begin
          $display("NOTE relock %s: no framing error across the lock loss in mid-flit", direction_name(dir));
        end
        set_hold(dir, 1'b0);
        restart_stream(dir);
      end
      default: begin
      end
    endcase
  endtask

  task automatic relock_end_checks();
    for (int dir = 0; dir < 2; dir++) begin
      if (relock_resync_due[dir] && mode[dir] != MODE_STRICT) begin
        fail($sformatf("relock %s: no synchronized flit after the retrain exit sent while lock was low",
                       direction_name(dir)));
      end
    end
  endtask

  // Plans the lock losses with training. The sign-off run reset_lock takes all of them after its
  // own, since the bench is held to twelve runs; relock_message, relock_map and relock_deskew run
  // each group alone.
  task automatic plan_relock_events();
    bit every;
    every = test_name == "reset_lock";
    if (every || test_name == "relock_message") begin
      add_event(EVENT_RELOCK, 0, -1, 1000, CLOCK_RUNNING, words_a * 3 / 10, 45);
      relock_scenario[event_count - 1] = RELOCK_RETRAIN_LOW;
      add_event(EVENT_RELOCK, 1, -1, 1000, CLOCK_RUNNING, 100, 20);
      relock_scenario[event_count - 1] = RELOCK_MAP_LOW;
    end
    if (every || test_name == "relock_map") begin
      add_event(EVENT_RELOCK, 0, -1, 1000, CLOCK_RUNNING, words_a * 2 / 10, 45);
      relock_scenario[event_count - 1] = RELOCK_NEW_MAP;
      add_event(EVENT_RELOCK, 0, -1, 1000, CLOCK_RUNNING, 300, 17);
      relock_scenario[event_count - 1] = RELOCK_CASE_MAP;
      add_event(EVENT_RELOCK, 1, -1, 600, CLOCK_RUNNING, 100, 30);
      relock_scenario[event_count - 1] = RELOCK_NEW_MAP;
      add_event(EVENT_RELOCK, 1, -1, 600, CLOCK_RUNNING, 300, 51);
      relock_scenario[event_count - 1] = RELOCK_CASE_MAP;
    end
    if (every || test_name == "relock_deskew") begin
      add_event(EVENT_RELOCK, 0, -1, 500, CLOCK_RUNNING, words_a * 3 / 10, 40);
      relock_scenario[event_count - 1] = RELOCK_IN_FLIT;
      add_event(EVENT_RELOCK, 1, -1, 500, CLOCK_RUNNING, 100, 20);
      relock_scenario[event_count - 1] = RELOCK_IN_FLIT;
    end
  endtask

  // Test sequences

  task automatic reset_start();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    release_core_reset();
    monitor_enable = 1'b1;
    wait_core_ready("start");
    ahb_read_check(REG_ID, ID_VALUE, '1, "start");
    $display("NOTE AHB: a read of ID took %0d wait states", last_waits);
  endtask

  task automatic wait_traffic_end();
    realtime limit;
    bit complete;
    logic [271:0] first;
    // All words presented, every expected flit traced, and then a quiet trace
    while (stream_index(0) < words_a + 8 || stream_index(1) < words_b + 8 || !events_done()) begin
      @(negedge hclk);
    end
    complete = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 40000 && !complete; wait_cycle++) begin
      @(negedge clk);
      complete = expect_pointer[0] >= expect_flits[0] && expect_pointer[1] >= expect_flits[1] &&
                 beat_count[0] == 0 && beat_count[1] == 0;

      // Flits dropped at the end of a backpressure run leave the stream short
      if (mode[0] == MODE_SKIP && mode[1] == MODE_SKIP && beat_count[0] == 0 && beat_count[1] == 0 &&
          run_cycles - last_beat_cycle > 3000) begin
        complete = 1'b1;
      end
    end
    if (!complete) begin
      for (int dir = 0; dir < 2; dir++) begin
        if (expect_pointer[dir] < expect_flits[dir]) begin
          first = expected_beat(dir, 9 * expect_pointer[dir]);
          fail($sformatf("trace %s: stream ended after %0d traced flits; expected flit %0d of %0d (seq %h) never came",
                         direction_name(dir), traced_flits[dir], expect_pointer[dir], expect_flits[dir],
                         first[263:256]));
        end
        if (beat_count[dir] != 0) begin
          fail($sformatf("trace %s: stream ended inside a flit after %0d beats", direction_name(dir), beat_count[dir]));
        end
      end
    end
    repeat (2000) @(negedge clk);
  endtask

  task automatic run_case_test();
    string folder;
    folder = {`D2D_CASES, "/", test_name};
    if (!file_exists({folder, "/cfg.hex"}) && test_name == "backpressure") begin
      note("backpressure has no case folder of its own, the wrap case is played");
      folder = {`D2D_CASES, "/wrap"};
    end
    if (!file_exists({folder, "/cfg.hex"}) &&
        (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_lock")) begin
      note($sformatf("%s has no case folder of its own, the workload case is played", test_name));
      folder = {`D2D_CASES, "/workload"};
    end
    if (!file_exists({folder, "/cfg.hex"}) && test_name.substr(0, 5) == "relock") begin
      folder = {`D2D_CASES, "/workload"};
    end
    load_case(folder);
    framing_phase = test_name == "framing";
    if (test_name == "peak") begin
      wclk_a_period = period_ns * 1000.0;
      wclk_b_period = period_ns * 1000.0;
    end
    for (int dir = 0; dir < 2; dir++) begin
      mode[dir] = test_name == "backpressure" ? MODE_SKIP : MODE_STRICT;
      ready_state[dir] = seed * 32'd2654435761 + dir;
    end
    plan_events();
    reset_start();
    if (test_name == "backpressure") begin
      backpressure_active = 1'b1;
    end
    fork
      begin
        run_program();
        while (!events_done()) begin
          @(negedge hclk);
          run_due_events();
        end
      end
    join_none
    wait_traffic_end();
    wait (program_done);

    // Figures and end checks
    if (test_name == "backpressure") begin
      check_drop_counters();
    end
    check_triggers(test_name != "backpressure" && !disrupted);
    relock_end_checks();
    if (test_name == "ahbcsr") begin
      run_step(STEP_TRANSFER_RULES);
      run_step(STEP_CROSS_TRIGGER);
    end
    if (test_name == "wrap") begin
      run_step(STEP_MATCHER_SWEEP);
    end
    if (test_name == "framing") begin
      framing_end_checks();
    end
    if (test_name == "repair") begin
      case_dir = folder;
      run_step(STEP_SWAPPED);
    end
    for (int dir = 0; dir < 2; dir++) begin
      if (partial_flits_cut[dir] != 0) begin
        note($sformatf("trace %s: %0d flits cut by the core reset", direction_name(dir), partial_flits_cut[dir]));
      end
      $display("NOTE trace %s: %0d flits traced, %0d expected, %0d sent", direction_name(dir), traced_flits[dir],
               expect_flits[dir], flits_sent[dir]);
      if (window_active[dir]) begin
        $display("NOTE trace %s: %0d unsynchronized flits traced after the disruptions", direction_name(dir),
                 unsync_in_window[dir]);
        if (test_name == "reset_lock" && unsync_in_window[dir] == 0) begin
          fail($sformatf("reset_lock: no unsynchronized flit of %s was traced, so the marking went unchecked",
                         direction_name(dir)));
        end
      end
    end
    $display("FIGURE cycles %0d", run_cycles);
    if (test_name == "workload") begin
      if (flits_sent[0] + flits_sent[1] != expect_flits[0] + expect_flits[1]) begin
        note($sformatf("workload: %0d flits sent on the valid lanes, %0d expected in the trace",
                       flits_sent[0] + flits_sent[1], expect_flits[0] + expect_flits[1]));
      end
      $display("FIGURE lost_flits %0d", flits_sent[0] + flits_sent[1] - traced_flits[0] - traced_flits[1]);
      if (flits_sent[0] + flits_sent[1] - traced_flits[0] - traced_flits[1] != 0) begin
        fail("workload: flits were lost at line rate");
      end
    end
    if (test_name == "peak") begin
      real worst;
      real per_flit;
      worst = 0.0;
      for (int dir = 0; dir < 2; dir++) begin
        if (traced_flits[dir] < 2) begin
          fail($sformatf("peak: %0d flits kept in %s, too few to measure", traced_flits[dir], direction_name(dir)));
        end else begin
          per_flit = real'(last_ts[dir] - first_ts[dir]) / (2.0 * real'(traced_flits[dir] - 1));
          $display("NOTE peak %s: %0d kept flits, timestamps %0d to %0d, %.3f cycles per flit", direction_name(dir),
                   traced_flits[dir], first_ts[dir], last_ts[dir], per_flit);
          $display("NOTE peak %s: closest kept flits %0d cycles apart", direction_name(dir), min_spacing[dir]);
          if (close_pairs[dir] != 0) begin
            note($sformatf("peak %s: %0d pairs of kept flits are neighbours, so the case does not keep exactly every second flit and the figure reads low",
                           direction_name(dir), close_pairs[dir]));
          end
          if (min_spacing[dir] < 8) begin
            fail($sformatf("peak %s: two flits of one direction left the descrambler %0d cycles apart, less than a flit's 8 beats",
                           direction_name(dir), min_spacing[dir]));
          end
          if (per_flit > worst) begin
            worst = per_flit;
          end
        end
      end
      $display("FIGURE peak_cycles_per_flit %.2f", worst);
      if (worst > 8.0) begin
        fail($sformatf("peak: %.2f cycles per flit, more than 8.0", worst));
      end
    end

    // After the figures, so that they stay those of the case
    if (test_name == "ahbcsr") begin
      reset_in_pulse();

      // Then the framing case from a reset: broken valid-lane codes in both directions, every flit
      // traced and compared
      case_dir = {`D2D_CASES, "/framing"};
      again_swap = 1'b0;
      framing_phase = 1'b1;
      run_step(STEP_SWAPPED);
      framing_end_checks();
    end
    if (test_name == "peak") begin
      run_step(STEP_PEAK_RESET);
    end
  endtask

  task automatic framing_end_checks();
    for (int dir = 0; dir < 2; dir++) begin
      $display("NOTE framing %s: %0d synchronized flits traced", direction_name(dir), framing_sync_flits[dir]);
      if (framing_sync_flits[dir] == 0) begin
        fail($sformatf("framing: no synchronized flit of %s was traced, so the broken flits went unchecked",
                       direction_name(dir)));
      end
    end
  endtask

  // A core reset in the middle of an xtrig_out pulse; the monitor of xtrig_out in the core
  // reset checks that the output is low from the first cycle of the reset
  task automatic reset_in_pulse();
    string context_text;
    context_text = "core reset in an xtrig_out pulse";
    input_trigger_phase = 1'b1;
    ahb_write(REG_CTRL, 32'h0, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_STAGE, 32'h1 << 16, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_COUNT, 32'd1, RESP_OKAY, context_text);
    ahb_write(REG_TRIG_OUT, 32'hF, RESP_OKAY, context_text);
    ahb_write(REG_CTRL, 32'h1, RESP_OKAY, context_text);
    pulse_xtrig(4'h1, 1);
    for (int wait_cycle = 0; wait_cycle < 20 && xtrig_out == 4'h0; wait_cycle++) begin
      @(negedge clk);
    end
    if (xtrig_out == 4'h0) begin
      fail($sformatf("%s: no xtrig_out pulse after the xtrig_in event", context_text));
    end
    repeat (3) @(negedge clk);
    $display("NOTE %s: rst_n falls at %0t with xtrig_out %h", context_text, $realtime, xtrig_out);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    release_core_reset();
    wait_core_ready(context_text);
    input_trigger_phase = 1'b0;
  endtask

  // A core reset with lock high and the word clocks at the core period, as the peak run has them.
  // Both word domains then leave reset before the core's first sample of them, so each lane FIFO
  // must read from the first word written after the reset. The PHY starts the peak_reset case's
  // streams as the reset ends; their retrain exits and first flits lie in the first 128 words, the
  // first lap of the write pointer, and every flit is traced and compared.
  task automatic peak_reset_checks();
    string context_text;
    int release_cycle [2];
    int first_flit [2];
    int restarts [2];
    bit writes_checked;
    context_text = "core reset at the peak word clock";
    $display("NOTE %s: the case %s/peak_reset, word clocks %.1f/%.1f ps", context_text, `D2D_CASES,
             wclk_a_period, wclk_b_period);

    // The case's static configuration changes while lock is low, inside the core reset
    @(negedge clk);
    hold_a = 1'b1;
    hold_b = 1'b1;
    rst_n = 1'b0;
    lock_a_level = 1'b0;
    lock_b_level = 1'b0;
    repeat (4) @(negedge clk);
    load_case({`D2D_CASES, "/peak_reset"});
    for (int dir = 0; dir < 2; dir++) begin
      beat_count[dir] = 0;
      expect_pointer[dir] = 0;
      traced_flits[dir] = 0;
      mode[dir] = MODE_STRICT;
      relaxed[dir] = 1'b0;
      relaxed_trigger[dir] = 1'b0;
      restarts[dir] = restart_count_of(dir);
      first_flit[dir] = -1;
      for (int i = 0; i < (dir == 0 ? words_a : words_b) && first_flit[dir] < 0; i++) begin
        if (deskewed_code(dir, i) == 8'h0F) begin
          first_flit[dir] = i;
        end
      end
    end
    fire_count = 0;
    point_count = 0;
    written_count = 0;
    trig_out_mask = 4'h0;
    program_done = 1'b0;
    repeat (4) @(negedge clk);
    lock_a_level = 1'b1;
    lock_b_level = 1'b1;
    repeat (20) @(negedge clk);

    // Release, and the streams from the next word clock edge on
    release_core_reset();
    release_cycle[0] = word_cycle_a;
    release_cycle[1] = word_cycle_b;
    restart_a = 1'b1;
    restart_b = 1'b1;
    hold_a = 1'b0;
    hold_b = 1'b0;
    wait_core_ready(context_text);

    // The filter writes come first and must end before the first flits, which must lie in the
    // first lap of the write pointer
    writes_checked = 1'b0;
    for (int i = 0; i < program_length; i++) begin
      if (program_ops[i][63:56] == 8'd5 && !writes_checked) begin
        writes_checked = 1'b1;
        for (int dir = 0; dir < 2; dir++) begin
          $display("NOTE %s: stream %s from word cycle %0d (release at %0d), filter written at stream word %0d, first flit deskewed at word %0d",
                   context_text, direction_name(dir), dir == 0 ? stream_start_a : stream_start_b, release_cycle[dir],
                   stream_index(dir), first_flit[dir]);
          if (restart_count_of(dir) != restarts[dir] + 1 ||
              (dir == 0 ? stream_start_a : stream_start_b) > release_cycle[dir] + 2) begin
            fail($sformatf("%s: stream %s did not start within 2 word cycles of the release", context_text,
                           direction_name(dir)));
          end
          if (first_flit[dir] < 0 || first_flit[dir] + 16 > 128) begin
            fail($sformatf("%s: the case's first flit of %s is deskewed at word %0d, so fewer than two of its flits lie in the first lap of the write pointer",
                           context_text, direction_name(dir), first_flit[dir]));
          end
          if (stream_index(dir) + 8 > first_flit[dir]) begin
            fail($sformatf("%s: the filter writes ended at stream word %0d of %s, too close to its first flit at %0d",
                           context_text, stream_index(dir), direction_name(dir), first_flit[dir]));
          end
        end
      end
      run_op(i);
    end
    program_done = 1'b1;
    if (!writes_checked) begin
      fail($sformatf("%s: the case's program has no wait, so the timing of its filter writes went unchecked", context_text));
    end
    wait_traffic_end();
    check_triggers(1'b1);
    for (int dir = 0; dir < 2; dir++) begin
      $display("NOTE %s trace %s: %0d flits traced, %0d expected", context_text, direction_name(dir),
               traced_flits[dir], expect_flits[dir]);
    end
  endtask

  task automatic run_scanlock_test();
    logic [31:0] status;
    logic [31:0] rdata;
    int response;
    int unsigned pattern;
    if (file_exists({`D2D_CASES, "/scanlock/cfg.hex"})) begin
      load_case({`D2D_CASES, "/scanlock"});
    end
    watchdog_armed = 1'b1;
    reset_start();

    // Functional mode with lock low: both word domains in reset
    repeat (40) @(negedge clk);
    ahb_read_value(REG_STATUS, status, "scanlock: STATUS in functional mode");
    if (status[6:5] != 2'b11) begin
      fail($sformatf("scanlock: STATUS %h with lock low in functional mode, expected both word domains in reset", status));
    end

    // The lane maps load from the PHY's static outputs after a core reset and after a
    // word reset (a lock pulse); two sets of values give every field bit both levels
    ahb_read_check(REG_MAP_A, {18'h0, d2d_bench_pkg::cfg_a_width, d2d_bench_pkg::cfg_a_repair}, 32'h3FFF,
                   "scanlock: MAP_A from the PHY");
    ahb_read_check(REG_MAP_B, {18'h0, d2d_bench_pkg::cfg_b_width, d2d_bench_pkg::cfg_b_repair}, 32'h3FFF,
                   "scanlock: MAP_B from the PHY");
    d2d_bench_pkg::cfg_a_width = 2'b01;
    d2d_bench_pkg::cfg_a_repair = 12'hA66;
    d2d_bench_pkg::cfg_b_width = 2'b10;
    d2d_bench_pkg::cfg_b_repair = 12'h9A9;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    release_core_reset();
    wait_core_ready("scanlock: static map after a core reset");
    ahb_read_check(REG_MAP_A, 32'h1A66, 32'h3FFF, "scanlock: MAP_A after a core reset");
    ahb_read_check(REG_MAP_B, 32'h29A9, 32'h3FFF, "scanlock: MAP_B after a core reset");
    d2d_bench_pkg::cfg_a_width = 2'b10;
    d2d_bench_pkg::cfg_a_repair = 12'h9A9;
    d2d_bench_pkg::cfg_b_width = 2'b01;
    d2d_bench_pkg::cfg_b_repair = 12'hA66;
    @(negedge clk);
    lock_a_level = 1'b1;
    lock_b_level = 1'b1;
    repeat (40) @(negedge clk);
    lock_a_level = 1'b0;
    lock_b_level = 1'b0;
    repeat (40) @(negedge clk);
    ahb_read_check(REG_MAP_A, 32'h29A9, 32'h3FFF, "scanlock: MAP_A after a lock pulse");
    ahb_read_check(REG_MAP_B, 32'h1A66, 32'h3FFF, "scanlock: MAP_B after a lock pulse");
    ahb_read_value(REG_STATUS, status, "scanlock: STATUS after the lock pulse");
    if (status[6:5] != 2'b11) begin
      fail($sformatf("scanlock: STATUS %h after the lock pulse, expected both word domains in reset", status));
    end

    // Test mode (capture) with lock low: lock is ignored, the word domains leave reset
    @(negedge clk);
    test_mode = 1'b1;
    repeat (40) @(negedge clk);
    ahb_read_value(REG_STATUS, status, "scanlock: STATUS in test mode");
    if (status[6:5] != 2'b00) begin
      fail($sformatf("scanlock: STATUS %h in test mode with lock low, expected no word domain in reset", status));
    end

    // The reset synchronizers of the marker crossings pass rst_n in test mode as well, so with
    // rst_n high a map update message marks a word, and the map switches at the next first-word
    // code among the words that the PHY shows while lock is low
    training_message(0, {8'hA1, 42'd0, 2'b00, 12'h02B}, $realtime);
    training_message(1, {8'hA1, 42'd0, 2'b00, 12'h025}, $realtime);
    for (int poll = 0; poll < 40; poll++) begin
      repeat (100) @(negedge clk);
      ahb_read_value(REG_MAP_A, rdata, "scanlock: MAP_A in test mode");
      ahb_read_value(REG_MAP_B, status, "scanlock: MAP_B in test mode");
      if (rdata[13:0] == 14'h002B && status[13:0] == 14'h0025) begin
        $display("NOTE scanlock: map update messages applied in test mode after %0d cycles", 100 * (poll + 1));
        break;
      end
    end
    if (rdata[13:0] != 14'h002B || status[13:0] != 14'h0025) begin
      fail($sformatf("scanlock: MAP_A %h and MAP_B %h 4000 cycles after map update messages in test mode, expected 002b and 0025",
                     rdata[13:0], status[13:0]));
    end

    // Shift: the RTL has no chains, so nothing is expected at scan_out
    monitor_enable = 1'b0;
    scan_en = 1'b1;
    pattern = 32'hACE1_0001;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      pattern = pattern * 32'd1664525 + 32'd1013904223;
      scan_in = pattern[23:8];
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    test_mode = 1'b0;
    note("scanlock: the scan chains are stitched only in the netlist; in RTL this run checks the word-domain reset release and the marker crossings in test mode and the recovery after it, not a pattern at scan_out");

    // Back to functional mode through both resets, since a netlist's chains have shifted
    // every flop. The fabric leaves reset first, with an access in its first cycle that
    // must end in ERROR after the fabric's wait, since the core is still in reset.
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    ahb_transfer(1'b0, REG_ID, '0, HOOK_NONE, 1'b1, response, rdata);
    if (response != RESP_ERROR) begin
      fail($sformatf("scanlock: access in the first cycle after the fabric reset, with the core in reset, answered %s",
                     response_name(response)));
    end
    $display("NOTE scanlock: access after the fabric reset with the core in reset: %s after %0d wait states",
             response_name(response), last_waits);
    repeat (10) @(negedge clk);
    release_core_reset();
    monitor_enable = 1'b1;
    wait_core_ready("scanlock: after test mode");
    repeat (40) @(negedge clk);
    ahb_read_value(REG_STATUS, status, "scanlock: STATUS after test mode");
    if (status[6:5] != 2'b11) begin
      fail($sformatf("scanlock: STATUS %h after test mode with lock low, expected both word domains in reset", status));
    end
    ahb_read_check(REG_CTRL, 32'h0, '1, "scanlock: CTRL after the reset");
    repeat (200) @(negedge clk);
    $display("FIGURE cycles %0d", run_cycles);
  endtask

  // Sequences that one run alone plays, each in a process of its own: Verilator builds each
  // process as a function, and gcc takes far longer over one large function than over the
  // same code in several
  localparam int STEP_TRANSFER_RULES = 0;
  localparam int STEP_CROSS_TRIGGER = 1;
  localparam int STEP_MATCHER_SWEEP = 2;
  localparam int STEP_SWAPPED = 3;
  localparam int STEP_SCANLOCK = 4;
  localparam int STEP_PEAK_RESET = 5;
  bit step_start [6] = '{6{1'b0}};
  bit step_done [6] = '{6{1'b0}};

  task automatic run_step(int step);
    step_start[step] = 1'b1;
    wait (step_done[step]);
  endtask

  initial begin
    wait (step_start[STEP_TRANSFER_RULES]);
    transfer_rule_checks();
    step_done[STEP_TRANSFER_RULES] = 1'b1;
  end

  initial begin
    wait (step_start[STEP_CROSS_TRIGGER]);
    cross_trigger_checks();
    step_done[STEP_CROSS_TRIGGER] = 1'b1;
  end

  initial begin
    wait (step_start[STEP_MATCHER_SWEEP]);
    matcher_sweep();
    step_done[STEP_MATCHER_SWEEP] = 1'b1;
  end

  initial begin
    wait (step_start[STEP_SWAPPED]);
    play_again(case_dir, again_swap);
    step_done[STEP_SWAPPED] = 1'b1;
  end

  initial begin
    wait (step_start[STEP_SCANLOCK]);
    run_scanlock_test();
    step_done[STEP_SCANLOCK] = 1'b1;
  end

  initial begin
    wait (step_start[STEP_PEAK_RESET]);
    peak_reset_checks();
    step_done[STEP_PEAK_RESET] = 1'b1;
  end

  // Watchdog
  initial begin
    realtime limit;
    #(1.0);
    wait (watchdog_armed);
    limit = 60000000.0;
    if (has_case) begin
      limit = real'(words_a > words_b ? words_a : words_b) * (wclk_a_period > wclk_b_period ? wclk_a_period : wclk_b_period) +
              80000000.0;
    end
    #(limit);
    abort_run($sformatf("watchdog: test %s not finished after %0t", test_name, limit));
  end

  // Main
  initial begin
    $timeformat(-12, 0, " ps", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int dir = 0; dir < 2; dir++) begin
      beat_count[dir] = 0;
      expect_pointer[dir] = 0;
      traced_flits[dir] = 0;
      mode[dir] = MODE_STRICT;
      relaxed[dir] = 1'b0;
      relaxed_trigger[dir] = 1'b0;
      skipped_since_kept[dir] = 0;
      skipped_total[dir] = 0;
      stalled[dir] = 1'b0;
      window_active[dir] = 1'b0;
      window_end[dir] = -1;
      partial_flits_cut[dir] = 0;
      close_pairs[dir] = 0;
      unsync_in_window[dir] = 0;
      framing_sync_flits[dir] = 0;
      min_spacing[dir] = -1;
      expect_flits[dir] = 0;
      flits_sent[dir] = 0;
      ready_segment[dir] = -1;
      ready_left[dir] = 0;
    end
    $display("NOTE test %s, clk period %.4f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload", "peak", "repair", "replay", "deskew", "ahbcsr", "framing", "wrap", "backpressure",
      "reset_core", "reset_fabric", "reset_lock": run_case_test();
      "scanlock": run_step(STEP_SCANLOCK);
      "relock_message", "relock_map", "relock_deskew": run_case_test();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
