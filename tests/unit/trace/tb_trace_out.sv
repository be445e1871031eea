// Unit test of d2d_trace_out: order and hold under random ready, ready toward the buffer, reset
module tb_trace_out;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] in_valid;
  logic [1:0] in_ready;
  logic [255:0] in_data [2];
  logic [15:0] in_tag [2];
  logic [1:0] pin_valid;
  logic [1:0] pin_ready;
  logic [255:0] pin_data [2];
  logic [15:0] pin_tag [2];

  d2d_trace_out dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_valid     (in_valid[0]),
    .a_data      (in_data[0]),
    .a_tag       (in_tag[0]),
    .a_ready     (in_ready[0]),
    .b_valid     (in_valid[1]),
    .b_data      (in_data[1]),
    .b_tag       (in_tag[1]),
    .b_ready     (in_ready[1]),
    .trc_a_valid (pin_valid[0]),
    .trc_a_data  (pin_data[0]),
    .trc_a_tag   (pin_tag[0]),
    .trc_a_ready (pin_ready[0]),
    .trc_b_valid (pin_valid[1]),
    .trc_b_data  (pin_data[1]),
    .trc_b_tag   (pin_tag[1]),
    .trc_b_ready (pin_ready[1])
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int taken [2] = '{0, 0};
  int ready_percent [2] = '{50, 50};
  int valid_percent [2] = '{80, 80};
  logic [271:0] offered [2][$];
  logic [271:0] in_flight [2][$];
  logic [271:0] held [2];
  logic [1:0] held_valid = 2'b00;
  logic [1:0] ready_after_edge;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sources: a beat once offered stays until taken, as the trace buffer's queue does
  always @(posedge clk) begin
    for (int dir = 0; dir < 2; dir++) begin
      logic keep_offer;
      keep_offer = in_valid[dir] && !(in_ready[dir] && rst_n);
      if (in_valid[dir] && in_ready[dir] && rst_n) begin
        in_flight[dir].push_back({in_tag[dir], in_data[dir]});
        void'(offered[dir].pop_front());
      end
      if (keep_offer) begin
        in_valid[dir] <= 1'b1;
      end else if (offered[dir].size() > (in_valid[dir] && in_ready[dir] && rst_n ? 0 : 0) && $urandom_range(99) < valid_percent[dir]) begin
        in_valid[dir] <= (offered[dir].size() > 0);
        {in_tag[dir], in_data[dir]} <= offered[dir][0];
      end else begin
        in_valid[dir] <= 1'b0;
      end
    end
  end

  // Sink: ready changes in the middle of the cycle, so that a path from the ready pin to the
  // buffer side would show as a change of a_ready or b_ready between clock edges
  always @(negedge clk) begin
    for (int dir = 0; dir < 2; dir++) begin
      pin_ready[dir] <= ($urandom_range(99) < ready_percent[dir]);
    end
  end

  always @(posedge clk) begin
    #1;
    ready_after_edge = in_ready;
  end

  always @(negedge clk) begin
    #1;
    if (in_ready !== ready_after_edge) begin
      $display("ERROR cycle %0d: ready toward the buffer changed between clock edges", cycle);
      errors++;
    end
  end

  always @(posedge clk) begin
    for (int dir = 0; dir < 2; dir++) begin
      if (!rst_n) begin
        if (cycle > 0 && pin_valid[dir] !== 1'b0) begin
          $display("ERROR cycle %0d: trc valid %0d high in reset", cycle, dir);
          errors++;
        end
        held_valid[dir] = 1'b0;
      end else begin
        if (held_valid[dir] && (pin_valid[dir] !== 1'b1 || {pin_tag[dir], pin_data[dir]} !== held[dir])) begin
          $display("ERROR cycle %0d: direction %0d beat changed before it was taken", cycle, dir);
          errors++;
        end
        if (pin_valid[dir] && pin_ready[dir]) begin
          if (in_flight[dir].size() == 0) begin
            $display("ERROR cycle %0d: direction %0d beat taken with none sent", cycle, dir);
            errors++;
          end else if ({pin_tag[dir], pin_data[dir]} !== in_flight[dir][0]) begin
            $display("ERROR cycle %0d: direction %0d beat %0d out of order", cycle, dir, taken[dir]);
            errors++;
            void'(in_flight[dir].pop_front());
          end else begin
            void'(in_flight[dir].pop_front());
          end
          taken[dir]++;
        end
        held_valid[dir] = pin_valid[dir] && !pin_ready[dir];
        held[dir] = {pin_tag[dir], pin_data[dir]};
      end
    end
  end

  task automatic offer(input int dir, input int count);
    for (int i = 0; i < count; i++) begin
      offered[dir].push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  endtask

  task automatic wait_done();
    int guard;
    guard = 0;
    while ((offered[0].size() > 0 || offered[1].size() > 0 || in_flight[0].size() > 0 || in_flight[1].size() > 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      $display("ERROR: beats stuck in the output registers");
      errors++;
    end
  endtask

  int full_rate_start;
  int full_rate_taken;

  initial begin
    in_valid = '0;
    in_data[0] = '0;
    in_data[1] = '0;
    in_tag[0] = '0;
    in_tag[1] = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Random valid and ready on both sides
    offer(0, 3000);
    offer(1, 3000);
    wait_done();

    // Full rate: ready always high gives one beat per cycle
    ready_percent = '{100, 100};
    valid_percent = '{100, 100};
    offer(0, 500);
    offer(1, 500);
    full_rate_start = cycle;
    full_rate_taken = taken[0];
    wait_done();
    $display("FIGURE trace_out_cycles_per_beat %0.3f", real'(cycle - full_rate_start) / real'(taken[0] - full_rate_taken));
    if (cycle - full_rate_start > 500 + 8) begin
      $display("ERROR: 500 beats took %0d cycles at full rate", cycle - full_rate_start);
      errors++;
    end

    // Reset in mid-traffic: valid low in reset, beats in the registers are dropped
    ready_percent = '{30, 30};
    valid_percent = '{90, 90};
    offer(0, 200);
    offer(1, 200);
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    in_flight[0].delete();
    in_flight[1].delete();
    rst_n <= 1'b1;
    wait_done();

    $display("FIGURE trace_out_beats_taken %0d %0d", taken[0], taken[1]);
    if (errors == 0) begin
      $display("PASS tb_trace_out");
    end else begin
      $error("FAIL tb_trace_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
