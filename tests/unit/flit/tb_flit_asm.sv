// Unit test of d2d_flit_asm: CRC status, header fields, timing, aborts and restarts
module tb_flit_asm;

  import d2d_pkg::*;
  import flit_ref_pkg::*;

  logic           clk;
  logic           rst_n;
  beat_t          beat_in;
  logic [47:0]    timestamp;
  lane_map_t      active_map;
  flit_status_t   status;

  d2d_flit_asm u_flit (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_in    (beat_in),
    .timestamp  (timestamp),
    .active_map (active_map),
    .status     (status)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  bit bad_output = 0;

  // Cycle count and a map that changes every cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
    active_map <= lane_map_t'($urandom);
  end

  // Reference assembler, from the beats seen in each cycle
  typedef struct {
    longint       due;
    flit_status_t status;
  } expect_t;

  expect_t     expected [$];
  flit_bytes_t collected;
  bit          in_flit;
  logic        first_sync;
  logic        first_ovr;
  longint      cycle = 0;
  int          completed = 0;
  int          crc0_errors = 0;
  int          crc1_errors = 0;
  int          back_to_back = 0;
  longint      last_complete = -100;

  always @(negedge clk) begin
    expect_t      item;
    flit_status_t seen;
    logic [15:0]  crc;

    cycle++;
    if (!rst_n) begin
      in_flit = 0;
      expected.delete();
    end else begin
      // Compare the status pulse
      if (status.valid === 1'b1) begin
        seen = status;
        if (bad_output && checks == 10) begin
          seen.seq = seen.seq ^ 8'h01;
        end
        checks++;
        if (expected.size() == 0) begin
          $error("status pulse with no flit completed");
          errors++;
        end else begin
          item = expected.pop_front();
          if (item.due != cycle) begin
            $error("status in cycle %0d, expected in cycle %0d", cycle, item.due);
            errors++;
          end
          if (seen !== item.status) begin
            $error("status %p, expected %p", seen, item.status);
            errors++;
          end
        end
      end else if (status.valid !== 1'b0) begin
        $error("status.valid unknown");
        errors++;
      end
      if (expected.size() != 0 && expected[0].due < cycle) begin
        $error("no status for the flit due in cycle %0d", expected[0].due);
        errors++;
        void'(expected.pop_front());
      end

      // Follow the beat stream
      if (beat_in.valid && beat_in.first) begin
        in_flit = 1;
        first_sync = beat_in.sync;
        first_ovr = beat_in.ovr;
      end else if (beat_in.abort && !beat_in.valid) begin
        in_flit = 0;
      end
      if (beat_in.valid && in_flit) begin
        for (int m = 0; m < 32; m++) begin
          collected[32 * beat_in.index + m] = beat_in.data[8 * m +: 8];
        end
      end
      if (beat_in.valid && beat_in.last && in_flit) begin
        item.due = cycle + 3;
        item.status.valid = 1'b1;
        item.status.sync = first_sync;
        item.status.ovr = first_ovr;
        item.status.seq = collected[0];
        item.status.ack_seq = collected[1];
        item.status.flags = collected[2];
        crc = flit_crc16(collected, 0, 126);
        item.status.crc0_bad = crc != {collected[126], collected[127]};
        crc = flit_crc16(collected, 128, 126);
        item.status.crc1_bad = crc != {collected[254], collected[255]};
        item.status.timestamp = timestamp;
        item.status.map = active_map;
        expected.push_back(item);
        in_flit = 0;
        completed++;
        crc0_errors += int'(item.status.crc0_bad);
        crc1_errors += int'(item.status.crc1_bad);
        if (cycle - last_complete == 8) begin
          back_to_back++;
        end
        last_complete = cycle;
      end
    end
  end

  // Beat driver
  task automatic idle_cycle(bit abort);
    @(posedge clk);
    beat_in.valid <= 1'b0;
    beat_in.first <= 1'($urandom);
    beat_in.last <= 1'($urandom);
    beat_in.index <= 3'($urandom);
    beat_in.sync <= 1'($urandom);
    beat_in.ovr <= 1'($urandom);
    beat_in.abort <= abort;
    beat_in.data <= {8{$urandom}};
  endtask

  task automatic send_beat(const ref flit_bytes_t flit, input int index, input bit sync, input bit ovr);
    @(posedge clk);
    beat_in.valid <= 1'b1;
    beat_in.first <= index == 0;
    beat_in.last <= index == 7;
    beat_in.index <= 3'(index);
    beat_in.sync <= (index == 0) ? sync : 1'($urandom);
    beat_in.ovr <= (index == 0) ? ovr : 1'($urandom);
    beat_in.abort <= 1'b0;
    beat_in.data <= beat_data(flit, index);
  endtask

  int aborted = 0;
  int restarted = 0;

  initial begin
    int seed;
    int length;
    int kind;
    int spacing;
    flit_bytes_t flit;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    bad_output = $test$plusargs("bad_output");

    rst_n = 1'b0;
    beat_in = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) idle_cycle(0);

    for (int n = 0; n < 1500; n++) begin
      build_flit(flit, 8'($urandom), 8'($urandom), 8'($urandom));
      kind = $urandom_range(15);
      spacing = $urandom_range(3);

      // Corruption: first half, second half, a CRC byte, or both halves
      case (kind)
        1, 2: flit[$urandom_range(125)] ^= 8'(1 << $urandom_range(7));
        3, 4: flit[128 + $urandom_range(125)] ^= 8'(1 << $urandom_range(7));
        5: flit[126 + 128 * $urandom_range(1) + $urandom_range(1)] ^= 8'(1 << $urandom_range(7));
        6: begin
          flit[$urandom_range(127)] ^= 8'(1 << $urandom_range(7));
          flit[128 + $urandom_range(127)] ^= 8'(1 << $urandom_range(7));
        end
        default: ;
      endcase

      // Short flits end in an abort (kind 7) or in the next flit's first beat (kind 8)
      length = (kind == 7 || kind == 8) ? 1 + $urandom_range(6) : (kind == 9) ? 0 : 8;
      for (int index = 0; index < length; index++) begin
        if (spacing != 0) begin
          repeat ($urandom_range(spacing) / 2) idle_cycle(0);
        end
        send_beat(flit, index, 1'($urandom), 1'($urandom));
      end
      if (kind == 7) begin
        idle_cycle(1);
        aborted++;
      end

      // An abort discards the flit even when its remaining beats follow
      if (kind == 9) begin
        length = 1 + $urandom_range(6);
        for (int index = 0; index < 8; index++) begin
          if (index == length) begin
            idle_cycle(1);
          end
          send_beat(flit, index, 1'($urandom), 1'($urandom));
        end
        aborted++;
      end
      if (kind == 8) begin
        restarted++;
      end
    end
    repeat (6) idle_cycle(0);

    if (completed < 1000 || crc0_errors < 100 || crc1_errors < 100 || back_to_back < 100
        || aborted < 50 || restarted < 50 || checks != completed) begin
      $error("coverage short: %0d flits, %0d checks, %0d CRC0 and %0d CRC1 errors, %0d back to back, %0d aborted, %0d restarted",
             completed, checks, crc0_errors, crc1_errors, back_to_back, aborted, restarted);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_flit_asm: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("tb_flit_asm: PASS, %0d flits (%0d CRC0 and %0d CRC1 errors, %0d back to back, %0d aborted, %0d restarted)",
             completed, crc0_errors, crc1_errors, back_to_back, aborted, restarted);
    $finish;
  end

endmodule
