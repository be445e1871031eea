// Unit test of d2d_trig_seq behind the CTRL and STATUS registers of d2d_csr: a CTRL write with
// enable 1 is swept across the cycle in which the sequencer fires without rearm
module tb_trig_ctrl;

  import d2d_pkg::*;

  localparam int N = 12;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TRIG_OUT = 12'h00C;
  localparam logic [11:0] REG_TRIG_STAGE = 12'h010;
  localparam logic [11:0] REG_TRIG_COUNT = 12'h020;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Register file and sequencer, wired as in d2dcap
  logic        req = 1'b0;
  logic [11:0] req_addr = '0;
  logic        req_write = 1'b0;
  logic [31:0] req_wdata = '0;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        core_ready;
  dir_cfg_t    cfg_a;
  dir_cfg_t    cfg_b;
  match_cfg_t [N-1:0] match_cfg;
  trig_cfg_t   trig_cfg;
  logic [47:0] timestamp;
  logic [3:0]  xtrig_in = '0;
  logic [3:0]  xtrig_out;
  logic        fire_a;
  logic        fire_b;
  logic        fired;
  logic [1:0]  stage;

  d2d_csr #(
    .N_MATCH (N)
  ) u_csr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .match_active ('0),
    .trig_fired   (fired),
    .trig_stage   (stage),
    .ev_a         ('0),
    .ev_b         ('0),
    .st_a         ('0),
    .st_b         ('0),
    .timestamp    (timestamp)
  );

  d2d_trig_seq u_trig (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (trig_cfg),
    .hit_valid_a (1'b0),
    .hits_a      ('0),
    .hit_valid_b (1'b0),
    .hits_b      ('0),
    .xtrig_in    (xtrig_in),
    .xtrig_out   (xtrig_out),
    .fire_a      (fire_a),
    .fire_b      (fire_b),
    .fired       (fired),
    .stage       (stage)
  );

  int cycle = 0;
  int errors = 0;
  int xtrig_out_rises = 0;
  logic xtrig_out_q = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    xtrig_out_q <= xtrig_out[0];
    if (xtrig_out[0] && !xtrig_out_q) xtrig_out_rises <= xtrig_out_rises + 1;
  end

  // Cycles in which the register file takes a CTRL write and the fire together
  int coincidences = 0;

  always @(posedge clk) begin
    if (u_csr.write_ctrl_q === 1'b1 && u_csr.fired_pulse_q === 1'b1) coincidences <= coincidences + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR tb_trig_ctrl: %s (cycle %0d)", what, cycle);
  endtask

  // Four-phase handshake on clk, as the fabric side presents it
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk);
    #1;
    req_addr = addr;
    req_write = write;
    req_wdata = wdata;
    req = 1'b1;
    while (ack !== 1'b1) @(posedge clk);
    rdata = ack_rdata;
    if (ack_err !== 1'b0) fail($sformatf("access to %03h answered with ERROR", addr));
    #1;
    req = 1'b0;
    while (ack !== 1'b0) @(posedge clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, '0, rdata);
  endtask

  // One event of stage 0: a rising edge of xtrig_in[0]
  task automatic xtrig_event();
    #1 xtrig_in[0] = 1'b1;
    repeat (3) @(posedge clk);
    #1 xtrig_in[0] = 1'b0;
  endtask

  // A fire without rearm ends in one of two states, as doc/interface.rst "Registers" gives them:
  // stopped with CTRL.enable 0 and STATUS.fired 1, or armed again with CTRL.enable 1 and
  // STATUS.fired 0 when the write came after the fire. Armed means the next event fires.
  int outcome_stopped = 0;
  int outcome_armed = 0;
  int outcome_halted_enabled = 0;
  int outcome_other = 0;

  task automatic trial(input int offset);
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] unused;
    int rises_before;
    bit next_fires;

    // Armed: enable written 0 then 1, no rearm
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_CTRL, 32'h1);
    repeat (4) @(posedge clk);
    rises_before = xtrig_out_rises;

    // The CTRL write with enable 1 starts now; the event comes offset cycles later
    fork
      access(1'b1, REG_CTRL, 32'h1, unused);
      begin
        repeat (offset) @(posedge clk);
        xtrig_event();
      end
    join
    repeat (24) @(posedge clk);
    if (xtrig_out_rises != rises_before + 1) begin
      fail($sformatf("offset %0d: the event while armed gave %0d xtrig_out pulses, expected 1", offset,
                     xtrig_out_rises - rises_before));
    end
    read_reg(REG_CTRL, ctrl);
    read_reg(REG_STATUS, status);

    // A second event shows whether the sequencer is armed
    rises_before = xtrig_out_rises;
    @(posedge clk);
    xtrig_event();
    repeat (24) @(posedge clk);
    next_fires = (xtrig_out_rises != rises_before);

    $display("tb_trig_ctrl: offset %2d: CTRL.enable %0b, STATUS.fired %0b, stage %0d, next event %s", offset,
             ctrl[0], status[2], status[4:3], next_fires ? "fires" : "does not fire");
    if (!ctrl[0] && status[2] && !next_fires) begin
      outcome_stopped++;
    end else if (ctrl[0] && !status[2] && next_fires) begin
      outcome_armed++;
    end else if (ctrl[0] && !status[2] && !next_fires) begin
      outcome_halted_enabled++;
      fail($sformatf("offset %0d: CTRL.enable reads 1 and STATUS.fired 0, but the sequencer stays halted", offset));
    end else begin
      outcome_other++;
      fail($sformatf("offset %0d: CTRL %08h, STATUS %08h, next event %s: not a state the specification gives",
                     offset, ctrl, status, next_fires ? "fires" : "does not fire"));
    end
  endtask

  initial begin
    logic [31:0] status;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    while (core_ready !== 1'b1) @(posedge clk);
    write_reg(REG_TRIG_STAGE, 32'h0001_0000);
    write_reg(REG_TRIG_COUNT, 32'h1);
    write_reg(REG_TRIG_OUT, 32'h1);
    read_reg(REG_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS.fired set after reset");

    // The write reaches the register some 5 to 8 cycles after req rises, and the fire reaches it
    // 3 cycles after the event, so this range puts the fire before, in and after the write's cycle
    for (int offset = 0; offset <= 12; offset++) begin
      trial(offset);
    end

    $display("FIGURE trig_ctrl_outcomes stopped %0d armed %0d halted_enabled %0d other %0d", outcome_stopped,
             outcome_armed, outcome_halted_enabled, outcome_other);
    $display("FIGURE trig_ctrl_coincidences %0d", coincidences);
    if (outcome_stopped == 0 || outcome_armed == 0) begin
      fail("the sweep did not put the event on both sides of the CTRL write");
    end
    if (coincidences == 0) begin
      fail("no CTRL write reached the register file in the cycle of a fire");
    end
    if (errors == 0) begin
      $display("PASS tb_trig_ctrl");
    end else begin
      $display("FAIL tb_trig_ctrl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_trig_ctrl: time limit");
    $finish;
  end

endmodule
