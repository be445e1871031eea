// Lane FIFO of one direction: carries PHY lane words from the word clock into the core clock.
// The word side writes every word into five two-clock register files and passes a Gray write
// pointer to the core, which reads one word per cycle while the FIFO is not empty. A decoded
// sideband message arrives as a toggle and marks the word captured when the toggle is seen. The
// word side's toggle synchronizer clears with the core reset, as the toggle does, so that every
// message marks exactly one word.
// A word-domain reset is handed to the core, which holds the FIFO empty until it has seen the
// reset released and the write pointer cleared. The core also takes lock itself and stops reading
// before a pointer cleared by a lock loss can reach its reads.
module d2d_lane_fifo (
  input  logic         wclk,
  input  logic         lock,
  input  logic         rst_in_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [287:0] lane_word,
  input  logic         marker_toggle,
  output logic         word_valid,
  output logic [287:0] word,
  output logic         word_marker,
  output logic         word_restart,
  output logic         word_in_reset
);

  // Word-domain reset
  logic word_reset_source_n;
  logic word_rst_n;

  assign word_reset_source_n = rst_in_n & (lock | test_mode);

  d2d_rst_sync u_word_rst_sync (
    .clk      (wclk),
    .rst_in_n (word_reset_source_n),
    .test_mode(test_mode),
    .rst_out_n(word_rst_n)
  );

  // Pin register
  logic [287:0] lane_q;

  always_ff @(posedge wclk) begin
    lane_q <= lane_word;
  end

  // Toggle sent to the word side, one flip per decoded message and 0 from the first clk edge of a
  // core reset until the first message after it
  logic toggle_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_sent <= 1'b0;
    end else begin
      toggle_sent <= marker_toggle;
    end
  end

  // Reset of the word side's marker synchronizer, from the core reset port alone. It asserts with
  // the port and holds until the second word-clock edge after the port rises, so the synchronizer
  // clears on the first edges of a stopped clock's return and starts from 0 after every core reset,
  // as the sent toggle does. Lock does not reach it, since a lock loss must not make a toggle that
  // was taken look changed.
  logic marker_rst_n;

  d2d_rst_sync u_marker_rst_sync (
    .clk      (wclk),
    .rst_in_n (rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(marker_rst_n)
  );

  // Marker toggle into the word domain
  // The last toggle taken needs no reset of its own: it copies the second stage, which the reset
  // holds at 0 for at least two edges, so it is 0 before the reset ends.
  logic toggle_sync;
  logic toggle_seen;
  logic marker;

  d2d_sync #(.WIDTH(1)) u_marker_sync (
    .clk  (wclk),
    .rst_n(marker_rst_n),
    .d    (toggle_sent),
    .q    (toggle_sync)
  );

  always_ff @(posedge wclk) begin
    toggle_seen <= toggle_sync;
  end

  assign marker = toggle_sync ^ toggle_seen;

  // A marker seen while the word domain is in reset is kept for the first word written after it,
  // since a message may come while lock is low. The core reset clears it. Until the reset has
  // cleared the toggle flops, the marker may come from their old values, but no word is written
  // then, because the word reset is released two word-clock edges after the port at the earliest.
  logic marker_pending;

  always_ff @(posedge wclk) begin
    if (!marker_rst_n || word_rst_n) begin
      marker_pending <= 1'b0;
    end else if (marker) begin
      marker_pending <= 1'b1;
    end
  end

  // Write pointer, cleared on every word-clock edge in reset
  logic [6:0] write_count;
  logic [6:0] write_count_next;
  logic [6:0] write_gray;

  assign write_count_next = write_count + 7'd1;

  always_ff @(posedge wclk) begin
    if (!word_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Storage
  logic [319:0] write_data;
  logic         read_on;
  logic         read_enable;
  logic [6:0]   read_count;
  // Columns 319:289 are written with zeros and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_data = {31'd0, marker | marker_pending, lane_q};

  d2d_fifo_ram u_ram (
    .wclk (wclk),
    .wen  (word_rst_n),
    .waddr(write_count[5:0]),
    .wdata(write_data),
    .rclk (clk),
    .ren  (read_on),
    .raddr(read_count[5:0]),
    .rdata(read_data)
  );

  // Crossings into the core
  logic [6:0] write_gray_sync;
  logic       word_running;

  d2d_sync #(.WIDTH(7)) u_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  d2d_sync #(.WIDTH(1)) u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (word_rst_n),
    .q    (word_running)
  );

  // Lock in the core
  // The PHY launches lock on clk, so lock_q and lock_seen are plain registers of a synchronous
  // signal, timed as a clk path, and no synchronizer. Let lock fall after clk edge C. The word reset
  // clears the write pointer at a later word-clock edge, so u_pointer_sync takes the cleared bits at
  // C+1 at the earliest and they can start a read at C+3. lock_seen is low after C+2 and stops the
  // reads from C+3 on, whatever the delay of the word reset on its way into u_reset_sync. The
  // second register matches that synchronizer's latency, so with no skew the reads stop in the
  // cycle in which the core sees the word reset.
  logic lock_q;
  logic lock_seen;
  logic lock_lost;
  logic word_up;

  // lock_lost holds the FIFO after a short lock loss until the core has seen the word reset, which
  // can reach it after lock has risen again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
      lock_seen <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_q <= lock | test_mode;
      lock_seen <= lock_q;
      lock_lost <= word_running && (lock_lost || !lock_seen);
    end
  end

  assign word_up = word_running && lock_seen && !lock_lost;

  // Reset handshake
  // The synchronizer outputs are their own reset values for one cycle after the core reset, so
  // the first real sample decides: a word domain already out of reset was reset by the same port
  // and has written from entry 0 since, so reading starts at once. Otherwise the core holds the
  // FIFO until it has seen the write pointer at zero (cleared, or stale at zero, which is the same)
  // and the word reset released. A stale non-zero pointer of a stopped word clock is never zero.
  // A core reset clears the pointer through the word reset too, and there the core reset itself
  // stops the reads. The port reaches u_core_rst within one core period, and the synchronized reset
  // takes the way of its release, timed in one period, to the read and output registers. A word
  // read through a cleared pointer would reach word_valid at the third clk edge after
  // u_pointer_sync took the pointer, more than three periods after the port fell, when those
  // registers are already held in reset.
  logic [1:0] sample_age;
  logic       samples_real;
  logic       after_core_reset;
  logic       hold;
  logic       pointer_zero;
  logic       pointer_zero_seen;
  logic       restart_request;

  assign pointer_zero = (write_gray_sync == 7'd0);
  assign samples_real = (sample_age == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_age <= '0;
    end else if (!samples_real) begin
      sample_age <= sample_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      after_core_reset <= 1'b1;
      pointer_zero_seen <= 1'b0;
      restart_request <= 1'b0;
    end else if (!samples_real) begin
      restart_request <= 1'b0;
    end else if (after_core_reset) begin
      after_core_reset <= 1'b0;
      hold <= !word_up;
      pointer_zero_seen <= pointer_zero;
      restart_request <= 1'b0;
    end else begin
      restart_request <= !word_up;
      if (!word_up) begin
        hold <= 1'b1;
        pointer_zero_seen <= (hold && pointer_zero_seen) || pointer_zero;
      end else if (hold && (pointer_zero_seen || pointer_zero)) begin
        hold <= 1'b0;
      end
    end
  end

  // Read pointer
  logic [6:0] read_gray;
  logic [6:0] read_count_next;
  logic       empty;

  // The macros read in every cycle out of hold, so that the empty compare drives only the
  // pointer. A read of an empty FIFO may meet a write to the same entry and is discarded.
  assign empty = (read_gray == write_gray_sync);
  assign read_on = word_up && !hold;
  assign read_enable = read_on && !empty;
  assign read_count_next = read_count + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Read data register
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      word_restart <= 1'b0;
    end else begin
      read_pending <= read_enable;
      word_valid <= read_pending;
      word_marker <= read_pending && read_data[288];
      word_restart <= restart_request;
    end
  end

  always_ff @(posedge clk) begin
    word <= read_data[287:0];
  end

  assign word_in_reset = hold;

  // Overflow check
  // The core reads a word in every cycle in which the FIFO is not empty, and the word clock is
  // never faster than the core clock (1000 ps against 740.7 ps, equal at the peak run), so the
  // fill stays at the crossing latency of a few words and never reaches the 64 entries.
  logic [6:0] write_count_sync;
  logic [6:0] fill;
  logic       fill_excess;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_count_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign fill = write_count_sync - read_count;
  assign fill_excess = word_up && !hold && (fill > 7'd64);

  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) !fill_excess);

endmodule
