// Unit test of d2d_trig_seq behind d2d_match_bank: stage counting, xtrig_in edges, rearm, latency
module tb_trig_seq;

  import d2d_pkg::*;

  localparam int N = 12;
  localparam logic [7:0] KEY = 8'h5A;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  beat_t beat_a;
  beat_t beat_b;
  match_cfg_t [N-1:0] match_cfg;
  trig_cfg_t cfg;
  logic hit_valid_a;
  logic hit_valid_b;
  logic [15:0] hits_a;
  logic [15:0] hits_b;
  logic [N-1:0] active;
  logic [3:0] xtrig_in;
  logic [3:0] xtrig_out;
  logic fire_a;
  logic fire_b;
  logic fired;
  logic [1:0] stage;

  d2d_match_bank #(.N_MATCH(N)) u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_a      (beat_a),
    .beat_b      (beat_b),
    .cfg         (match_cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .active      (active)
  );

  d2d_trig_seq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .xtrig_in    (xtrig_in),
    .xtrig_out   (xtrig_out),
    .fire_a      (fire_a),
    .fire_b      (fire_b),
    .fired       (fired),
    .stage       (stage)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int fires_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Beat streams
  beat_t stream [2][$];
  int    last_beat_cycle [2][$];

  always @(posedge clk) begin
    beat_t next_a;
    beat_t next_b;
    next_a = '0;
    next_b = '0;
    if (stream[0].size() > 0) begin
      next_a = stream[0].pop_front();
    end
    if (stream[1].size() > 0) begin
      next_b = stream[1].pop_front();
    end
    beat_a <= next_a;
    beat_b <= next_b;
  end

  // A flit whose beat 0 carries KEY in byte k for each matcher k in the set
  task automatic add_flit(input int dir, input logic [15:0] matchers);
    for (int j = 0; j < 8; j++) begin
      beat_t b;
      b = '0;
      b.valid = 1'b1;
      b.first = (j == 0);
      b.last = (j == 7);
      b.index = 3'(j);
      b.sync = 1'b1;
      b.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (j == 0) begin
        for (int k = 0; k < 16; k++) begin
          b.data[8*k +: 8] = matchers[k] ? KEY : 8'h00;
        end
      end
      stream[dir].push_back(b);
    end
  endtask

  task automatic add_idle(input int dir, input int count);
    for (int i = 0; i < count; i++) begin
      stream[dir].push_back('0);
    end
  endtask

  task automatic wait_drain();
    while (stream[0].size() > 0 || stream[1].size() > 0) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
  endtask

  // Reference model of the sequencer, on the hit vectors seen at its inputs
  logic [1:0]  m_stage;
  int          m_ordinal;
  logic        m_halted;
  logic [3:0]  m_xin_q;
  logic [3:0]  m_xin_2q;
  logic        m_fire_a;
  logic        m_fire_b;
  logic        m_fire;
  logic        m_fired;
  logic [3:0]  m_xout;
  int          m_hold;
  logic        check_model = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_stage = 0;
      m_ordinal = 1;
      m_halted = 0;
      m_xin_q = 0;
      m_xin_2q = 0;
      m_fire_a = 0;
      m_fire_b = 0;
      m_fire = 0;
      m_fired = 0;
      m_xout = 0;
      m_hold = 0;
    end else begin
      logic ev_a;
      logic ev_b;
      logic ev_x;
      logic ev;
      int   target;
      logic done;
      logic fire_now;
      if (check_model) begin
        if (xtrig_out !== m_xout || fire_a !== m_fire_a || fire_b !== m_fire_b || fired !== m_fired || stage !== m_stage) begin
          $display("ERROR cycle %0d: xtrig_out %h/%h fire_a %b/%b fire_b %b/%b fired %b/%b stage %0d/%0d (design/model)", cycle, xtrig_out, m_xout, fire_a, m_fire_a, fire_b, m_fire_b, fired, m_fired, stage, m_stage);
          errors++;
        end
      end
      if (fire_a || fire_b) begin
        fires_seen++;
      end
      ev_a = hit_valid_a && ((hits_a & cfg.stage_match_mask[m_stage]) != 0);
      ev_b = hit_valid_b && ((hits_b & cfg.stage_match_mask[m_stage]) != 0);
      ev_x = ((m_xin_q & ~m_xin_2q & cfg.stage_xtrig_mask[m_stage]) != 0);
      ev = ev_a || ev_b || ev_x;
      target = (cfg.stage_count[m_stage] == 0) ? 1 : int'(cfg.stage_count[m_stage]);
      done = cfg.enable && !m_halted && ev && (m_ordinal >= target);
      fire_now = done && (m_stage >= cfg.last_stage);
      // Output registers
      if (m_fire) begin
        m_xout = cfg.out_mask;
        m_hold = 7;
      end else if (m_hold != 0) begin
        m_hold--;
      end else begin
        m_xout = 0;
      end
      m_fire_a = fire_now && ev_a;
      m_fire_b = fire_now && ev_b && !ev_a;
      m_fire = fire_now;
      m_fired = fire_now && !cfg.rearm;
      // Stage state
      if (!cfg.enable) begin
        m_stage = 0;
        m_ordinal = 1;
        m_halted = 0;
      end else if (done) begin
        m_ordinal = 1;
        if (fire_now) begin
          m_stage = 0;
          m_halted = !cfg.rearm;
        end else begin
          m_stage = m_stage + 1;
        end
      end else if (!m_halted && ev) begin
        m_ordinal++;
      end
      m_xin_2q = m_xin_q;
      m_xin_q = xtrig_in;
    end
  end

  // Directed checks
  task automatic check_latency();
    int t_last;
    int t_change;
    int t_fire;
    int width;
    cfg <= '0;
    @(posedge clk);
    cfg.enable <= 1'b1;
    cfg.last_stage <= 2'd0;
    cfg.out_mask <= 4'hA;
    cfg.stage_match_mask[0] <= 16'h0001;
    cfg.stage_count[0] <= 16'd1;
    repeat (4) @(posedge clk);
    add_flit(0, 16'h0001);
    t_last = -1;
    t_change = -1;
    t_fire = -1;
    width = 0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (beat_a.valid && beat_a.last && t_last < 0) begin
        t_last = cycle;
      end
      if (fire_a && t_fire < 0) begin
        t_fire = cycle;
      end
      if (xtrig_out != 0 && t_change < 0) begin
        t_change = cycle;
      end
      if (xtrig_out == 4'hA) begin
        width++;
      end
    end
    $display("FIGURE trig_latency_cycles %0d", t_change - t_last);
    if (t_change - t_last != 5) begin
      $display("ERROR: trigger latency %0d cycles from the last beat in the descrambler register, expected 5", t_change - t_last);
      errors++;
    end
    if (t_fire - t_last != 4) begin
      $display("ERROR: fire_a %0d cycles after the last beat, expected 4 (one after hit_valid)", t_fire - t_last);
      errors++;
    end
    if (width != 8) begin
      $display("ERROR: xtrig_out driven for %0d cycles, expected 8", width);
      errors++;
    end
    if (!dut.halted_q) begin
      $display("ERROR: sequencer did not stop after firing without rearm");
      errors++;
    end
    cfg.enable <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_stages();
    int fires_before;
    cfg <= '0;
    @(posedge clk);
    cfg.enable <= 1'b1;
    cfg.last_stage <= 2'd3;
    cfg.out_mask <= 4'h5;
    cfg.stage_match_mask[0] <= 16'h0002;
    cfg.stage_count[0] <= 16'd2;
    cfg.stage_xtrig_mask[1] <= 4'h4;
    cfg.stage_count[1] <= 16'd0;
    cfg.stage_match_mask[2] <= 16'h0008;
    cfg.stage_count[2] <= 16'd3;
    cfg.stage_match_mask[3] <= 16'h0800;
    cfg.stage_count[3] <= 16'd1;
    repeat (4) @(posedge clk);
    fires_before = fires_seen;

    // Stage 0: two flits on matcher 1, one of them from B; a flit on matcher 3 does not count
    add_flit(0, 16'h0008);
    add_flit(1, 16'h0002);
    wait_drain();
    if (stage !== 2'd0) begin
      $display("ERROR: stage %0d after one of two events, expected 0", stage);
      errors++;
    end
    add_flit(0, 16'h0002);
    wait_drain();
    if (stage !== 2'd1) begin
      $display("ERROR: stage %0d after two events, expected 1", stage);
      errors++;
    end

    // Stage 1: xtrig_in bit 2 held high counts once; bit 0 is not in the mask
    xtrig_in <= 4'h1;
    repeat (4) @(posedge clk);
    if (stage !== 2'd1) begin
      $display("ERROR: xtrig_in bit outside the mask moved the stage");
      errors++;
    end
    xtrig_in <= 4'h5;
    repeat (6) @(posedge clk);
    if (stage !== 2'd2) begin
      $display("ERROR: stage %0d after an xtrig_in edge, expected 2", stage);
      errors++;
    end

    // Stage 2: a level on xtrig_in is not an event; three matcher 3 flits are needed
    add_flit(0, 16'h0008);
    add_flit(0, 16'h0008);
    wait_drain();
    if (stage !== 2'd2) begin
      $display("ERROR: stage %0d after two of three events, expected 2", stage);
      errors++;
    end
    xtrig_in <= 4'h0;
    add_flit(1, 16'h0008);
    wait_drain();
    if (stage !== 2'd3) begin
      $display("ERROR: stage %0d after three events, expected 3", stage);
      errors++;
    end

    // Stage 3: A and B in the same cycle, A is the trigger flit
    add_flit(0, 16'h0800);
    add_flit(1, 16'h0800);
    wait_drain();
    if (fires_seen != fires_before + 1) begin
      $display("ERROR: %0d fires in the stage sequence, expected 1", fires_seen - fires_before);
      errors++;
    end
    cfg.enable <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_rearm(input logic rearm);
    int fires_before;
    cfg <= '0;
    @(posedge clk);
    cfg.enable <= 1'b1;
    cfg.rearm <= rearm;
    cfg.last_stage <= 2'd0;
    cfg.out_mask <= 4'h3;
    cfg.stage_match_mask[0] <= 16'h0010;
    cfg.stage_count[0] <= 16'd1;
    repeat (4) @(posedge clk);
    fires_before = fires_seen;
    add_flit(1, 16'h0010);
    add_idle(1, 20);
    add_flit(1, 16'h0010);
    wait_drain();
    if (fires_seen - fires_before != (rearm ? 2 : 1)) begin
      $display("ERROR: %0d fires with rearm %b", fires_seen - fires_before, rearm);
      errors++;
    end
    cfg.enable <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic random_cfg();
    trig_cfg_t next;
    next = '0;
    next.enable = ($urandom_range(7) != 0);
    next.rearm = ($urandom_range(3) != 0);
    next.last_stage = 2'($urandom_range(3));
    next.out_mask = 4'($urandom);
    for (int t = 0; t < 4; t++) begin
      next.stage_match_mask[t] = 16'($urandom);
      next.stage_xtrig_mask[t] = 4'($urandom);
      next.stage_count[t] = 16'($urandom_range(2));
    end
    cfg <= next;
  endtask

  initial begin
    match_cfg = '0;
    for (int k = 0; k < N; k++) begin
      match_cfg[k].enable = 1'b1;
      match_cfg[k].dir_enable = 2'b11;
      match_cfg[k].beat_select = 8'h01;
      match_cfg[k].pattern[8*k +: 8] = KEY;
      match_cfg[k].mask[8*k +: 8] = 8'hFF;
    end
    cfg = '0;
    xtrig_in = '0;
    beat_a = '0;
    beat_b = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    check_latency();
    check_stages();
    check_rearm(1'b0);
    check_rearm(1'b1);

    // Random events and configurations against the model
    for (int round = 0; round < 800; round++) begin
      if ($urandom_range(7) == 0) begin
        random_cfg();
      end
      for (int dir = 0; dir < 2; dir++) begin
        add_flit(dir, 16'($urandom) & 16'($urandom) & 16'h0FFF);
        add_idle(dir, ($urandom_range(1) == 0) ? 0 : $urandom_range(4));
      end
      repeat ($urandom_range(4, 10)) begin
        @(posedge clk);
        if ($urandom_range(3) == 0) begin
          xtrig_in <= 4'($urandom);
        end
      end
    end
    wait_drain();

    $display("FIGURE trig_fires_checked %0d", fires_seen);
    if (fires_seen < 20) begin
      $display("ERROR: only %0d fires in the run", fires_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_trig_seq");
    end else begin
      $error("FAIL tb_trig_seq: %0d errors", errors);
    end
    $finish;
  end

endmodule
