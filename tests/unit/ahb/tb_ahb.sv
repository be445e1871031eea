`timescale 1ps / 1ps

// Unit bench of d2d_ahb_slave and d2d_csr with their reset synchronizers. An AHB-Lite master
// checks every register against a model of the map; resets of either side are applied alone in
// the middle of accesses. Clock periods and phase come from plusargs, so that run.sh can cover
// several clock ratios.
module tb_ahb;

  parameter int N_MATCH = 12;

  localparam logic [31:0] ID_VALUE = 32'hD2DC_0001;
  localparam int TIMEOUT_CYCLES = 400;

  // Clocks
  int hclk_period = 2500;
  int clk_period = 741;
  int clk_phase = 137;
  // Start value of the slave's taken_q, state, hreadyout_q and hresp_q flops (test_power_up)
  logic [4:0] power_up = 5'b1_11_0_1;
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("HCLK_PS=%d", hclk_period));
    void'($value$plusargs("CLK_PS=%d", clk_period));
    void'($value$plusargs("CLK_PHASE_PS=%d", clk_phase));
    void'($value$plusargs("POWER_UP=%b", power_up));
    $display("tb_ahb: hclk %0d ps, clk %0d ps, clk phase %0d ps, N_MATCH %0d, power-up state %05b", hclk_period, clk_period, clk_phase, N_MATCH, power_up);
    fork
      forever begin
        #(hclk_period / 2) hclk = ~hclk;
      end
      begin
        #(clk_phase);
        forever begin
          #(clk_period / 2) clk = ~clk;
        end
      end
    join_none
  end

  // Resets
  logic hresetn = 1'b0;
  logic rst_pin_n = 1'b0;
  logic fabric_rst_n;
  logic core_rst_n;

  d2d_rst_sync u_fabric_rst (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (fabric_rst_n)
  );

  d2d_rst_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // AHB-Lite master signals
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        other_slave_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  // Handshake
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        core_ready;

  // Core-side inputs and outputs
  logic                              scan_en = 1'b0;
  d2d_pkg::dir_cfg_t                 cfg_a;
  d2d_pkg::dir_cfg_t                 cfg_b;
  d2d_pkg::match_cfg_t [N_MATCH-1:0] match_cfg;
  d2d_pkg::trig_cfg_t                trig_cfg;
  logic [N_MATCH-1:0]                match_active = '0;
  logic                              trig_fired = 1'b0;
  logic [1:0]                        trig_stage = 2'd0;
  d2d_pkg::dir_events_t              ev_a = '0;
  d2d_pkg::dir_events_t              ev_b = '0;
  d2d_pkg::dir_status_t              st_a = '0;
  d2d_pkg::dir_status_t              st_b = '0;
  logic [47:0]                       timestamp;

  d2d_ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .core_ready    (core_ready)
  );

  d2d_csr #(
    .N_MATCH (N_MATCH)
  ) u_csr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .core_ready   (core_ready),
    .cfg_a        (cfg_a),
    .cfg_b        (cfg_b),
    .match_cfg    (match_cfg),
    .trig_cfg     (trig_cfg),
    .match_active (match_active),
    .trig_fired   (trig_fired),
    .trig_stage   (trig_stage),
    .ev_a         (ev_a),
    .ev_b         (ev_b),
    .st_a         (st_a),
    .st_b         (st_b),
    .timestamp    (timestamp)
  );

  // Check bookkeeping
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("tb_ahb: %s (at %0t)", what, $time);
    end
  endtask

  // Register model
  logic [31:0] model [int];
  logic [31:0] model_count [2][12];
  bit          model_fired;

  function automatic bit is_mapped(input logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (addr[11:8] == 4'h0) return addr[7:2] < 6'd13;
    if (addr[11:8] == 4'h1) return addr[6:2] < 5'd21;
    if (addr[11:6] == 6'h08) return int'(addr[5:2]) < N_MATCH;
    if (addr[11:10] == 2'b01) return int'(addr[9:6]) < N_MATCH;
    return 1'b0;
  endfunction

  // Bits of a register that read back what was written; 0 for read-only registers
  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    if (!is_mapped(addr)) return 32'h0;
    if (addr == 12'h004) return 32'h0000_0003;
    if (addr == 12'h00C) return 32'h0000_003F;
    if (addr >= 12'h010 && addr <= 12'h01C) return 32'h000F_FFFF;
    if (addr >= 12'h020 && addr <= 12'h02C) return 32'h0000_FFFF;
    if (addr[11:8] == 4'h1) begin
      case (addr[6:2])
        5'd0: return 32'hFFFF_0001;
        5'd1: return 32'h1;
        5'd2, 5'd3, 5'd4, 5'd5, 5'd6: return 32'hFFFF_FFFF;
        5'd7: return 32'h000F_FFFF;
        default: return 32'h0;
      endcase
    end
    if (addr[11:6] == 6'h08) return 32'h0000_FF07;
    if (addr[11:10] == 2'b01) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    int d;
    if (addr == 12'h000) return ID_VALUE;
    if (addr == 12'h008) begin
      return {23'd0, st_b.ovr_active, st_a.ovr_active, st_b.word_in_reset, st_a.word_in_reset,
              trig_stage, model_fired, st_b.sync, st_a.sync};
    end
    if (addr == 12'h030) return N_MATCH;
    if (addr[11:8] == 4'h1) begin
      d = addr[7];
      if (addr[6:2] >= 5'd8 && addr[6:2] < 5'd20) return model_count[d][addr[6:2] - 5'd8];
      if (addr[6:2] == 5'd20) begin
        if (d == 0) return {18'd0, st_a.map.width, st_a.map.repair};
        return {18'd0, st_b.map.width, st_b.map.repair};
      end
    end
    if (model.exists(int'(addr))) return model[int'(addr)];
    return 32'h0;
  endfunction

  task automatic model_reset();
    model.delete();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        model_count[d][c] = 32'd0;
      end
    end
    model_fired = 1'b0;
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == 12'h004) begin
      if (data[0]) model_fired = 1'b0;
      if (data[2]) begin
        for (int d = 0; d < 2; d++) begin
          for (int c = 0; c < 12; c++) begin
            model_count[d][c] = 32'd0;
          end
        end
      end
    end
    if (write_mask(addr) != 32'h0) model[int'(addr)] = data & write_mask(addr);
  endtask

  function automatic logic [31:0] model_word(input logic [11:0] addr);
    if (model.exists(int'(addr))) return model[int'(addr)];
    return 32'h0;
  endfunction

  // Pattern and mask writes to an enabled or active matcher are refused
  function automatic bit is_refused(input logic [11:0] addr);
    logic [31:0] control;
    int k;
    if (!is_mapped(addr) || addr[11:10] != 2'b01) return 1'b0;
    k = addr[9:6];
    control = model_word(12'h200 + 12'(4 * k));
    return control[0] | match_active[k];
  endfunction

  // Configuration outputs against the model
  task automatic check_config();
    logic [179:0] skew;
    logic [255:0] pattern;
    logic [255:0] mask;
    logic [31:0] filter;
    logic [31:0] deskew;
    logic [31:0] word;
    for (int d = 0; d < 2; d++) begin
      d2d_pkg::dir_cfg_t cfg;
      logic [11:0] base;
      cfg = (d == 0) ? cfg_a : cfg_b;
      base = (d == 0) ? 12'h100 : 12'h180;
      for (int w = 0; w < 5; w++) begin
        skew[32*w +: 32] = model_word(base + 12'h008 + 12'(4 * w));
      end
      word = model_word(base + 12'h01C);
      skew[179:160] = word[19:0];
      filter = model_word(base);
      deskew = model_word(base + 12'h004);
      check(cfg.keep_all == filter[0], $sformatf("cfg %0d keep_all", d));
      check(cfg.keep_mask == filter[31:16], $sformatf("cfg %0d keep_mask", d));
      check(cfg.ovr_enable == deskew[0], $sformatf("cfg %0d ovr_enable", d));
      check(cfg.ovr_skew == skew, $sformatf("cfg %0d ovr_skew", d));
    end
    for (int k = 0; k < N_MATCH; k++) begin
      logic [31:0] control;
      control = model_word(12'h200 + 12'(4 * k));
      for (int w = 0; w < 8; w++) begin
        pattern[32*w +: 32] = model_word(12'h400 + 12'(64 * k + 4 * w));
        mask[32*w +: 32] = model_word(12'h420 + 12'(64 * k + 4 * w));
      end
      check(match_cfg[k].enable == control[0], $sformatf("matcher %0d enable", k));
      check(match_cfg[k].dir_enable == control[2:1], $sformatf("matcher %0d dir_enable", k));
      check(match_cfg[k].beat_select == control[15:8], $sformatf("matcher %0d beat_select", k));
      check(match_cfg[k].pattern == pattern, $sformatf("matcher %0d pattern", k));
      check(match_cfg[k].mask == mask, $sformatf("matcher %0d mask", k));
    end
    word = model_word(12'h004);
    check(trig_cfg.enable == word[0], "trig enable");
    check(trig_cfg.rearm == word[1], "trig rearm");
    word = model_word(12'h00C);
    check(trig_cfg.out_mask == word[3:0], "trig out_mask");
    check(trig_cfg.last_stage == word[5:4], "trig last_stage");
    for (int t = 0; t < 4; t++) begin
      word = model_word(12'h010 + 12'(4 * t));
      check(trig_cfg.stage_match_mask[t] == word[15:0], $sformatf("stage %0d match mask", t));
      check(trig_cfg.stage_xtrig_mask[t] == word[19:16], $sformatf("stage %0d xtrig mask", t));
      word = model_word(12'h020 + 12'(4 * t));
      check(trig_cfg.stage_count[t] == word[15:0], $sformatf("stage %0d count", t));
    end
  endtask

  // Monitors
  int req_rises = 0;
  int commit_pulses [2] = '{0, 0};
  bit commit_enable [2];
  bit timestamp_check = 1'b1;
  int core_edges_since_reset = 0;
  logic prev_hreadyout = 1'b1;
  logic prev_hresp = 1'b0;
  logic prev_req = 1'b0;
  logic [11:0] prev_req_addr;
  logic prev_req_write;
  logic [31:0] prev_req_wdata;
  logic prev_ack = 1'b0;
  logic [31:0] prev_ack_rdata;
  logic prev_ack_err;
  logic prev_fabric_rst_n = 1'b0;
  logic prev_core_rst_n = 1'b0;
  logic [1:0] prev_commit = 2'b00;

  // Two-cycle ERROR response, and OKAY with hreadyout high during the fabric reset
  always @(posedge hclk) begin
    if (prev_hresp && !prev_hreadyout) begin
      check(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1, "second cycle of an ERROR response");
    end
    if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
      check(prev_hresp && !prev_hreadyout, "ERROR response without its first cycle");
    end
    if (!prev_fabric_rst_n && !fabric_rst_n && !hresetn) begin
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave outputs in fabric reset");
    end
    if (prev_req && req) begin
      check(req_addr === prev_req_addr && req_write === prev_req_write && req_wdata === prev_req_wdata,
            "request fields stable while req is high");
    end
    if (!prev_req && req === 1'b1) begin
      req_rises++;
    end
    prev_hreadyout = ahb_hreadyout;
    prev_hresp = ahb_hresp;
    prev_req = req;
    prev_req_addr = req_addr;
    prev_req_write = req_write;
    prev_req_wdata = req_wdata;
    prev_fabric_rst_n = fabric_rst_n;
  end

  // The slave's outputs while hresetn is low, and in the cycles after a release that a test names
  // by outputs_idle: HREADYOUT high with OKAY. Checked 1 ps after every change of hresetn, of
  // either output and of hclk, so that a wrong value between hclk edges is seen as well as one at
  // an edge; in this zero-delay bench the outputs change only at such events.
  int  reset_output_checks = 0;
  int  reset_output_misses = 0;
  bit  outputs_idle = 1'b0;

  always @(hresetn or ahb_hreadyout or ahb_hresp or hclk) begin
    fork
      begin
        #1;
        if (hresetn === 1'b0 || outputs_idle) begin
          reset_output_checks++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            reset_output_misses++;
          end
          check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
                $sformatf("HREADYOUT %b HRESP %b with hresetn %b%s", ahb_hreadyout, ahb_hresp, hresetn,
                          hresetn === 1'b0 ? "" : " after a fabric reset, before any transfer"));
        end
      end
    join_none
  end

  // Acknowledge fields held, also across a core reset; commit pulses; timestamp
  always @(posedge clk) begin
    if (prev_ack && ack) begin
      check(ack_rdata === prev_ack_rdata && ack_err === prev_ack_err, "acknowledge fields stable while ack is high");
    end
    for (int d = 0; d < 2; d++) begin
      logic commit;
      logic enable;
      commit = (d == 0) ? cfg_a.ovr_commit : cfg_b.ovr_commit;
      enable = (d == 0) ? cfg_a.ovr_enable : cfg_b.ovr_enable;
      if (commit === 1'b1) begin
        commit_pulses[d]++;
        commit_enable[d] = enable;
        check(!prev_commit[d], "commit is a one-cycle pulse");
      end
      prev_commit[d] = commit;
    end
    prev_ack = ack;
    prev_ack_rdata = ack_rdata;
    prev_ack_err = ack_err;
    prev_core_rst_n = core_rst_n;
    if (!rst_pin_n) begin
      core_edges_since_reset = 0;
    end else begin
      core_edges_since_reset++;
    end
  end

  // In the cycle that starts at the n-th rising edge after rst_n rises, the timestamp holds n - 2
  always @(negedge clk) begin
    if (timestamp_check && !$isunknown(rst_pin_n)) begin
      if (core_edges_since_reset >= 2) begin
        check(timestamp === 48'(core_edges_since_reset - 2), "timestamp after reset");
      end else if (!core_rst_n && !prev_core_rst_n) begin
        check(timestamp === 48'd0, "timestamp in reset");
      end
    end
  end

  // AHB-Lite master
  // One transfer, address phase then data phase; a fabric reset aborts it. Returns the response,
  // the read data and the number of wait states.
  bit in_transfer = 1'b0;

  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted, output int waits);
    bit last_error_cycle;
    aborted = 1'b0;
    error = 1'b0;
    rdata = 'x;
    waits = 0;
    last_error_cycle = 1'b0;
    while (!hresetn) @(posedge hclk);
    in_transfer = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= ($urandom_range(1) != 0) ? 2'b10 : 2'b11;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        in_transfer = 1'b0;
        return;
      end
      if (ahb_hready === 1'b1) break;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hwdata <= wdata;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        in_transfer = 1'b0;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      check(ahb_hreadyout === 1'b0, "hreadyout known in a wait state");
      last_error_cycle = (ahb_hresp === 1'b1);
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        check(1'b0, $sformatf("transfer to %03h answered within %0d cycles", addr, TIMEOUT_CYCLES));
        in_transfer = 1'b0;
        return;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    check(!$isunknown(ahb_hresp), "hresp known");
    if (error) check(last_error_cycle, "ERROR response has its first cycle");
    ahb_hwdata <= $urandom;
    in_transfer = 1'b0;
  endtask

  // A transfer that checks its response against the model and updates it
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1'b1, addr, data, 3'd2, rdata, error, aborted, waits);
    check(!aborted, "write not aborted");
    check(error == (!is_mapped(addr) || is_refused(addr)), $sformatf("write response of %03h", addr));
    if (!error) model_write(addr, data);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, data, error, aborted, waits);
    check(!aborted, "read not aborted");
    check(error == !is_mapped(addr), $sformatf("read response of %03h", addr));
  endtask

  task automatic read_check(input logic [11:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
    if (is_mapped(addr)) begin
      check(data === expected_read(addr), $sformatf("read %03h: %08h, expected %08h", addr, data, expected_read(addr)));
    end
  endtask

  // Every mapped address, and the addresses just past each group
  logic [11:0] all_addresses [$];

  task automatic build_address_list();
    all_addresses.delete();
    for (int a = 0; a < 12'h034; a += 4) all_addresses.push_back(12'(a));
    for (int d = 0; d < 2; d++) begin
      for (int w = 0; w < 21; w++) all_addresses.push_back(12'(12'h100 + 128 * d + 4 * w));
    end
    for (int k = 0; k < N_MATCH; k++) all_addresses.push_back(12'(12'h200 + 4 * k));
    for (int k = 0; k < N_MATCH; k++) begin
      for (int w = 0; w < 16; w++) all_addresses.push_back(12'(12'h400 + 64 * k + 4 * w));
    end
  endtask

  task automatic read_all();
    foreach (all_addresses[i]) read_check(all_addresses[i]);
  endtask

  // Event pulses, one per core cycle
  task automatic pulse_event(input int d, input int c, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (d == 0) ev_a[11 - c] = 1'b1;
      else ev_b[11 - c] = 1'b1;
      @(negedge clk);
      if (d == 0) ev_a[11 - c] = 1'b0;
      else ev_b[11 - c] = 1'b0;
      if (model_count[d][c] != 32'hFFFF_FFFF) model_count[d][c]++;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Both resets from the start; the slave stays in reset until the core is running
  task automatic reset_all();
    hresetn = 1'b0;
    rst_pin_n = 1'b0;
    wait_core(4);
    wait_fabric(4);
    #(clk_period / 3) rst_pin_n = 1'b1;
    wait_fabric(3);
    #(hclk_period / 5) hresetn = 1'b1;
    model_reset();
    wait_fabric(4);
    wait_core(4);
  endtask

  // Reads until the core answers OKAY; the responses must be ERROR then OKAY, never back
  task automatic wait_ready(output int errors_seen);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    errors_seen = 0;
    forever begin
      ahb_transfer(1'b0, 12'h000, 32'h0, 3'd2, data, error, aborted, waits);
      if (!error) break;
      errors_seen++;
      if (errors_seen > 40) begin
        check(1'b0, "core ready after reset");
        return;
      end
    end
    check(data === ID_VALUE, "first OKAY read after reset");
  endtask

  // Tests
  task automatic test_reset_values();
    $display("tb_ahb: reset values");
    check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, req, ack, ack_err, core_ready}), "handshake known after reset");
    check(!$isunknown({cfg_a, cfg_b, match_cfg, trig_cfg, timestamp}), "configuration known after reset");
    read_all();
    check_config();
  endtask

  task automatic test_read_write();
    $display("tb_ahb: read and write of every register");
    for (int pass = 0; pass < 2; pass++) begin
      foreach (all_addresses[i]) begin
        logic [31:0] data;
        data = $urandom;
        if (all_addresses[i] == 12'h004) data[2] = 1'b0;
        if (all_addresses[i] == 12'h104 || all_addresses[i] == 12'h184) data[1] = 1'b0;
        if (pass == 0 && all_addresses[i][11:8] == 4'h2) data[0] = 1'b0;
        write_reg(all_addresses[i], data);
      end
      check_config();
      read_all();
    end
  endtask

  task automatic test_commit();
    int pulses [2];
    $display("tb_ahb: deskew override commit");
    for (int d = 0; d < 2; d++) begin
      logic [11:0] control;
      control = (d == 0) ? 12'h104 : 12'h184;
      pulses = commit_pulses;
      write_reg(control, 32'h3);
      wait_core(2);
      check(commit_pulses[d] == pulses[d] + 1 && commit_pulses[1 - d] == pulses[1 - d], "one commit pulse");
      check(commit_enable[d] == 1'b1, "override enable with its commit");
      write_reg(control, 32'h2);
      wait_core(2);
      check(commit_pulses[d] == pulses[d] + 2, "second commit pulse");
      check(commit_enable[d] == 1'b0, "override disable with its commit");
      write_reg(control, 32'h1);
      write_reg(control, 32'hFFFF_FFFD);
      wait_core(2);
      check(commit_pulses[d] == pulses[d] + 2, "no commit without bit 1");
      read_check(control);
      check_config();
    end
  endtask

  task automatic test_trigger_control();
    logic [31:0] data;
    $display("tb_ahb: trigger control and status");
    write_reg(12'h004, 32'h1);
    check(trig_cfg.enable == 1'b1, "trigger enabled");
    @(negedge clk);
    trig_fired = 1'b1;
    @(negedge clk);
    trig_fired = 1'b0;
    model[int'(12'h004)] = model_word(12'h004) & ~32'h1;
    model_fired = 1'b1;
    wait_core(3);
    check(trig_cfg.enable == 1'b0, "trigger enable cleared when fired");
    read_check(12'h004);
    read_check(12'h008);
    write_reg(12'h004, 32'h2);
    read_check(12'h008);
    write_reg(12'h004, 32'h3);
    read_check(12'h008);
    read_check(12'h004);
    write_reg(12'h004, 32'h7);
    read_reg(12'h004, data);
    check(data[2] == 1'b0, "counter clear reads 0");
    write_reg(12'h004, 32'h0);
    check_config();
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      st_a = d2d_pkg::dir_status_t'($urandom);
      st_b = d2d_pkg::dir_status_t'($urandom);
      trig_stage = 2'($urandom);
      wait_core(3);
      read_check(12'h008);
      read_check(12'h150);
      read_check(12'h1D0);
    end
  endtask

  task automatic test_counters();
    $display("tb_ahb: event counters");
    write_reg(12'h004, 32'h4);
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        pulse_event(d, c, 1 + c + 12 * d);
      end
    end
    read_all();

    // Events of all counters in the same cycles
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      ev_a = '1;
      ev_b = '1;
      @(negedge clk);
      ev_a = '0;
      ev_b = '0;
    end
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) model_count[d][c] += 5;
    end
    read_all();
  endtask

  // Loads a counter value through its flops, with no events meanwhile
  logic [1:0][11:0][15:0] preset_low;
  logic [1:0][11:0][15:0] preset_high;
  logic [1:0][11:0]       preset_low_ones;
  logic [1:0][11:0]       preset_high_ones;

  task automatic preset_counter(input int d, input int c, input logic [31:0] value);
    @(negedge clk);
    preset_low = u_csr.count_low_q;
    preset_high = u_csr.count_high_q;
    preset_low_ones = u_csr.low_ones_q;
    preset_high_ones = u_csr.high_ones_q;
    preset_low[d][c] = value[15:0];
    preset_high[d][c] = value[31:16];
    preset_low_ones[d][c] = (value[15:0] == 16'hFFFF);
    preset_high_ones[d][c] = (value[31:16] == 16'hFFFF);
    force u_csr.count_low_q = preset_low;
    force u_csr.count_high_q = preset_high;
    force u_csr.low_ones_q = preset_low_ones;
    force u_csr.high_ones_q = preset_high_ones;
    @(negedge clk);
    release u_csr.count_low_q;
    release u_csr.count_high_q;
    release u_csr.low_ones_q;
    release u_csr.high_ones_q;
    model_count[d][c] = value;
  endtask

  task automatic test_saturation();
    $display("tb_ahb: counter carry and saturation");
    preset_counter(0, 5, 32'h0000_FFFD);
    pulse_event(0, 5, 4);
    read_check(12'h134);
    preset_counter(1, 11, 32'hFFFF_FFFD);
    pulse_event(1, 11, 2);
    read_check(12'h1CC);
    pulse_event(1, 11, 3);
    read_check(12'h1CC);
    preset_counter(0, 0, 32'hFFFE_FFFF);
    pulse_event(0, 0, 1);
    read_check(12'h120);
    preset_counter(0, 0, 32'hFFFF_FFFE);
    pulse_event(0, 0, 4);
    read_check(12'h120);
    write_reg(12'h004, 32'h4);
    read_check(12'h120);
    read_check(12'h1CC);
    pulse_event(0, 0, 2);
    read_check(12'h120);
  endtask

  // Carry and saturation of every counter
  // The flags are set by increments here, not by a preset: each counter starts two events short
  // of its carry, and later two events short of the high half's all-ones value, and then counts
  // past 2^32 - 1 with all 24 events held high. With low_ones_q[1][6] or high_ones_q[0][7] held
  // at 0 (sign-off run r14's mutants 26 and 27, which the bench of the whole block cannot reach),
  // this fails: counter 6 of B reads 0 after its carry, and counter 7 of A wraps past all ones to
  // 0 and counts on.
  task automatic preset_all(input logic [31:0] value);
    @(negedge clk);
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        preset_low[d][c] = value[15:0];
        preset_high[d][c] = value[31:16];
        preset_low_ones[d][c] = (value[15:0] == 16'hFFFF);
        preset_high_ones[d][c] = (value[31:16] == 16'hFFFF);
        model_count[d][c] = value;
      end
    end
    force u_csr.count_low_q = preset_low;
    force u_csr.count_high_q = preset_high;
    force u_csr.low_ones_q = preset_low_ones;
    force u_csr.high_ones_q = preset_high_ones;
    @(negedge clk);
    release u_csr.count_low_q;
    release u_csr.count_high_q;
    release u_csr.low_ones_q;
    release u_csr.high_ones_q;
  endtask

  task automatic hold_events(input int cycles);
    logic [32:0] sum;
    @(negedge clk);
    ev_a = '1;
    ev_b = '1;
    repeat (cycles) @(negedge clk);
    ev_a = '0;
    ev_b = '0;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        sum = {1'b0, model_count[d][c]} + 33'(cycles);
        model_count[d][c] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  endtask

  task automatic read_counters();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 12; c++) begin
        read_check(12'(12'h120 + 128 * d + 4 * c));
      end
    end
  endtask

  task automatic test_saturation_all();
    $display("tb_ahb: carry and saturation of every counter");
    preset_all(32'h0000_FFFE);
    hold_events(2);
    read_counters();
    preset_all(32'hFFFE_FFFE);
    hold_events(2);
    read_counters();
    hold_events(32'hFFFF + 2);
    read_counters();
    check(model_count[1][6] == 32'hFFFF_FFFF && model_count[0][7] == 32'hFFFF_FFFF, "model saturated");
    hold_events(3);
    read_counters();
    write_reg(12'h004, 32'h4);
    read_counters();
    hold_events(1);
    read_counters();
  endtask

  // A clear lands in the cycle after the CTRL write executes. Events sampled one cycle before
  // are lost to the clear; events sampled with it or after it are counted.
  task automatic test_clear_timing();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    $display("tb_ahb: counter clear against events");
    for (int c = 0; c < 4; c++) pulse_event(0, c, 3);
    pulse_event(1, 7, 9);
    fork
      ahb_transfer(1'b1, 12'h004, 32'h4, 3'd2, rdata, error, aborted, waits);
      begin
        @(negedge clk iff (u_csr.capture_q === 1'b1));
        ev_a[11 - 1] = 1'b1;
        @(negedge clk);
        ev_a[11 - 1] = 1'b0;
        ev_a[11 - 0] = 1'b1;
        ev_b[11 - 7] = 1'b1;
        @(negedge clk);
        ev_a[11 - 0] = 1'b0;
        ev_b[11 - 7] = 1'b0;
        ev_a[11 - 2] = 1'b1;
        @(negedge clk);
        ev_a[11 - 2] = 1'b0;
      end
    join
    check(!error && !aborted, "counter clear write");
    model_write(12'h004, 32'h4);
    model_count[0][0] = 32'd1;
    model_count[0][1] = 32'd0;
    model_count[0][2] = 32'd1;
    model_count[0][3] = 32'd0;
    model_count[1][7] = 32'd1;
    read_all();
  endtask

  task automatic test_refusal();
    int others [$];
    $display("tb_ahb: pattern and mask writes refused while a matcher is enabled or active");
    others = '{0, N_MATCH - 1, N_MATCH / 2};
    for (int k = 0; k < N_MATCH; k++) write_reg(12'(12'h200 + 4 * k), 32'h0);
    foreach (others[i]) begin
      int k;
      int other;
      logic [11:0] pattern_addr;
      logic [11:0] mask_addr;
      k = others[i];
      other = (k + 1) % N_MATCH;
      pattern_addr = 12'(12'h400 + 64 * k + 4 * (i + 2));
      mask_addr = 12'(12'h420 + 64 * k + 4 * (7 - i));
      write_reg(pattern_addr, $urandom);
      write_reg(mask_addr, $urandom);
      write_reg(12'(12'h200 + 4 * k), 32'h0000_A507);
      refused_write(pattern_addr);
      refused_write(mask_addr);
      read_check(pattern_addr);
      write_reg(12'(12'h400 + 64 * other), $urandom);
      read_check(12'(12'h400 + 64 * other));
      write_reg(12'(12'h200 + 4 * k), 32'h0000_A506);
      @(negedge clk);
      match_active[k] = 1'b1;
      refused_write(pattern_addr);
      refused_write(mask_addr);
      write_reg(12'(12'h420 + 64 * other + 28), $urandom);
      @(negedge clk);
      match_active[k] = 1'b0;
      wait_core(2);
      write_reg(pattern_addr, $urandom);
      write_reg(mask_addr, $urandom);
      read_check(pattern_addr);
      read_check(mask_addr);
      check_config();
    end
  endtask

  task automatic refused_write(input logic [11:0] addr);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1'b1, addr, $urandom, 3'd2, rdata, error, aborted, waits);
    check(error && !aborted, $sformatf("write of %03h refused", addr));
    check_config();
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [$];
    int rises;
    $display("tb_ahb: size, alignment and address errors");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      for (int write = 0; write < 2; write++) begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        int waits;
        rises = req_rises;
        ahb_transfer(1'(write), 12'h00C, 32'hFFFF_FFFF, 3'(size), rdata, error, aborted, waits);
        check(error && waits == 1, $sformatf("size %0d answered with ERROR at once", size));
        check(req_rises == rises, "no request for a size error");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        int waits;
        rises = req_rises;
        ahb_transfer(1'(write), 12'(12'h020 + offset), 32'hFFFF_FFFF, 3'd2, rdata, error, aborted, waits);
        check(error && waits == 1, $sformatf("offset %0d answered with ERROR at once", offset));
        check(req_rises == rises, "no request for an alignment error");
      end
    end
    unmapped = '{12'h034, 12'h038, 12'h0FC, 12'h154, 12'h17C, 12'h1D4, 12'h1FC,
                 12'(12'h200 + 4 * N_MATCH), 12'h23C, 12'h240, 12'h2FC, 12'h300, 12'h3FC,
                 12'(12'h400 + 64 * N_MATCH), 12'(12'h43C + 64 * N_MATCH), 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      if (is_mapped(unmapped[i])) continue;
      rises = req_rises;
      write_reg(unmapped[i], $urandom);
      check(req_rises == rises + 1, "unmapped write crosses to the core");
      read_check(unmapped[i]);
    end

    // BUSY and a transfer held off by another slave are not taken
    rises = req_rises;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b01;
    ahb_haddr <= 12'h004;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_htrans <= 2'b10;
    other_slave_wait <= 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    other_slave_wait <= 1'b0;
    wait_fabric(12);
    check(req_rises == rises, "no request for BUSY or a held-off transfer");
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave idle after BUSY");
    read_all();
    check_config();
  endtask

  task automatic test_timestamp_carry();
    logic [47:0] previous;
    $display("tb_ahb: timestamp carry between its halves");
    timestamp_check = 1'b0;
    @(negedge clk);
    force u_csr.time_low_q = 24'hFF_FFFA;
    force u_csr.time_high_q = 24'h12_3456;
    force u_csr.time_carry_q = 1'b0;
    @(negedge clk);
    release u_csr.time_low_q;
    release u_csr.time_high_q;
    release u_csr.time_carry_q;
    previous = timestamp;
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      check(timestamp == previous + 48'd1, "timestamp counts by one across the carry");
      previous = timestamp;
    end
    check(timestamp == 48'h1234_5700_0004, "timestamp after the carry");
  endtask

  // Starts of core accesses, seen in the register file
  time last_start = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && u_csr.start === 1'b1) last_start = $time;
  end

  // The core reset alone, with an access in flight. An access started in the core before the
  // reset and answered OKAY read the old state, or wrote a value that the reset then cleared. One
  // started after the reset sees the reset state. One answered with ERROR has no effect.
  task automatic test_core_reset_mid_access();
    int outcomes [3] = '{0, 0, 0};
    $display("tb_ahb: core reset in the middle of an access");
    for (int delay = 0; delay < 48; delay++) begin
      logic [31:0] rdata;
      logic [31:0] value;
      bit error;
      bit aborted;
      int waits;
      int errors_seen;
      bit write;
      int length;
      time reset_time;
      time release_time;
      bit after;
      write = delay[0];
      value = $urandom | 32'h1;
      length = 1 + (delay % 5);
      write_reg(12'h028, 32'h0000_5A5A);
      reset_time = 0;
      release_time = 0;
      fork
        ahb_transfer(write, 12'h028, value, 3'd2, rdata, error, aborted, waits);
        begin
          @(posedge hclk iff in_transfer);
          #(delay * clk_period / 2 + 13);
          rst_pin_n = 1'b0;
          reset_time = $time;
          wait_core(length);
          #(clk_period / 4) rst_pin_n = 1'b1;
          @(posedge clk iff core_rst_n);
          release_time = $time;
        end
      join
      after = last_start > release_time;
      outcomes[error ? 0 : (after ? 2 : 1)]++;
      check(!aborted, "access completes across a core reset");
      if (!write && !error) begin
        check(rdata === (after ? 32'h0 : 32'h0000_5A5A),
              $sformatf("read data across a core reset (delay %0d, %08h)", delay, rdata));
      end
      model_reset();
      wait_ready(errors_seen);
      read_reg(12'h028, rdata);
      if (write) begin
        check(rdata === ((!error && after) ? (value & 32'hFFFF) : 32'h0),
              $sformatf("write across a core reset (delay %0d, %0s, %08h)", delay, error ? "ERROR" : "OKAY", rdata));
      end
      if (rdata !== 32'h0) model_write(12'h028, rdata);
      read_check(12'h00C);
    end
    $display("tb_ahb: core reset outcomes: %0d ERROR, %0d OKAY started before the reset, %0d OKAY started after it",
             outcomes[0], outcomes[1], outcomes[2]);
    read_all();
    check_config();
  endtask

  // Accesses from the first cycle after the core reset ends: reads give ERROR until the core is
  // ready, then OKAY with the right data; a write answered with ERROR has no effect
  task automatic test_core_reset_first_cycle();
    int longest = 0;
    $display("tb_ahb: accesses in the first cycles after a core reset");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int waits;
      int errors_seen;
      time released;
      time first_okay;
      @(negedge clk);
      rst_pin_n = 1'b0;
      wait_core(2 + i);
      #(clk_period / 3) rst_pin_n = 1'b1;
      released = $time;
      model_reset();
      fork
        begin
          int cycles;
          cycles = 0;
          while (u_ahb.core_ready_sync !== 1'b1) begin
            @(posedge hclk);
            cycles++;
          end
          if (cycles > longest) longest = cycles;
          check(cycles * hclk_period <= 4 * clk_period + 4 * hclk_period, "ready seen by the slave within 3 core and 3 fabric cycles of the release");
        end
      join_none
      @(posedge hclk);
      if (i[0]) begin
        ahb_transfer(1'b1, 12'h02C, 32'h0000_0077, 3'd2, rdata, error, aborted, waits);
        check(!aborted, "write after a core reset");
        if (!error) model_write(12'h02C, 32'h0000_0077);
        wait_ready(errors_seen);
        read_check(12'h02C);
        write_reg(12'h02C, 32'h0);
      end else begin
        errors_seen = 0;
        forever begin
          ahb_transfer(1'b0, 12'h000, 32'h0, 3'd2, rdata, error, aborted, waits);
          if (!error) break;
          errors_seen++;
          if (errors_seen > 40) break;
        end
        first_okay = $time;
        check(errors_seen <= 40 && rdata === ID_VALUE, "core ready after its reset");
        check(first_okay - released < 8 * clk_period + 12 * hclk_period, "core ready soon after its reset");
        read_check(12'h02C);
      end
    end
    $display("tb_ahb: core ready reached the slave at most %0d hclk cycles after the core reset was released", longest);
  endtask

  // The fabric reset alone, with an access in flight. The core completes or drops the write; the
  // access presented in the first cycle after hresetn rises is answered normally.
  task automatic test_fabric_reset_mid_access();
    int outcomes [3] = '{0, 0, 0};
    $display("tb_ahb: fabric reset in the middle of an access");
    write_reg(12'h010, 32'h000F_0001);
    for (int delay = 0; delay < 60; delay++) begin
      logic [31:0] rdata;
      logic [31:0] value;
      logic [31:0] old_value;
      bit error;
      bit aborted;
      int waits;
      int length;
      bit write;
      write = (delay % 3) != 2;
      length = 1 + (delay % 3);
      old_value = model_word(12'h024);
      value = $urandom & 32'hFFFF;
      fork
        ahb_transfer(write, 12'h024, value, 3'd2, rdata, error, aborted, waits);
        begin
          @(posedge hclk iff in_transfer);
          #(delay * hclk_period / 3 + 7);
          hresetn = 1'b0;
          wait_fabric(length);
          #(hclk_period / 7) hresetn = 1'b1;
        end
      join
      if (!aborted) begin
        check(!error, "access before the fabric reset");
        if (write) model_write(12'h024, value);
        else check(rdata === old_value, "read before the fabric reset");
      end
      read_check(12'h010);
      read_reg(12'h024, rdata);
      if (write && aborted) begin
        outcomes[(rdata === value && value !== old_value) ? 1 : 0]++;
        check(rdata === old_value || rdata === value, "withdrawn write completed or dropped");
        model_write(12'h024, rdata);
      end else begin
        if (!aborted) outcomes[2]++;
        check(rdata === model_word(12'h024), "register after the fabric reset");
      end
      write_reg(12'h024, 32'($urandom));
      read_check(12'h024);
    end
    $display("tb_ahb: fabric reset outcomes: %0d withdrawn writes dropped, %0d withdrawn writes completed, %0d accesses answered before the reset",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // An access presented in the first cycle after hresetn rises, with no access before the reset
  task automatic test_fabric_reset_first_cycle();
    $display("tb_ahb: access in the first cycle after a fabric reset");
    for (int i = 0; i < 6; i++) begin
      @(posedge hclk);
      #(hclk_period / 3) hresetn = 1'b0;
      wait_fabric(1 + i % 3);
      #(hclk_period / 4) hresetn = 1'b1;
      @(posedge hclk);
      if (i[0]) write_reg(12'h00C, 32'($urandom));
      else read_check(12'h00C);
      read_check(12'h00C);
    end
  endtask

  // Transfers presented while hresetn is low
  // A master that keeps driving a transfer into a fabric reset is not obeying AHB-Lite, but the
  // slave must still take nothing: hreadyout stays high with OKAY, no request reaches the core,
  // and a write leaves the register as it was, also when hresetn rises right after the transfer.
  int in_reset_wait_cycles = 0;
  int in_reset_error_cycles = 0;

  task automatic present_in_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input int hold_cycles);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    repeat (hold_cycles) begin
      @(posedge hclk);
      #1;
      ahb_hwdata = wdata;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic test_transfer_in_fabric_reset();
    int rises;
    int case_index;
    logic [31:0] held_value;
    logic [31:0] value;
    logic [31:0] rdata;
    $display("tb_ahb: transfers presented while hresetn is low");
    case_index = 0;
    for (int lead = 0; lead < 3; lead++) begin
      for (int release_after = 0; release_after < 3; release_after++) begin
        for (int hold = 1; hold <= 2; hold++) begin
          bit write;
          write = case_index[1];
          case_index++;
          held_value = 32'(6'h15 + case_index);
          write_reg(12'h00C, held_value);
          value = ~held_value & 32'h3F;
          rises = req_rises;

          // hresetn falls; the transfer is driven after the master's own reset response
          @(posedge hclk);
          #(hclk_period / 3) hresetn = 1'b0;
          repeat (lead) @(posedge hclk);
          #(hclk_period / 7);
          fork
            present_in_reset(write, 12'h00C, value, hold);
            begin
              while (hresetn === 1'b0) begin
                @(posedge hclk);
                if (hresetn === 1'b0) begin
                  if (ahb_hreadyout !== 1'b1) in_reset_wait_cycles++;
                  if (ahb_hresp !== 1'b0) in_reset_error_cycles++;
                  check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
                        $sformatf("hreadyout high with OKAY while hresetn is low (%s, lead %0d, hold %0d)",
                                  write ? "write" : "read", lead, hold));
                end
              end
            end
            begin
              // hresetn rises release_after cycles after the last edge of the transfer
              repeat (hold + release_after) @(posedge hclk);
              #(hclk_period / 4) hresetn = 1'b1;
            end
          join

          // Quiet bus after the release: no request and no wait state for the dropped transfer
          repeat (24) begin
            @(posedge hclk);
            check(ahb_hreadyout === 1'b1, "no wait state after the release for a transfer seen in reset");
          end
          check(req_rises == rises, $sformatf("no request for a %s presented while hresetn was low (lead %0d, release %0d, hold %0d)",
                                              write ? "write" : "read", lead, release_after, hold));
          read_reg(12'h00C, rdata);
          check(rdata === held_value, $sformatf("TRIG_OUT %08h after a write presented in reset, expected %08h unchanged",
                                            rdata, held_value));
        end
      end
    end
    $display("tb_ahb: transfers in reset: %0d cycles with hreadyout low and %0d with ERROR while hresetn was low",
             in_reset_wait_cycles, in_reset_error_cycles);
  endtask

  // Back-to-back transfers with the next address phase during the current data phase
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  task automatic test_pipelined();
    transfer_t list [$];
    int next;
    int current;
    bit last_error_cycle;
    $display("tb_ahb: pipelined transfers");
    for (int i = 0; i < 400; i++) begin
      transfer_t t;
      t.write = 1'($urandom);
      t.addr = all_addresses[$urandom_range(all_addresses.size() - 1)];
      t.data = $urandom;
      t.size = 3'd2;
      if (t.addr == 12'h004) t.data[0] = 1'b0;
      case ($urandom_range(19))
        0: t.addr = 12'(12'h400 + 64 * N_MATCH + 4 * $urandom_range(15));
        1: t.addr = 12'h034;
        2: t.size = 3'($urandom_range(1));
        3: t.addr[1:0] = 2'($urandom_range(1, 3));
        default: ;
      endcase
      list.push_back(t);
    end
    @(posedge hclk);
    next = 0;
    current = -1;
    last_error_cycle = 1'b0;
    forever begin
      if (next < list.size()) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= list[next].addr;
        ahb_hwrite <= list[next].write;
        ahb_hsize <= list[next].size;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      @(posedge hclk);
      if (ahb_hready !== 1'b1) begin
        last_error_cycle = (ahb_hresp === 1'b1);
        continue;
      end
      if (current >= 0) begin
        transfer_t t;
        bit legal;
        bit expect_error;
        t = list[current];
        legal = (t.size == 3'd2) && (t.addr[1:0] == 2'b00);
        expect_error = !legal || !is_mapped(t.addr) || (t.write && is_refused(t.addr));
        check(ahb_hresp === expect_error, $sformatf("pipelined response %0d to %03h", current, t.addr));
        if (ahb_hresp === 1'b1) check(last_error_cycle, "pipelined ERROR has its first cycle");
        if (!expect_error && t.write) model_write(t.addr, t.data);
        if (!expect_error && !t.write) begin
          check(ahb_hrdata === expected_read(t.addr), $sformatf("pipelined read %03h: %08h, expected %08h", t.addr, ahb_hrdata, expected_read(t.addr)));
        end
      end
      last_error_cycle = 1'b0;
      if (next >= list.size()) break;
      current = next;
      ahb_hwdata <= list[current].data;
      next++;
    end
    ahb_hwdata <= $urandom;
    read_all();
    check_config();
  endtask

  // A long core reset: the access in flight completes with ERROR while the core is still in
  // reset, later accesses get ERROR at once without a request, also right after a fabric reset
  task automatic test_core_long_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int rises;
    int errors_seen;
    time released;
    time answered;
    $display("tb_ahb: accesses while the core is held in reset");
    for (int i = 0; i < 4; i++) begin
      write_reg(12'h00C, 32'h0000_0015);
      released = 0;
      fork
        begin
          ahb_transfer(i[0], 12'h00C, 32'h0000_002A, 3'd2, rdata, error, aborted, waits);
          answered = $time;
        end
        begin
          @(posedge hclk iff in_transfer);
          #(i * hclk_period / 5 + 29);
          rst_pin_n = 1'b0;
        end
      join
      check(error && !aborted, "access in flight answered with ERROR in a core reset");
      wait_fabric(8);
      wait_core(8);
      for (int j = 0; j < 4; j++) begin
        rises = req_rises;
        ahb_transfer(j[0], 12'h00C, 32'h0000_003F, 3'd2, rdata, error, aborted, waits);
        check(error && waits == 1 && req_rises == rises, "ERROR at once while the core is in reset");
      end
      @(posedge hclk);
      #(hclk_period / 3) hresetn = 1'b0;
      wait_fabric(2);
      #(hclk_period / 4) hresetn = 1'b1;
      @(posedge hclk);
      rises = req_rises;
      ahb_transfer(1'b0, 12'h00C, 32'h0, 3'd2, rdata, error, aborted, waits);
      check(error && !aborted && req_rises == rises, "ERROR after a fabric reset while the core is in reset");
      check(rst_pin_n == 1'b0, "answers given while the core is in reset");
      #(clk_period / 3) rst_pin_n = 1'b1;
      model_reset();
      wait_ready(errors_seen);
      read_check(12'h00C);
    end
  endtask

  // Power-up with hresetn low from the start
  // A flop has no defined value at power-up. The bench gives the slave's taken_q, state,
  // hreadyout_q and hresp_q flops the start value of +POWER_UP ({taken_q, state, hreadyout_q,
  // hresp_q}, by default 1, ERROR, 0, 1) by force at time 0 and release 1 ps later, before the
  // first hclk edge; a released register keeps that value until it is next assigned. A chosen
  // value makes each run deterministic, where random start states (poppy --two-state=random)
  // would reach a given one only by chance; run.sh gives each run another. The two flops of the
  // fabric reset synchronizer are set to 0 the same way, the value that their asynchronous reset
  // holds while hresetn is low: the simulator runs that reset on an edge of hresetn only, and
  // there is none at time 0. The outputs must read HREADYOUT high with OKAY before the first hclk
  // edge and after it (the monitor above checks them between the edges too). hresetn then rises
  // after the first edge alone, and the outputs must stay so until the next transfer; the power-up
  // sequence of reset_all follows, with hresetn low again across several edges.
  task automatic test_power_up();
    $display("tb_ahb: power-up in a fabric reset, slave flops taken_q, state, hreadyout_q, hresp_q at %05b", power_up);
    force u_ahb.taken_q = power_up[4];
    case (power_up[3:2])
      2'd0: force u_ahb.state = u_ahb.IDLE;
      2'd1: force u_ahb.state = u_ahb.START;
      2'd2: force u_ahb.state = u_ahb.REQUEST;
      default: force u_ahb.state = u_ahb.ERROR;
    endcase
    force u_ahb.hreadyout_q = power_up[1];
    force u_ahb.hresp_q = power_up[0];
    force u_fabric_rst.stage1_q = 1'b0;
    force u_fabric_rst.stage2_q = 1'b0;
    #1;
    release u_fabric_rst.stage1_q;
    release u_fabric_rst.stage2_q;
    release u_ahb.taken_q;
    release u_ahb.state;
    release u_ahb.hreadyout_q;
    release u_ahb.hresp_q;
    check(hresetn === 1'b0 && fabric_rst_n === 1'b0 && hclk === 1'b0, "power-up: both fabric resets low before the first hclk edge");
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "power-up: HREADYOUT high with OKAY 1 ps after power-up");
    #(hclk_period / 2 - 2);
    check(hclk === 1'b0 && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "power-up: HREADYOUT high with OKAY 1 ps before the first hclk edge");
    @(posedge hclk);
    #1;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "power-up: HREADYOUT high with OKAY 1 ps after the first hclk edge");
    #(hclk_period / 4 - 1);
    hresetn = 1'b1;
    outputs_idle = 1'b1;
    repeat (3) begin
      @(posedge hclk);
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "power-up: HREADYOUT high with OKAY at the edges after a release one edge into the reset");
    end
    #1;
    outputs_idle = 1'b0;
    #(hclk_period / 3);
    hresetn = 1'b0;
  endtask

  // hresetn falling while the slave holds an answer: in a wait state of a read of TRIG_COUNT[0]
  // (kind 0), 1 to 3 edges after its address phase; in the first cycle of the ERROR response to
  // a byte read (kind 1); and in the first cycle of the ERROR response to a byte read taken in the
  // first cycle after a release, while the synchronized reset is still low (kind 2). hresetn
  // falls at several offsets after an hclk edge, among them 1.2 ns, and rises 1 or 3 edges later.
  // The outputs must read HREADYOUT high with OKAY from the fall, not from the next edge (the
  // monitor above checks them between the edges), and after the release until the next transfer,
  // with no ERROR cycle left of the dropped transfer.
  task automatic reset_while_answering(input int kind, input int edge_index, input int offset, input int hold);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    bit answering;
    string what;
    what = $sformatf("%s, hresetn falling %0d ps after edge %0d of the transfer, released %0d edges later",
                     kind == 0 ? "wait state of a read" : (kind == 1 ? "ERROR of a byte read" : "ERROR of a byte read taken in the synchronized reset"),
                     offset, edge_index, hold);
    if (kind == 2) begin
      @(posedge hclk);
      #(hclk_period / 3) hresetn = 1'b0;
      wait_fabric(2);
      #(hclk_period / 4) hresetn = 1'b1;
      @(posedge hclk);
    end
    fork
      ahb_transfer(1'b0, 12'h020, 32'h0, (kind == 0) ? 3'd2 : 3'd0, rdata, error, aborted, waits);
      begin
        @(posedge hclk iff (u_ahb.transfer === 1'b1));
        check((kind == 2) == (fabric_rst_n === 1'b0), {"address phase against the synchronized reset: ", what});
        repeat (edge_index) @(posedge hclk);
        #(offset);
        if (kind == 0) begin
          answering = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0);
        end else begin
          answering = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
        end
        check(answering, {"answer under way when hresetn falls: ", what});
        hresetn = 1'b0;
        #1;
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, {"HREADYOUT high with OKAY 1 ps after hresetn falls: ", what});
        repeat (hold) begin
          @(posedge hclk);
          #1;
          check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, {"HREADYOUT high with OKAY after an edge in the reset: ", what});
        end
        #(hclk_period / 4 - 1);
        hresetn = 1'b1;
        outputs_idle = 1'b1;
        #1;
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, {"HREADYOUT high with OKAY 1 ps after the release: ", what});
        repeat (3) @(posedge hclk);
        #1;
        outputs_idle = 1'b0;
      end
    join
    check(aborted, {"transfer dropped by the fabric reset: ", what});
    read_check(12'h020);
  endtask

  task automatic test_fabric_reset_answering();
    int candidates [6];
    int offsets [$];
    int fewest_waits;
    int last_edge;
    int cases [3] = '{0, 0, 0};
    $display("tb_ahb: fabric reset while the slave holds an answer");
    candidates = '{1, hclk_period / 8, hclk_period / 3, 1200, hclk_period / 2 + 1, hclk_period - 2};
    foreach (candidates[i]) begin
      if (candidates[i] < hclk_period) offsets.push_back(candidates[i]);
    end
    fewest_waits = TIMEOUT_CYCLES;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int waits;
      ahb_transfer(1'b0, 12'h020, 32'h0, 3'd2, rdata, error, aborted, waits);
      check(!error && !aborted, "read of TRIG_COUNT[0]");
      if (waits < fewest_waits) fewest_waits = waits;
    end
    // A fall k edges after the address phase lands in a wait state when the answer has at least
    // k + 1 of them; one is kept in hand, since the count varies by one with the clocks' phase
    last_edge = (fewest_waits - 2 < 3) ? fewest_waits - 2 : 3;
    check(last_edge >= 1, $sformatf("reads of TRIG_COUNT[0] have at least 3 wait states (%0d)", fewest_waits));
    for (int kind = 0; kind < 3; kind++) begin
      for (int edge_index = (kind == 0) ? 1 : 0; edge_index <= ((kind == 0) ? last_edge : 0); edge_index++) begin
        foreach (offsets[i]) begin
          reset_while_answering(kind, edge_index, offsets[i], 1 + 2 * ((i + edge_index) % 2));
          cases[kind]++;
        end
      end
    end
    $display("tb_ahb: fabric reset while answering: %0d falls in wait states (edges 1 to %0d, fewest wait states %0d), %0d in ERROR responses, %0d in ERROR responses taken in the synchronized reset",
             cases[0], last_edge, fewest_waits, cases[1], cases[2]);
  endtask

  // Run
  initial begin
    int errors_seen;
    build_address_list();
    test_power_up();
    reset_all();
    test_reset_values();
    test_read_write();
    test_commit();
    test_trigger_control();
    test_counters();
    test_saturation();
    test_saturation_all();
    test_clear_timing();
    test_refusal();
    test_errors();
    test_pipelined();
    test_fabric_reset_mid_access();
    test_fabric_reset_first_cycle();
    test_transfer_in_fabric_reset();
    test_fabric_reset_answering();
    test_timestamp_carry();
    @(negedge clk);
    rst_pin_n = 1'b0;
    wait_core(3);
    #(clk_period / 3) rst_pin_n = 1'b1;
    timestamp_check = 1'b1;
    model_reset();
    wait_ready(errors_seen);
    read_all();
    test_core_reset_mid_access();
    test_core_reset_first_cycle();
    test_core_long_reset();
    read_all();
    check_config();
    $display("tb_ahb: slave outputs checked %0d times in a fabric reset or right after it, %0d of them with HREADYOUT low or ERROR",
             reset_output_checks, reset_output_misses);
    $display("tb_ahb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("tb_ahb: PASS");
    end else begin
      $display("tb_ahb: FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "tb_ahb: time limit reached");
  end

endmodule
