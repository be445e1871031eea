// Unit test of d2d_trace_buf: speculative writes and rollback, metadata, drops when full, drain
module tb_trace_buf;

  import d2d_pkg::*;

  localparam int MAX_CYCLES = 120000;
  localparam int DEPTH = 1536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  beat_t beat_in;
  logic hit_valid;
  logic [15:0] hits;
  logic keep_all;
  logic [15:0] keep_mask;
  flit_status_t status;
  replay_status_t replay;
  logic fire;
  logic out_valid;
  logic [255:0] out_data;
  logic [15:0] out_tag;
  logic out_ready;
  logic ev_kept;
  logic ev_dropped_full;

  d2d_trace_buf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_in         (beat_in),
    .hit_valid       (hit_valid),
    .hits            (hits),
    .keep_all        (keep_all),
    .keep_mask       (keep_mask),
    .status          (status),
    .replay          (replay),
    .fire            (fire),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_ready       (out_ready),
    .ev_kept         (ev_kept),
    .ev_dropped_full (ev_dropped_full)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One completed flit as the test expects it
  typedef struct {
    int             last_cycle;
    logic [255:0]   data [8];
    logic           kept;
    logic [15:0]    hits;
    logic           fire;
    flit_status_t   status;
    logic [1:0]     replay;
  } flit_t;

  // Stimulus: beat stream and result schedule
  beat_t          stream [$];
  flit_t          planned [$];
  logic           sched_hit [MAX_CYCLES];
  logic [15:0]    sched_hits [MAX_CYCLES];
  logic           sched_fire [MAX_CYCLES];
  logic           sched_status [MAX_CYCLES];
  flit_status_t   sched_status_value [MAX_CYCLES];
  logic           sched_replay [MAX_CYCLES];
  logic [1:0]     sched_replay_value [MAX_CYCLES];
  flit_t          completed [$];
  logic           in_flit = 1'b0;
  int             beat_count = 0;
  int             flits_completed = 0;

  always @(posedge clk) begin
    beat_t next;

    // Completed flits at the buffer input, in the cycle of their last beat
    if (rst_n) begin
      if (beat_in.abort) begin
        in_flit = 1'b0;
      end else if (beat_in.valid && beat_in.first) begin
        in_flit = 1'b1;
        beat_count = 0;
      end
      if (beat_in.valid && in_flit) begin
        beat_count++;
        if (beat_in.last) begin
          in_flit = 1'b0;
          if (beat_count == 8) begin
            flit_t f;
            int status_delay;
            int replay_delay;
            f = planned.pop_front();
            f.last_cycle = cycle;
            f.status.timestamp = 48'(cycle);
            f.kept = keep_all || ((f.hits & keep_mask) != 0);
            status_delay = $urandom_range(1, 3);
            replay_delay = $urandom_range(4, 6);
            sched_hit[cycle + 3] = 1'b1;
            sched_hits[cycle + 3] = f.hits;
            sched_fire[cycle + 4] = f.fire;
            sched_status[cycle + status_delay] = 1'b1;
            sched_status_value[cycle + status_delay] = f.status;
            sched_replay[cycle + replay_delay] = 1'b1;
            sched_replay_value[cycle + replay_delay] = f.replay;
            completed.push_back(f);
            flits_completed++;
          end
        end
      end
    end

    // Drive the next cycle
    next = '0;
    if (stream.size() > 0) begin
      next = stream.pop_front();
    end
    beat_in <= next;
    hit_valid <= sched_hit[cycle + 1];
    hits <= sched_hit[cycle + 1] ? sched_hits[cycle + 1] : 16'h0;
    fire <= sched_fire[cycle + 1];
    status <= sched_status[cycle + 1] ? sched_status_value[cycle + 1] : '0;
    replay.valid <= sched_replay[cycle + 1];
    replay.status <= sched_replay[cycle + 1] ? sched_replay_value[cycle + 1] : 2'd0;
  end

  // Scoreboard: verdict pulses, expected output stream
  typedef struct {
    logic [255:0] data;
    logic [15:0]  tag;
  } out_beat_t;

  out_beat_t expected [$];
  int        kept_count = 0;
  int        dropped_count = 0;
  int        rejected_count = 0;
  int        lost_since_kept = 0;
  int        stored = 0;
  int        out_count = 0;
  logic [47:0] kept_first_timestamp;
  logic [47:0] kept_last_timestamp;
  int        kept_timestamps = 0;

  function automatic void push_flit(input flit_t f, input int loss);
    out_beat_t b;
    logic [255:0] meta;
    logic [7:0] seq;
    seq = f.data[0][7:0];
    for (int j = 0; j < 8; j++) begin
      b.data = f.data[j];
      b.tag = {5'b00000, 3'(j), seq};
      expected.push_back(b);
    end
    meta = '0;
    meta[47:0] = f.status.timestamp;
    meta[55:48] = f.status.seq;
    meta[57:56] = f.status.map.width;
    meta[69:58] = f.status.map.repair;
    meta[70] = f.status.crc0_bad;
    meta[71] = f.status.crc1_bad;
    meta[73:72] = f.replay;
    meta[74] = f.status.sync;
    meta[75] = f.fire;
    meta[76] = f.status.ovr;
    meta[95:80] = f.hits;
    meta[111:96] = (loss > 65535) ? 16'hFFFF : 16'(loss);
    b.data = meta;
    b.tag = {~f.status.sync, f.fire, (f.replay != 2'd0), (f.status.crc0_bad | f.status.crc1_bad), 1'b1, 3'd0, seq};
    expected.push_back(b);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // Verdict pulses come one cycle after the last beat reaches the write stage (T+8)
      if (completed.size() > 0 && completed[0].last_cycle + 8 == cycle) begin
        flit_t f;
        f = completed.pop_front();
        if (f.kept) begin
          if (ev_kept && !ev_dropped_full) begin
            push_flit(f, lost_since_kept);
            lost_since_kept = 0;
            kept_count++;
            stored += 9;
            if (kept_timestamps == 0) begin
              kept_first_timestamp = f.status.timestamp;
            end
            kept_last_timestamp = f.status.timestamp;
            kept_timestamps++;
          end else if (ev_dropped_full && !ev_kept) begin
            dropped_count++;
            lost_since_kept++;
            if (stored < DEPTH - 9 - 8) begin
              $display("ERROR cycle %0d: flit dropped with only %0d beats stored", cycle, stored);
              errors++;
            end
          end else begin
            $display("ERROR cycle %0d: kept flit ending in %0d gave ev_kept %b ev_dropped_full %b", cycle, f.last_cycle, ev_kept, ev_dropped_full);
            errors++;
          end
        end else begin
          rejected_count++;
          if (ev_kept || ev_dropped_full) begin
            $display("ERROR cycle %0d: rejected flit ending in %0d gave ev_kept %b ev_dropped_full %b", cycle, f.last_cycle, ev_kept, ev_dropped_full);
            errors++;
          end
        end
      end else if (ev_kept || ev_dropped_full) begin
        $display("ERROR cycle %0d: verdict pulse without a flit", cycle);
        errors++;
      end

      // Output beats, and data held while not taken
      if (out_valid && out_ready) begin
        out_beat_t b;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: output beat %h tag %h with none expected", cycle, out_data[63:0], out_tag);
          errors++;
        end else begin
          b = expected.pop_front();
          if (out_data !== b.data || out_tag !== b.tag) begin
            $display("ERROR cycle %0d: output beat %0d: tag %h data %h, expected tag %h data %h", cycle, out_count, out_tag, out_data[127:0], b.tag, b.data[127:0]);
            errors++;
          end
        end
        out_count++;
        stored--;
      end
    end else if (cycle > 0) begin
      if (out_valid !== 1'b0) begin
        $display("ERROR cycle %0d: out_valid %b in reset", cycle, out_valid);
        errors++;
      end
    end
  end

  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic [15:0]  held_tag;

  always @(posedge clk) begin
    if (held_valid && (out_valid !== 1'b1 || out_data !== held_data || out_tag !== held_tag)) begin
      $display("ERROR cycle %0d: output changed before it was taken", cycle);
      errors++;
    end
    held_valid = rst_n && out_valid && !out_ready;
    held_data = out_data;
    held_tag = out_tag;
  end

  // Stimulus helpers
  logic [7:0] next_seq = 8'd0;

  function automatic flit_t make_flit(input logic keep);
    flit_t f;
    for (int j = 0; j < 8; j++) begin
      f.data[j] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    f.data[0][7:0] = next_seq;
    next_seq++;
    f.hits = 16'($urandom) & 16'hFFFE;
    f.hits[0] = keep;
    f.fire = ($urandom_range(9) == 0);
    f.status = '0;
    f.status.valid = 1'b1;
    f.status.sync = ($urandom_range(7) != 0);
    f.status.ovr = ($urandom_range(7) == 0);
    f.status.seq = f.data[0][7:0];
    f.status.ack_seq = 8'($urandom);
    f.status.flags = 8'($urandom);
    f.status.crc0_bad = ($urandom_range(7) == 0);
    f.status.crc1_bad = ($urandom_range(7) == 0);
    f.status.map.width = 2'($urandom);
    f.status.map.repair = 12'($urandom);
    f.replay = 2'($urandom);
    return f;
  endfunction

  // A flit of 8 beats with gap idle cycles after each beat but the last; a truncated flit ends at
  // beat stop_at, with an abort pulse or followed directly by the next first beat
  task automatic add_flit(input logic keep, input int gap_max, input int stop_at, input logic abort_pulse, input logic orphan = 1'b0);
    flit_t f;
    f = make_flit(keep);
    for (int j = 0; j < 8; j++) begin
      beat_t b;
      if (j == stop_at) begin
        if (abort_pulse) begin
          b = '0;
          b.abort = 1'b1;
          stream.push_back(b);
        end
        if (!orphan) begin
          return;
        end
      end
      b = '0;
      b.valid = 1'b1;
      b.first = (j == 0) && !(orphan && j > stop_at);
      b.last = (j == 7);
      b.index = 3'(j);
      b.sync = f.status.sync;
      b.ovr = f.status.ovr;
      b.data = f.data[j];
      stream.push_back(b);
      if (j < 7) begin
        for (int i = 0; i < $urandom_range(gap_max); i++) begin
          stream.push_back('0);
        end
      end
    end
    if (stop_at < 8) begin
      return;
    end
    planned.push_back(f);
  endtask

  task automatic wait_stream();
    while (stream.size() > 0) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic wait_empty();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || completed.size() > 0) && guard < 4 * DEPTH) begin
      @(posedge clk);
      guard++;
    end
    if (expected.size() > 0 || completed.size() > 0) begin
      $display("ERROR cycle %0d: %0d beats still expected after the drain", cycle, expected.size());
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  function automatic void phase_end(input string name, input int kept_before, input int dropped_before);
    $display("phase %s: kept %0d dropped %0d, cycle %0d", name, kept_count - kept_before, dropped_count - dropped_before, cycle);
  endfunction

  int kept_before;
  int dropped_before;
  int ready_percent = 100;

  always @(posedge clk) begin
    out_ready <= ($urandom_range(99) < ready_percent);
  end

  initial begin
    for (int i = 0; i < MAX_CYCLES; i++) begin
      sched_hit[i] = 1'b0;
      sched_fire[i] = 1'b0;
      sched_status[i] = 1'b0;
      sched_replay[i] = 1'b0;
    end
    beat_in = '0;
    keep_all = 1'b0;
    keep_mask = 16'h0001;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Back-to-back flits at one beat per cycle with alternating verdicts
    kept_before = kept_count;
    dropped_before = dropped_count;
    for (int i = 0; i < 64; i++) begin
      add_flit(i % 2 == 0, 0, 8, 1'b0);
    end
    wait_stream();
    wait_empty();
    phase_end("alternating", kept_before, dropped_before);
    if (kept_count - kept_before != 32 || dropped_count != dropped_before) begin
      $display("ERROR: alternating verdicts kept %0d of 32", kept_count - kept_before);
      errors++;
    end

    // Peak: every second flit kept, 800 flits, more than two laps of the address space
    kept_before = kept_count;
    dropped_before = dropped_count;
    kept_timestamps = 0;
    for (int i = 0; i < 800; i++) begin
      add_flit(i % 2 == 1, 0, 8, 1'b0);
    end
    wait_stream();
    wait_empty();
    phase_end("peak", kept_before, dropped_before);
    if (kept_count - kept_before != 400 || dropped_count != dropped_before) begin
      $display("ERROR: peak run kept %0d of 400 and dropped %0d", kept_count - kept_before, dropped_count - dropped_before);
      errors++;
    end
    $display("FIGURE trace_peak_cycles_per_flit %0.2f", real'(kept_last_timestamp - kept_first_timestamp) / real'(2 * (kept_timestamps - 1)));
    $display("FIGURE trace_peak_lost_flits %0d", dropped_count - dropped_before);
    if (kept_last_timestamp - kept_first_timestamp != 48'(16 * (kept_timestamps - 1))) begin
      $display("ERROR: kept flits not 16 cycles apart at peak");
      errors++;
    end

    // Banks full: the trace writer stops, whole flits are dropped and counted
    kept_before = kept_count;
    dropped_before = dropped_count;
    ready_percent = 0;
    keep_all = 1'b1;
    for (int i = 0; i < 250; i++) begin
      add_flit(1'b1, 0, 8, 1'b0);
    end
    wait_stream();
    phase_end("full", kept_before, dropped_before);
    $display("FIGURE trace_flits_stored_when_full %0d", kept_count - kept_before);
    if (kept_count - kept_before != 171 || dropped_count - dropped_before != 79) begin
      $display("ERROR: with the drain stopped %0d flits kept and %0d dropped, expected 171 and 79", kept_count - kept_before, dropped_count - dropped_before);
      errors++;
    end
    ready_percent = 100;
    wait_empty();
    for (int i = 0; i < 4; i++) begin
      add_flit(1'b1, 0, 8, 1'b0);
    end
    wait_stream();
    wait_empty();
    keep_all = 1'b0;

    // Line rate, unfiltered, trace writer always ready: no loss
    kept_before = kept_count;
    dropped_before = dropped_count;
    keep_all = 1'b1;
    for (int i = 0; i < 300; i++) begin
      add_flit(1'b1, 1, 8, 1'b0);
      if (i % 5 == 0) begin
        stream.push_back('0);
      end
    end
    wait_stream();
    wait_empty();
    phase_end("line rate", kept_before, dropped_before);
    if (dropped_count != dropped_before) begin
      $display("ERROR: %0d flits lost at line rate", dropped_count - dropped_before);
      errors++;
    end
    keep_all = 1'b0;

    // Backpressure, gaps, aborts and restarted flits
    kept_before = kept_count;
    dropped_before = dropped_count;
    for (int i = 0; i < 1500; i++) begin
      int kind;
      while (stream.size() > 100) begin
        @(posedge clk);
      end
      if (i % 300 == 0) begin
        ready_percent = ((i / 300) % 2 == 0) ? $urandom_range(1, 5) : $urandom_range(30, 100);
      end
      kind = $urandom_range(19);
      if (kind == 0) begin
        add_flit(1'b1, 1, $urandom_range(1, 7), 1'b1, $urandom_range(1));
      end else if (kind == 1) begin
        add_flit(1'b1, 0, $urandom_range(1, 7), 1'b0);
      end else begin
        add_flit($urandom_range(2) != 0, ($urandom_range(1) == 0) ? 0 : 2, 8, 1'b0);
      end
      if ($urandom_range(3) == 0) begin
        stream.push_back('0);
      end
    end
    wait_stream();
    ready_percent = 100;
    wait_empty();
    phase_end("backpressure", kept_before, dropped_before);

    $display("FIGURE trace_flits_completed %0d", flits_completed);
    $display("FIGURE trace_flits_kept %0d", kept_count);
    $display("FIGURE trace_flits_dropped_full %0d", dropped_count);
    $display("FIGURE trace_beats_out %0d", out_count);
    $display("FIGURE trace_address_laps %0d", (kept_count * 9) / DEPTH);
    if (dropped_count - dropped_before == 0) begin
      $display("ERROR: the backpressure phase never filled the banks");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_trace_buf");
    end else begin
      $error("FAIL tb_trace_buf: %0d errors", errors);
    end
    $finish;
  end

endmodule
