// Unit test of d2d_match_bank: compare, masks, beat selects, enables at flit starts, T+3 timing
module tb_match_bank;

  import d2d_pkg::*;

  localparam int N = 12;
  localparam int MAX_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  beat_t beat_a;
  beat_t beat_b;
  match_cfg_t [N-1:0] cfg;
  logic hit_valid_a;
  logic hit_valid_b;
  logic [15:0] hits_a;
  logic [15:0] hits_b;
  logic [N-1:0] active;

  d2d_match_bank #(.N_MATCH(N)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_a      (beat_a),
    .beat_b      (beat_b),
    .cfg         (cfg),
    .hit_valid_a (hit_valid_a),
    .hits_a      (hits_a),
    .hit_valid_b (hit_valid_b),
    .hits_b      (hits_b),
    .active      (active)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int flits_checked = 0;
  int flits_hit = 0;

  // Configuration in each cycle, for the reference model
  match_cfg_t cfg_history [MAX_CYCLES][N];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    for (int k = 0; k < N; k++) begin
      cfg_history[cycle][k] = cfg[k];
    end
  end

  // Stimulus queue per direction: one entry per cycle
  beat_t stream [2][$];
  int    stream_cycle [2][$];

  // Completed flits per direction, with the cycle of each beat in the input register
  typedef struct {
    beat_t beats [8];
    int    cycles [8];
  } flit_record_t;

  int           expect_cycle [2][$];
  flit_record_t expect_flit [2][$];

  // Reference model of one flit: beats presented in cycles first_cycle + j
  function automatic logic [15:0] model_hits(input int dir, input beat_t beats [8], input int beat_cycle [8]);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < N; k++) begin
      match_cfg_t start_cfg;
      logic any;
      start_cfg = cfg_history[beat_cycle[0] + 2][k];
      any = 1'b0;
      for (int j = 0; j < 8; j++) begin
        match_cfg_t beat_cfg;
        beat_cfg = cfg_history[beat_cycle[j] + 1][k];
        if ((((beats[j].data ^ beat_cfg.pattern) & beat_cfg.mask) == '0) && start_cfg.beat_select[j] && beats[j].sync) begin
          any = 1'b1;
        end
      end
      result[k] = any & start_cfg.enable & start_cfg.dir_enable[dir];
    end
    return result;
  endfunction

  // Driver and monitor
  logic [255:0] pool [4];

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

  // Flit bookkeeping at the input register (cycle of each beat in beat_x)
  beat_t       open_beats [2][8];
  int          open_cycles [2][8];
  int          open_count [2];
  logic        open_flit [2];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int dir = 0; dir < 2; dir++) begin
        beat_t b;
        b = (dir == 0) ? beat_a : beat_b;
        if (b.abort) begin
          open_flit[dir] = 1'b0;
        end else if (b.valid && b.first) begin
          open_flit[dir] = 1'b1;
          open_count[dir] = 0;
        end
        if (b.valid && open_flit[dir]) begin
          open_beats[dir][open_count[dir]] = b;
          open_cycles[dir][open_count[dir]] = cycle;
          open_count[dir] = open_count[dir] + 1;
          if (b.last) begin
            open_flit[dir] = 1'b0;
            if (open_count[dir] == 8) begin
              flit_record_t record;
              for (int j = 0; j < 8; j++) begin
                record.beats[j] = open_beats[dir][j];
                record.cycles[j] = open_cycles[dir][j];
              end
              expect_cycle[dir].push_back(cycle);
              expect_flit[dir].push_back(record);
            end
          end
        end
      end
    end
  end

  // Hits are computed when the pulse is due, so that the configuration history is complete
  always @(posedge clk) begin
    if (rst_n) begin
      for (int dir = 0; dir < 2; dir++) begin
        logic valid;
        logic [15:0] hits;
        valid = (dir == 0) ? hit_valid_a : hit_valid_b;
        hits = (dir == 0) ? hits_a : hits_b;
        if (expect_cycle[dir].size() > 0 && expect_cycle[dir][0] + 3 == cycle) begin
          logic [15:0] expected;
          expected = model_hits(dir, expect_flit[dir][0].beats, expect_flit[dir][0].cycles);
          if (!valid) begin
            $display("ERROR dir %0d: no hit_valid in cycle %0d for the flit ending in %0d", dir, cycle, expect_cycle[dir][0]);
            errors++;
          end else if (hits !== expected) begin
            $display("ERROR dir %0d: hits %h, expected %h, flit ending in %0d", dir, hits, expected, expect_cycle[dir][0]);
            errors++;
          end
          if (expected != 0) begin
            flits_hit++;
          end
          flits_checked++;
          void'(expect_cycle[dir].pop_front());
          void'(expect_flit[dir].pop_front());
        end else if (valid) begin
          $display("ERROR dir %0d: unexpected hit_valid in cycle %0d", dir, cycle);
          errors++;
        end else if (hits !== 16'h0) begin
          $display("ERROR dir %0d: hits %h without hit_valid in cycle %0d", dir, hits, cycle);
          errors++;
        end
      end
    end
  end

  // Stimulus helpers
  task automatic add_idle(input int dir, input int count);
    for (int i = 0; i < count; i++) begin
      stream[dir].push_back('0);
    end
  endtask

  // A truncated flit ends at beat stop_at with an abort pulse, or directly before the next first
  // beat; with orphan set, the beats after the abort still arrive and must be ignored
  task automatic add_flit(input int dir, input logic sync, input int gap, input int stop_at, input logic abort_pulse, input logic orphan = 1'b0);
    for (int j = 0; j < 8; j++) begin
      beat_t b;
      if (j == stop_at) begin
        if (abort_pulse) begin
          b = '0;
          b.abort = 1'b1;
          stream[dir].push_back(b);
        end
        if (!orphan) begin
          return;
        end
      end
      b = '0;
      b.valid = 1'b1;
      b.first = (j == 0);
      b.last = (j == 7);
      b.index = 3'(j);
      b.sync = sync;
      if (orphan && j > stop_at) begin
        b.first = 1'b0;
      end
      b.data = pool[$urandom_range(3)];
      if ($urandom_range(3) == 0) begin
        b.data[$urandom_range(255)] ^= 1'b1;
      end
      stream[dir].push_back(b);
      if (j < 7) begin
        add_idle(dir, gap);
      end
    end
  endtask

  task automatic wait_drain();
    while (stream[0].size() > 0 || stream[1].size() > 0) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
  endtask

  // Changes are made with nonblocking assignments, as a register in the CSR block would make them
  task automatic random_cfg(input int k);
    match_cfg_t next;
    next.pattern = pool[$urandom_range(3)];
    next.mask = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if ($urandom_range(1) == 0) begin
      next.mask = next.mask & {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    next.beat_select = 8'($urandom);
    next.dir_enable = 2'($urandom_range(1, 3));
    next.enable = ($urandom_range(3) != 0);
    cfg[k] <= next;
  endtask

  // Directed check of the enable taking effect only at a flit start
  task automatic check_enable_at_flit_start();
    beat_t b;
    int wait_cycles;
    cfg = '0;
    cfg[0].pattern = pool[0];
    cfg[0].mask = '1;
    cfg[0].beat_select = 8'hFF;
    cfg[0].dir_enable = 2'b01;
    cfg[0].enable = 1'b0;
    repeat (4) @(posedge clk);
    if (active[0] !== 1'b0) begin
      $display("ERROR: matcher 0 active while disabled");
      errors++;
    end

    // Enable set in the middle of a flit: that flit must not hit, the next one must
    for (int j = 0; j < 8; j++) begin
      b = '0;
      b.valid = 1'b1;
      b.first = (j == 0);
      b.last = (j == 7);
      b.index = 3'(j);
      b.sync = 1'b1;
      b.data = pool[0];
      stream[0].push_back(b);
    end
    for (int j = 0; j < 8; j++) begin
      b = '0;
      b.valid = 1'b1;
      b.first = (j == 0);
      b.last = (j == 7);
      b.index = 3'(j);
      b.sync = 1'b1;
      b.data = pool[0];
      stream[0].push_back(b);
    end
    repeat (5) @(posedge clk);
    cfg[0].enable <= 1'b1;
    repeat (3) @(posedge clk);
    if (active[0] !== 1'b0) begin
      $display("ERROR: matcher 0 active in the middle of the flit in which it was enabled");
      errors++;
    end

    // Enable cleared in the middle of the second flit: active holds until the flit ends
    repeat (6) @(posedge clk);
    if (active[0] !== 1'b1) begin
      $display("ERROR: matcher 0 not active during the flit after its enable");
      errors++;
    end
    cfg[0].enable <= 1'b0;
    repeat (3) @(posedge clk);
    if (active[0] !== 1'b1) begin
      $display("ERROR: matcher 0 inactive in the middle of the flit in which it was disabled");
      errors++;
    end
    wait_drain();
    wait_cycles = 0;
    while (active[0] !== 1'b0 && wait_cycles < 4) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (active[0] !== 1'b0) begin
      $display("ERROR: matcher 0 still active on an idle link after its enable was cleared");
      errors++;
    end
  endtask

  // Directed check: a matcher enabled for B only is active, and an aborted flit leaves the
  // direction idle, so a cleared enable is no longer active without a new flit
  task automatic check_active_after_abort();
    beat_t b;
    cfg <= '0;
    @(posedge clk);
    cfg[1].dir_enable <= 2'b10;
    cfg[1].enable <= 1'b1;
    cfg[1].beat_select <= 8'hFF;
    repeat (4) @(posedge clk);
    if (active[1] !== 1'b1) begin
      $display("ERROR: matcher 1 enabled for B only is not active");
      errors++;
    end
    for (int dir = 0; dir < 2; dir++) begin
      for (int j = 0; j < 3; j++) begin
        b = '0;
        b.valid = 1'b1;
        b.first = (j == 0);
        b.index = 3'(j);
        b.sync = 1'b1;
        b.data = pool[1];
        stream[dir].push_back(b);
      end
      b = '0;
      b.abort = 1'b1;
      stream[dir].push_back(b);
    end
    repeat (12) @(posedge clk);
    cfg[1].enable <= 1'b0;
    repeat (4) @(posedge clk);
    if (active[1] !== 1'b0) begin
      $display("ERROR: matcher 1 still active after an aborted flit and a cleared enable");
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      pool[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    cfg = '0;
    beat_a = '0;
    beat_b = '0;
    open_flit = '{1'b0, 1'b0};
    open_count = '{0, 0};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    check_enable_at_flit_start();
    check_active_after_abort();

    // Random traffic with live configuration changes
    for (int k = 0; k < N; k++) begin
      random_cfg(k);
    end
    for (int round = 0; round < 700; round++) begin
      for (int dir = 0; dir < 2; dir++) begin
        int kind;
        kind = $urandom_range(9);
        if (kind == 0) begin
          add_flit(dir, 1'b1, $urandom_range(1), $urandom_range(1, 7), 1'b1, $urandom_range(1));
        end else if (kind == 1) begin
          add_flit(dir, 1'b1, 0, $urandom_range(1, 7), 1'b0);
        end else if (kind == 2) begin
          add_flit(dir, 1'b0, 0, 8, 1'b0);
        end else begin
          add_flit(dir, 1'b1, ($urandom_range(3) == 0) ? 1 : 0, 8, 1'b0);
        end
        add_idle(dir, ($urandom_range(2) == 0) ? $urandom_range(3) : 0);
      end
      // Live configuration change while traffic runs
      repeat ($urandom_range(4, 12)) @(posedge clk);
      random_cfg($urandom_range(N - 1));
    end
    wait_drain();

    // Same-cycle completion in both directions
    for (int round = 0; round < 20; round++) begin
      add_flit(0, 1'b1, 0, 8, 1'b0);
      add_flit(1, 1'b1, 0, 8, 1'b0);
    end
    wait_drain();

    $display("FIGURE match_bank_flits_checked %0d", flits_checked);
    $display("FIGURE match_bank_flits_with_hits %0d", flits_hit);
    if (flits_checked < 1000 || flits_hit < 100) begin
      $display("ERROR: too few flits checked (%0d) or hit (%0d)", flits_checked, flits_hit);
      errors++;
    end
    if (expect_cycle[0].size() != 0 || expect_cycle[1].size() != 0) begin
      $display("ERROR: flits without hit_valid at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_match_bank");
    end else begin
      $error("FAIL tb_match_bank: %0d errors", errors);
    end
    $finish;
  end

endmodule
