// Four-state run from an unknown start: no control output may be X once reset has acted
module d2dcap_xcheck_tb;

  timeunit 1ps;
  timeprecision 100fs;

  import d2d_bench_pkg::*;

  localparam realtime CLK_HALF = 370.35;
  localparam realtime HCLK_HALF = 1250.0;
  localparam int CORE_CHECK_EDGE = 6;
  localparam int FABRIC_CHECK_EDGE = 4;
  localparam int TRAFFIC_WORDS = 3000;
  localparam int MAX_ERRORS_SHOWN = 20;

  logic clk = 1'b0;
  logic rst_n;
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
  logic hresetn;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bad inputs for the run script's negative runs: a reset that never comes
  bit skip_core_reset = 1'b0;
  bit skip_fabric_reset = 1'b0;
  int errors = 0;
  int checked_core = 0;
  int checked_fabric = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  int trace_beats [2];
  int xtrig_cycles = 0;

  initial begin
    #(211.0);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    #(500.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  task automatic report(string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("XCHECK ERROR [%0t] %s", $realtime, message);
    end
  endtask

  // Control outputs of the core domain, judged from the sixth clk edge on
  always @(negedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges >= CORE_CHECK_EDGE) begin
      checked_core = checked_core + 1;
      if ($isunknown(trc_a_valid)) report("trc_a_valid is X");
      if ($isunknown(trc_b_valid)) report("trc_b_valid is X");
      if ($isunknown(xtrig_out)) report($sformatf("xtrig_out is %b", xtrig_out));
      if (trc_a_valid === 1'b1 && $isunknown(trc_a_tag)) report($sformatf("trc_a_tag %h with trc_a_valid high", trc_a_tag));
      if (trc_b_valid === 1'b1 && $isunknown(trc_b_tag)) report($sformatf("trc_b_tag %h with trc_b_valid high", trc_b_tag));
      if (trc_a_valid === 1'b1 && trc_a_ready) trace_beats[0] = trace_beats[0] + 1;
      if (trc_b_valid === 1'b1 && trc_b_ready) trace_beats[1] = trace_beats[1] + 1;
      if (xtrig_out !== 4'h0) xtrig_cycles = xtrig_cycles + 1;
    end
  end

  // Control outputs of the fabric domain, judged from the fourth hclk edge on
  always @(negedge hclk) begin
    fabric_edges = fabric_edges + 1;
    if (fabric_edges >= FABRIC_CHECK_EDGE) begin
      checked_fabric = checked_fabric + 1;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout is X");
      if ($isunknown(ahb_hresp)) report("ahb_hresp is X");
    end
  end

  // Trace writer ready: a fixed irregular pattern
  int unsigned ready_state = 32'h1234_5678;
  always @(negedge clk) begin
    ready_state = ready_state * 32'd1664525 + 32'd1013904223;
    trc_a_ready <= ready_state[20:18] != 3'd0;
    trc_b_ready <= ready_state[24:22] != 3'd0;
  end

  // One AHB-Lite transfer; waits out the wait states and an ERROR's two cycles
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    int cycles;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && cycles < 200) begin
      @(negedge hclk);
      cycles = cycles + 1;
    end
  endtask

  // Sideband and lane streams from the workload case, as the main bench loads them
  task automatic load_streams();
    logic [179:0] cfg_lines [8];
    logic [95:0] entry;
    $readmemh("tests/cases/workload/cfg.hex", cfg_lines);
    d2d_bench_pkg::cfg_a_skew = cfg_lines[0];
    d2d_bench_pkg::cfg_a_width = cfg_lines[1][1:0];
    d2d_bench_pkg::cfg_a_repair = cfg_lines[2][11:0];
    d2d_bench_pkg::cfg_b_skew = cfg_lines[3];
    d2d_bench_pkg::cfg_b_width = cfg_lines[4][1:0];
    d2d_bench_pkg::cfg_b_repair = cfg_lines[5][11:0];
    $readmemh("tests/cases/workload/lane_a.hex", d2d_bench_pkg::lane_a, 0, TRAFFIC_WORDS - 1);
    $readmemh("tests/cases/workload/lane_b.hex", d2d_bench_pkg::lane_b, 0, TRAFFIC_WORDS - 1);
    $readmemh("tests/cases/workload/sb_a.hex", d2d_bench_pkg::sideband_a);
    $readmemh("tests/cases/workload/sb_b.hex", d2d_bench_pkg::sideband_b);
    words_a = TRAFFIC_WORDS;
    words_b = TRAFFIC_WORDS;
    sideband_count_a = 0;
    sideband_count_b = 0;
    for (int i = 0; i < MAX_SIDEBAND; i++) begin
      entry = d2d_bench_pkg::sideband_a[i];
      if (!$isunknown(entry) && entry[95:64] < TRAFFIC_WORDS && sideband_count_a == i) begin
        sideband_count_a = i + 1;
      end
      entry = d2d_bench_pkg::sideband_b[i];
      if (!$isunknown(entry) && entry[95:64] < TRAFFIC_WORDS && sideband_count_b == i) begin
        sideband_count_b = i + 1;
      end
    end
    $display("NOTE xcheck: %0d lane words and %0d/%0d sideband words a direction from the workload case",
             TRAFFIC_WORDS, sideband_count_a, sideband_count_b);
  endtask

  initial begin
    int cycles;
    trace_beats[0] = 0;
    trace_beats[1] = 0;
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_fabric_reset = $test$plusargs("skip_fabric_reset");
    rst_n = skip_core_reset ? 1'b1 : 1'b0;
    hresetn = skip_fabric_reset ? 1'b1 : 1'b0;
    load_streams();

    // Resets from time 0, fabric released first
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // Locks, then keep every flit and a trigger on matcher 0's first-beat pattern
    repeat (10) @(negedge clk);
    lock_a_level = 1'b1;
    lock_b_level = 1'b1;
    restart_a = 1'b1;
    restart_b = 1'b1;
    repeat (12) @(negedge hclk);
    ahb_transfer(1'b1, 12'h100, 32'h1);
    ahb_transfer(1'b1, 12'h180, 32'h1);
    ahb_transfer(1'b1, 12'h00C, 32'h5);
    ahb_transfer(1'b1, 12'h010, 32'h1);
    ahb_transfer(1'b1, 12'h200, 32'h0000_0107);
    ahb_transfer(1'b1, 12'h004, 32'h3);
    ahb_transfer(1'b0, 12'h008, 32'h0);
    ahb_transfer(1'b0, 12'hFFC, 32'h0);

    // Traffic, then a core reset, a lock loss and a fabric reset in mid-traffic
    repeat (600) @(negedge hclk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge hclk);
    lock_a_level = 1'b0;
    repeat (40) @(negedge clk);
    lock_a_level = 1'b1;
    restart_a = 1'b1;
    repeat (50) @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, 12'h000, 32'h0);
    repeat (600) @(negedge hclk);

    $display("NOTE xcheck: %0d core cycles and %0d fabric cycles judged, %0d/%0d trace beats taken, %0d cycles of xtrig_out",
             checked_core, checked_fabric, trace_beats[0], trace_beats[1], xtrig_cycles);
    if (trace_beats[0] == 0 || trace_beats[1] == 0) begin
      report("no trace beat was taken, so the trace valids were judged at rest only");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
      $error("X on a control output");
    end
    $finish;
  end

endmodule
