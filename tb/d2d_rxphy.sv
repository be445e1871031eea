// Behavioural model of the PHY tap macro, driven from d2d_bench_pkg
module d2d_rxphy (
  output logic [287:0] lane_a,
  output logic [287:0] lane_b,
  output logic wclk_a,
  output logic wclk_b,
  output logic lock_a,
  output logic lock_b,
  output logic sb_a_valid,
  output logic [63:0] sb_a_data,
  output logic sb_b_valid,
  output logic [63:0] sb_b_data,
  output logic [179:0] cfg_a_skew,
  output logic [1:0] cfg_a_width,
  output logic [11:0] cfg_a_repair,
  output logic [179:0] cfg_b_skew,
  output logic [1:0] cfg_b_width,
  output logic [11:0] cfg_b_repair,
  input logic clk
);

  timeunit 1ps;
  timeprecision 100fs;

  import d2d_bench_pkg::*;

  // Output delays of the macro's pins
  localparam realtime LANE_DELAY = 400.0;
  localparam realtime CLK_DELAY = 50.0;

  logic [287:0] next_a;
  logic [287:0] next_b;
  int due_a = 0;
  int due_b = 0;
  int edge_due_a = 0;
  int edge_due_b = 0;
  int sent_a = 0;
  int sent_b = 0;
  int unsigned noise_state = 0;

  function automatic logic [287:0] noise_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      noise_state = noise_state * 32'd1664525 + 32'd1013904223 + noise_seed;
      word[32*i +: 32] = noise_state;
    end
    return word;
  endfunction

  // Outputs before any clock
  initial begin
    lane_a = '0;
    lane_b = '0;
    lock_a = 1'b0;
    lock_b = 1'b0;
    sb_a_valid = 1'b0;
    sb_a_data = '0;
    sb_b_valid = 1'b0;
    sb_b_data = '0;
    cfg_a_skew = '0;
    cfg_a_width = '0;
    cfg_a_repair = '0;
    cfg_b_skew = '0;
    cfg_b_width = '0;
    cfg_b_repair = '0;
  end

  // Word clock A; it stays low while stopped
  initial begin
    wclk_a = 1'b0;
    #(wclk_a_phase);
    forever begin
      while (wclk_a_stop) begin
        #(wclk_a_period);
      end
      wclk_a = 1'b1;
      #(wclk_a_period / 2.0);
      wclk_a = 1'b0;
      #(wclk_a_period / 2.0);
    end
  end

  // Word clock B
  initial begin
    wclk_b = 1'b0;
    #(wclk_b_phase);
    forever begin
      while (wclk_b_stop) begin
        #(wclk_b_period);
      end
      wclk_b = 1'b1;
      #(wclk_b_period / 2.0);
      wclk_b = 1'b0;
      #(wclk_b_period / 2.0);
    end
  end

  // Word cycles count from the first edge after lock rises and keep counting while
  // lock is low. Stream words and sideband indices count from the last restart, which
  // waits for lock and for the end of a hold.
  always @(posedge wclk_a) begin
    if (word_cycle_a >= 0 || lock_a) begin
      word_cycle_a = word_cycle_a + 1;
      if (hold_a) begin
        due_a = 0;
        edge_due_a = 0;
        sent_a = 0;
        next_a = '0;
      end else begin
        if (restart_a && lock_a) begin
          restart_a = 1'b0;
          stream_start_a = word_cycle_a;
          restarts_a = restarts_a + 1;
          due_a = 0;
          edge_due_a = 0;
          sent_a = 0;
        end
        while (due_a < sideband_count_a && sideband_a[due_a][95:64] <= word_cycle_a - stream_start_a) begin
          due_a = due_a + 1;
        end
        if (!lock_a) begin
          // An unlocked link sends no sideband messages of its stream
          sent_a = due_a;
          next_a = noise_word();
        end else if (word_cycle_a - stream_start_a < words_a) begin
          next_a = d2d_bench_pkg::lane_a[word_cycle_a - stream_start_a];
        end else begin
          next_a = '0;
        end
      end
      #(LANE_DELAY);
      lane_a = next_a;
    end
  end

  always @(posedge wclk_b) begin
    if (word_cycle_b >= 0 || lock_b) begin
      word_cycle_b = word_cycle_b + 1;
      if (hold_b) begin
        due_b = 0;
        edge_due_b = 0;
        sent_b = 0;
        next_b = '0;
      end else begin
        if (restart_b && lock_b) begin
          restart_b = 1'b0;
          stream_start_b = word_cycle_b;
          restarts_b = restarts_b + 1;
          due_b = 0;
          edge_due_b = 0;
          sent_b = 0;
        end
        while (due_b < sideband_count_b && sideband_b[due_b][95:64] <= word_cycle_b - stream_start_b) begin
          due_b = due_b + 1;
        end
        if (!lock_b) begin
          // An unlocked link sends no sideband messages of its stream
          sent_b = due_b;
          next_b = noise_word();
        end else if (word_cycle_b - stream_start_b < words_b) begin
          next_b = d2d_bench_pkg::lane_b[word_cycle_b - stream_start_b];
        end else begin
          next_b = '0;
        end
      end
      #(LANE_DELAY);
      lane_b = next_b;
    end
  end

  // The clk pin must be the core clock, since the sideband and configuration outputs are
  // timed from it
  always @(posedge clk) begin
    if (d2d_bench_pkg::core_clock !== 1'b1) begin
      model_errors = model_errors + 1;
      if (model_errors <= 4) begin
        $display("BENCH ERROR [%0t] PHY model: a rising edge at its clk pin while the core clock is low", $realtime);
      end
    end
  end

  // Training: sideband words at set times, and the trained configuration a set time after lock
  // falls. The static outputs may change only while lock is low (the specification's "Pins").
  int training_sent_a = 0;
  int training_sent_b = 0;
  logic training_word_a;
  logic training_word_b;
  realtime lock_fall_a = 0.0;
  realtime lock_fall_b = 0.0;

  function automatic logic [207:0] cfg_outputs_a();
    return {cfg_a_skew, cfg_a_width, cfg_a_repair, 14'd0};
  endfunction

  function automatic logic [207:0] cfg_outputs_b();
    return {cfg_b_skew, cfg_b_width, cfg_b_repair, 14'd0};
  endfunction

  task automatic check_static(string name, logic locked, logic [207:0] old_value, logic [207:0] new_value);
    if (locked && old_value !== new_value) begin
      model_errors = model_errors + 1;
      if (model_errors <= 4) begin
        $display("BENCH ERROR [%0t] PHY model: static configuration of %s changed while lock was high", $realtime, name);
      end
    end
  endtask

  // Sideband, lock and static configuration change shortly after the core clock edge.
  // A sideband event goes out at the first clk edge after its word cycle started.
  always @(posedge clk) begin
    logic [207:0] before_a;
    logic [207:0] before_b;
    logic locked_a;
    logic locked_b;
    edge_due_a = due_a;
    edge_due_b = due_b;
    #(CLK_DELAY);
    training_word_a = training_sent_a < training_sideband_count_a &&
                      training_sideband_time_a[training_sent_a] <= $realtime - CLK_DELAY;
    training_word_b = training_sent_b < training_sideband_count_b &&
                      training_sideband_time_b[training_sent_b] <= $realtime - CLK_DELAY;
    if (lock_a && !lock_a_level) begin
      lock_fall_a = $realtime;
    end
    if (lock_b && !lock_b_level) begin
      lock_fall_b = $realtime;
    end
    if (training_cfg_a_valid && !lock_a_level && $realtime >= lock_fall_a + training_cfg_a_delay) begin
      training_cfg_a_valid = 1'b0;
      d2d_bench_pkg::cfg_a_skew = training_cfg_a_skew;
      d2d_bench_pkg::cfg_a_width = training_cfg_a_width;
      d2d_bench_pkg::cfg_a_repair = training_cfg_a_repair;
    end
    if (training_cfg_b_valid && !lock_b_level && $realtime >= lock_fall_b + training_cfg_b_delay) begin
      training_cfg_b_valid = 1'b0;
      d2d_bench_pkg::cfg_b_skew = training_cfg_b_skew;
      d2d_bench_pkg::cfg_b_width = training_cfg_b_width;
      d2d_bench_pkg::cfg_b_repair = training_cfg_b_repair;
    end
    while (drop_retrain_a && sent_a < edge_due_a && sideband_a[sent_a][63:56] == 8'hA3) begin
      sent_a = sent_a + 1;
    end
    while (drop_retrain_b && sent_b < edge_due_b && sideband_b[sent_b][63:56] == 8'hA3) begin
      sent_b = sent_b + 1;
    end
    if (training_word_a) begin
      sb_a_valid = 1'b1;
      sb_a_data = training_sideband_a[training_sent_a];
      training_sent_a = training_sent_a + 1;
    end else if (sent_a < edge_due_a) begin
      sb_a_valid = 1'b1;
      sb_a_data = sideband_a[sent_a][63:0];
      sent_a = sent_a + 1;
    end else begin
      sb_a_valid = 1'b0;
    end
    if (training_word_b) begin
      sb_b_valid = 1'b1;
      sb_b_data = training_sideband_b[training_sent_b];
      training_sent_b = training_sent_b + 1;
    end else if (sent_b < edge_due_b) begin
      sb_b_valid = 1'b1;
      sb_b_data = sideband_b[sent_b][63:0];
      sent_b = sent_b + 1;
    end else begin
      sb_b_valid = 1'b0;
    end
    before_a = cfg_outputs_a();
    before_b = cfg_outputs_b();
    locked_a = lock_a;
    locked_b = lock_b;
    lock_a = lock_a_level;
    lock_b = lock_b_level;
    cfg_a_skew = d2d_bench_pkg::cfg_a_skew;
    cfg_a_width = d2d_bench_pkg::cfg_a_width;
    cfg_a_repair = d2d_bench_pkg::cfg_a_repair;
    cfg_b_skew = d2d_bench_pkg::cfg_b_skew;
    cfg_b_width = d2d_bench_pkg::cfg_b_width;
    cfg_b_repair = d2d_bench_pkg::cfg_b_repair;
    check_static("A", locked_a && lock_a, before_a, cfg_outputs_a());
    check_static("B", locked_b && lock_b, before_b, cfg_outputs_b());
  end

endmodule
