diff --git a/constraints/capture.sdc b/constraints/capture.sdc
index deaf465..edc1ef6 100644
--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -80,6 +80,9 @@ set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage
 # Core reset into the core and word-domain synchronizers, as for the fabric reset
 set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
 set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
+# Core reset into the reset synchronizers of the word sides' marker synchronizers, as above
+set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]
+set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]
 
 # Each chain lies on one clock tree: chains of the fabric domain shift on hclk, all others on clk,
 # which the word domains take in test mode. A scan port counts from the clock of the register at
diff --git a/constraints/func.sdc b/constraints/func.sdc
index fc67fb9..f8948c2 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -104,12 +104,6 @@ set_false_path -hold -from [get_clocks wclk_a] -to [sync_inputs u_rx_a.u_fifo.u_
 set_max_delay 740.7 -ignore_clock_latency -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]
 set_false_path -hold -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]
 
-# The marker toggle that each word side last took, back into the core through u_seen_sync, bounded
-# as the pointers are. Its only core load is that synchronizer, whose flops are spare cells of the
-# metal-only ECO of release 1.2, so the bound is set from the word side's register.
-set_max_delay 740.7 -ignore_clock_latency -from [get_cells {u_rx_a.u_fifo.toggle_seen* u_rx_b.u_fifo.toggle_seen*}] -to [get_clocks clk]
-set_false_path -hold -from [get_cells {u_rx_a.u_fifo.toggle_seen* u_rx_b.u_fifo.toggle_seen*}] -to [get_clocks clk]
-
 # Core into word clock A: the sideband marker toggle, within one word period so that the marked
 # word lies in the 4 to 6 word cycles that the switch boundary counts on.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_rx_a.u_fifo.u_marker_sync]
@@ -153,6 +147,13 @@ set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_word
 set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]
 set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]
 
+# Core reset into the reset synchronizer of each word side's marker synchronizer, as for the word
+# domains
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_marker_rst_sync.stage*]
+set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_marker_rst_sync.stage*]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_marker_rst_sync.stage*]
+set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_marker_rst_sync.stage*]
+
 # PHY lock A, launched by the PHY on clk, whose pin on the macro starts the path, and taken
 # asynchronously by the word reset synchronizer
 set_max_delay 1000 -ignore_clock_latency -from [get_pins u_phy/clk] -to [get_cells u_rx_a.u_fifo.u_word_rst_sync.stage*]
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 10dead7..daf2aea 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -80,6 +80,9 @@ set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage
 # Core reset into the core and word-domain synchronizers, as for the fabric reset
 set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
 set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
+# Core reset into the reset synchronizers of the word sides' marker synchronizers, as above
+set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]
+set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]
 
 # Each chain lies on one clock tree: chains of the fabric domain shift on hclk, all others on clk,
 # which the word domains take in test mode. A scan port counts from the clock of the register at
diff --git a/rtl/d2d_lane_fifo.sv b/rtl/d2d_lane_fifo.sv
index 130f468..0d22b0d 100644
--- a/rtl/d2d_lane_fifo.sv
+++ b/rtl/d2d_lane_fifo.sv
@@ -1,7 +1,9 @@
 // Lane FIFO of one direction: carries PHY lane words from the word clock into the core clock.
 // The word side writes every word into five two-clock register files and passes a Gray write
 // pointer to the core, which reads one word per cycle while the FIFO is not empty. A decoded
-// sideband message arrives as a toggle and marks the word captured when the toggle is seen.
+// sideband message arrives as a toggle and marks the word captured when the toggle is seen. The
+// word side's toggle synchronizer clears with the core reset, as the toggle does, so that every
+// message marks exactly one word.
 // A word-domain reset is handed to the core, which holds the FIFO empty until it has seen the
 // reset released and the write pointer cleared.
 module d2d_lane_fifo (
@@ -40,54 +42,42 @@ module d2d_lane_fifo (
     lane_q <= lane_word;
   end
 
-  // Toggle sent to the word side
-  // The word side keeps the last toggle it took through a core reset, since its clock may be
-  // stopped, while the decoder's toggle returns to 0. So the first message after the core reset
-  // sends the inverse of the word side's value, read back through a synchronizer, and later
-  // messages flip it with the decoder's toggle.
-  logic toggle_seen;
-  logic toggle_returned;
-  logic toggle_offset;
-  logic toggle_offset_next;
+  // Toggle sent to the word side, one flip per decoded message and 0 from the first clk edge of a
+  // core reset until the first message after it
   logic toggle_sent;
-  logic toggle_sent_next;
-  logic message_seen;
-
-  d2d_sync #(.WIDTH(1)) u_seen_sync (
-    .clk  (clk),
-    .rst_n(1'b1),
-    .d    (toggle_seen),
-    .q    (toggle_returned)
-  );
-
-  // The decoder's toggle arrives from across the core, so it selects last; the terms it selects
-  // are registers here. A toggle at 1 before any message since the reset is the first message.
-  (* keep *) logic offset_if_set;
-  (* keep *) logic sent_if_set;
-
-  assign offset_if_set = message_seen ? toggle_offset : toggle_returned;
-  assign sent_if_set = message_seen ? !toggle_offset : !toggle_returned;
-  assign toggle_offset_next = marker_toggle ? offset_if_set : toggle_offset;
-  assign toggle_sent_next = marker_toggle ? sent_if_set : toggle_offset;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      toggle_offset <= 1'b0;
       toggle_sent <= 1'b0;
     end else begin
-      toggle_offset <= toggle_offset_next;
-      toggle_sent <= toggle_sent_next;
+      toggle_sent <= marker_toggle;
     end
   end
 
+  // Reset of the word side's marker synchronizer, from the core reset port alone. It asserts with
+  // the port and holds until the second word-clock edge after the port rises, so the synchronizer
+  // clears on the first edges of a stopped clock's return and starts from 0 after every core reset,
+  // as the sent toggle does. Lock does not reach it, since a lock loss must not make a toggle that
+  // was taken look changed.
+  logic marker_rst_n;
+
+  d2d_rst_sync u_marker_rst_sync (
+    .clk      (wclk),
+    .rst_in_n (rst_in_n),
+    .test_mode(test_mode),
+    .rst_out_n(marker_rst_n)
+  );
+
   // Marker toggle into the word domain
-  // The synchronizer is not reset: a word reset must not make the toggle look changed after release.
+  // The last toggle taken needs no reset of its own: it copies the second stage, which the reset
+  // holds at 0 for at least two edges, so it is 0 before the reset ends.
   logic toggle_sync;
+  logic toggle_seen;
   logic marker;
 
   d2d_sync #(.WIDTH(1)) u_marker_sync (
     .clk  (wclk),
-    .rst_n(1'b1),
+    .rst_n(marker_rst_n),
     .d    (toggle_sent),
     .q    (toggle_sync)
   );
@@ -99,11 +89,13 @@ module d2d_lane_fifo (
   assign marker = toggle_sync ^ toggle_seen;
 
   // A marker seen while the word domain is in reset is kept for the first word written after it,
-  // since a message may come while lock is low. It is not reset, so that the word reset keeps it.
+  // since a message may come while lock is low. The core reset clears it. Until the reset has
+  // cleared the toggle flops, the marker may come from their old values, but no word is written
+  // then, because the word reset is released two word-clock edges after the port at the earliest.
   logic marker_pending;
 
   always_ff @(posedge wclk) begin
-    if (word_rst_n) begin
+    if (!marker_rst_n || word_rst_n) begin
       marker_pending <= 1'b0;
     end else if (marker) begin
       marker_pending <= 1'b1;
@@ -239,16 +231,6 @@ module d2d_lane_fifo (
     end
   end
 
-  // Markers count once a message has been decoded since the core reset. The toggle sent returns
-  // to 0 at that reset, which the word side can take for a message and keep pending.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      message_seen <= 1'b0;
-    end else if (marker_toggle) begin
-      message_seen <= 1'b1;
-    end
-  end
-
   // Read data register
   logic read_pending;
 
@@ -261,7 +243,7 @@ module d2d_lane_fifo (
     end else begin
       read_pending <= read_enable;
       word_valid <= read_pending;
-      word_marker <= read_pending && read_data[288] && message_seen;
+      word_marker <= read_pending && read_data[288];
       word_restart <= restart_request;
     end
   end
diff --git a/rtl/d2d_lane_map.sv b/rtl/d2d_lane_map.sv
index 0d87985..879c25b 100644
--- a/rtl/d2d_lane_map.sv
+++ b/rtl/d2d_lane_map.sv
@@ -3,7 +3,9 @@
 // half-width degrade, joins two words into one beat. A sideband message arrives as a marker on a
 // lane word and arms its map or retrain exit, which takes effect at the next first word of a flit.
 // The map selects are held in replicated per-lane and per-group registers, so that the switch
-// reaches all 256 data bits in the cycle of the first word.
+// reaches all 256 data bits in the cycle of the first word. A flit broken on the valid lane is
+// dropped but runs on to the next first or idle code, and its words still go out as beats, so
+// that the descrambler advances one beat per beat that the transmitter sent.
 module d2d_lane_map (
   input  logic               clk,
   input  logic               rst_n,
@@ -67,24 +69,28 @@ module d2d_lane_map (
   logic                 armed_retrain;
   d2d_pkg::lane_map_t   armed_map;
   logic                 in_flit;
+  logic                 drop_on;
+  logic                 abort_due;
   logic [3:0]           word_count;
   logic                 flit_half;
   logic                 flit_sync;
   logic                 lfsr_pending;
 
   // Switch at a first word after the marked word
+  // The data selects take the armed map at every first code. A first code in an open flit starts
+  // no flit, but its word is a word of the dropped flit, whose data is not used, so the selects
+  // are kept off the framing state.
+  logic               first_word;
   logic               start;
   logic               retrain_switch;
   logic               map_switch;
   logic [GROUPS-1:0]  group_switch;
 
-  assign start = word_first && !in_restart;
-  assign retrain_switch = start && armed && armed_retrain;
-  assign map_switch = start && armed && !armed_retrain;
+  assign first_word = word_first && !in_restart;
 
   always_comb begin
     for (int g = 0; g < GROUPS; g++) begin
-      group_switch[g] = start && map_armed[g];
+      group_switch[g] = first_word && map_armed[g];
     end
   end
 
@@ -165,8 +171,17 @@ module d2d_lane_map (
   // Framing
   logic       clear_flit;
   logic       flit_open;
+  logic       drop_open;
   logic       continue_flit;
+  logic       flit_break;
+  logic       loose_start;
+  logic       drop_word;
+  logic       drop_end;
+  logic       drop_whole;
+  logic       drop_emit;
+  logic       drop_abort;
   logic       half_used;
+  logic       half_armed;
   logic [3:0] count_last;
   logic       beat_emit;
   logic       beat_first;
@@ -174,22 +189,46 @@ module d2d_lane_map (
   logic [2:0] beat_index;
   logic       sync_next;
   logic       start_sync;
-  logic       framing_break;
+  logic       switch_unsafe;
+  logic       sync_loss;
 
   // A restart or an applied override ends the flit in progress before the word is read
   assign clear_flit = in_restart || ovr_applied;
   assign flit_open = in_flit && !clear_flit;
+  assign drop_open = drop_on && !clear_flit;
   assign continue_flit = word_data && flit_open;
+  assign start = first_word && !flit_open;
+  assign retrain_switch = start && armed && armed_retrain;
+  assign map_switch = start && armed && !armed_retrain;
   assign half_used = lower_used[0] || upper_used[0];
+  assign half_armed = lower_armed[0] || upper_armed[0];
   assign count_last = flit_half ? 4'd15 : 4'd7;
   assign sync_next = sync && !clear_flit;
-  // A first code that cuts an open flit starts an unsynchronized flit, unless it is a retrain switch
-  assign start_sync = retrain_switch || (sync_next && !in_flit);
 
-  // A word that breaks the framing clears sync up to the next retrain exit: in an open flit any
-  // code but the data code, with no flit open a data code. A restart or an override clears it on
-  // its own.
-  assign framing_break = in_valid && (in_flit ^ word_data);
+  // Dropped flit
+  // Any code but the data code breaks an open flit, and the word becomes a word of the dropped
+  // flit. With no flit open, a data or illegal code is taken as the first word of a flit whose
+  // first-word code was broken. The dropped flit runs on over data and illegal codes, keeping its
+  // word count, and its words go out as beats without first, last or index (in degrade one per
+  // two words), so the LFSRs advance as the transmitter's did. The next first or idle code ends it.
+  assign flit_break = flit_open && (word_first || word_idle || word_bad);
+  assign loose_start = !flit_open && !drop_open && (word_data || word_bad);
+  assign drop_word = drop_open && (word_data || word_bad);
+  assign drop_end = drop_open && (word_first || word_idle);
+  assign drop_whole = flit_half ? (word_count == 4'd0) : (word_count[2:0] == 3'd0);
+  assign drop_emit = ((flit_break || drop_word) && (!flit_half || word_count[0])) || (loose_start && !half_used);
+
+  // The first beat of a dropped flit from its second word on carries the abort, so every dropped
+  // flit reaches the replay stage as one beat with valid and abort; a loose start's own beat is
+  // only a guess at the first word and carries none
+  assign drop_abort = drop_emit && !loose_start && (flit_break || abort_due);
+
+  // Sync is lost where the LFSRs may be out of step: a dropped flit that does not end after whole
+  // flits, and a possibly broken first word of the switch flit while a retrain exit or a map update
+  // that changes the words per beat is armed, since the transmitter then switched at it
+  assign switch_unsafe = armed && (armed_retrain || (half_armed != half_used));
+  assign sync_loss = (drop_end && !drop_whole) || (loose_start && switch_unsafe);
+  assign start_sync = retrain_switch || (sync_next && !sync_loss);
 
   always_comb begin
     beat_emit = 1'b0;
@@ -215,6 +254,8 @@ module d2d_lane_map (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_flit <= 1'b0;
+      drop_on <= 1'b0;
+      abort_due <= 1'b0;
       word_count <= '0;
       flit_half <= 1'b0;
       flit_sync <= 1'b0;
@@ -223,6 +264,7 @@ module d2d_lane_map (
     end else begin
       if (start) begin
         in_flit <= 1'b1;
+        drop_on <= 1'b0;
         word_count <= 4'd1;
         flit_half <= half_used;
         flit_sync <= start_sync;
@@ -231,20 +273,38 @@ module d2d_lane_map (
         if (word_count == count_last) begin
           in_flit <= 1'b0;
         end
-      end else if (clear_flit || word_idle || word_bad) begin
+      end else if (flit_break || drop_word) begin
+        in_flit <= 1'b0;
+        drop_on <= 1'b1;
+        word_count <= word_count + 4'd1;
+      end else if (loose_start) begin
         in_flit <= 1'b0;
+        drop_on <= 1'b1;
+        word_count <= 4'd1;
+        flit_half <= half_used;
+        flit_sync <= sync_next;
+      end else if (clear_flit || drop_end) begin
+        in_flit <= 1'b0;
+        drop_on <= 1'b0;
+      end
+
+      if ((flit_break || loose_start) && !drop_abort) begin
+        abort_due <= 1'b1;
+      end else if (clear_flit || drop_end || drop_abort) begin
+        abort_due <= 1'b0;
       end
 
       if (retrain_switch) begin
         sync <= 1'b1;
-      end else if (clear_flit || framing_break) begin
+      end else if (clear_flit || sync_loss) begin
         sync <= 1'b0;
       end
 
-      // The descrambler reset goes with the next first beat after the retrain exit
+      // The descrambler reset goes with the next first beat after the retrain exit, which in
+      // degrade is the beat of the second word, also when that word breaks the flit
       if (retrain_switch && half_used) begin
         lfsr_pending <= 1'b1;
-      end else if (clear_flit || (beat_emit && beat_first)) begin
+      end else if (clear_flit || (beat_emit && beat_first) || drop_emit) begin
         lfsr_pending <= 1'b0;
       end
     end
@@ -295,6 +355,9 @@ module d2d_lane_map (
     end else if (start) begin
       armed <= 1'b0;
       map_armed <= '0;
+    end else if (loose_start && armed_retrain) begin
+      // The switch flit of the retrain exit may be the broken one: the exit is cancelled
+      armed <= 1'b0;
     end
   end
 
@@ -312,9 +375,10 @@ module d2d_lane_map (
   end
 
   // Beat register
+  // A flit cut by a restart or an override gives its abort without a beat
   logic abort_now;
 
-  assign abort_now = in_flit && (clear_flit || word_first || word_idle || word_bad);
+  assign abort_now = (in_flit && clear_flit) || drop_abort;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -329,14 +393,14 @@ module d2d_lane_map (
       ev_framing_error <= 1'b0;
       ev_lost <= 1'b0;
     end else begin
-      beat.valid <= beat_emit;
+      beat.valid <= beat_emit || drop_emit;
       beat.first <= beat_emit && beat_first;
       beat.last <= beat_emit && beat_last;
       beat.index <= beat_index;
       beat.sync <= start ? start_sync : flit_sync;
       beat.ovr <= ovr_active;
       beat.abort <= abort_now;
-      lfsr_reset <= beat_emit && beat_first && (start ? retrain_switch : lfsr_pending);
+      lfsr_reset <= (beat_emit && beat_first && (start ? retrain_switch : lfsr_pending)) || (drop_emit && lfsr_pending);
       ev_framing_error <= word_bad || (flit_open && (word_first || word_idle));
       ev_lost <= in_restart && in_flit;
     end
diff --git a/rtl/d2d_replay_match.sv b/rtl/d2d_replay_match.sv
index 453672c..4d465dc 100644
--- a/rtl/d2d_replay_match.sv
+++ b/rtl/d2d_replay_match.sv
@@ -1,11 +1,12 @@
 // Replay matching of one direction. Every flit's CRC-32 signature is computed
-// from the beats, and its history entry is read at beat 4 together with the
-// entry's valid bit, so both are ready when the flit status arrives 3 cycles
-// after beat 7. The status then classifies the flit against the replay window
-// armed by the other direction's NAKs, and a good original writes its signature
-// and sets its valid bit in the cycles after. A lost original, one that fails a
-// CRC, clears the valid bit of the expected entry and moves the expected number
-// on.
+// from the beats, and its history entry is read at beat 4 and the entry's valid
+// bit at beat 7, so both are ready when the flit status arrives 3 cycles after
+// beat 7. The status then classifies the flit against the replay window armed by
+// the other direction's NAKs, and a good original writes its signature and sets
+// its valid bit in the cycles after. A lost original, a synchronized flit that
+// fails a CRC or one that the framing drops, clears the valid bit of the
+// expected entry and moves the expected number on; while the window is not
+// armed it also moves the newest number, which bounds the window.
 module d2d_replay_match (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -107,6 +108,7 @@ module d2d_replay_match (
   logic         recorded;
   logic [7:0]   window_lo;
   logic [7:0]   newest;
+  logic [7:0]   newest_next;
   logic [7:0]   expected;
   logic [255:0] entry_valid;
 
@@ -121,13 +123,13 @@ module d2d_replay_match (
   logic in_window;
   logic is_replay;
   logic is_original;
-  logic is_lost_original;
+  logic is_lost_crc;
 
   assign good = status.sync & ~status.crc0_bad & ~status.crc1_bad;
   assign after_lo = status.seq >= window_lo;
   assign before_newest = status.seq <= newest;
   assign window_ordered = window_lo <= newest;
-  assign window_single = window_lo == expected;
+  assign window_single = window_lo == newest_next;
   assign at_lo = status.seq == window_lo;
 
   // A NAK of the newest original gives lo = newest + 1, for which the modular
@@ -146,12 +148,40 @@ module d2d_replay_match (
   assign in_window = armed & recorded & in_range;
   assign is_replay = status.valid & good & in_window;
   assign is_original = status.valid & good & ~in_window;
-  assign is_lost_original = status.valid & status.sync & ~good & ~armed & recorded;
+  assign is_lost_crc = status.valid & status.sync & ~good;
+
+  // Flits dropped by framing
+  // The lane map sends each flit that it drops while synchronized as one beat with valid, abort and
+  // sync and without first or last. It is taken 5 cycles later: the status of the flit before it
+  // comes at most 2 cycles after it, and that status moves newest and expected 2 cycles later still,
+  // while the status of the flit after it comes at least 11 cycles after it. So a drop never meets
+  // a flit status or its update, and two drops may come in consecutive cycles.
+  logic       drop_now;
+  logic [4:0] drop_delay;
+  logic       drop_due;
+  logic       is_lost;
+
+  assign drop_now = beat_in.valid & beat_in.abort & beat_in.sync & ~beat_in.first;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_delay <= '0;
+    end else begin
+      drop_delay <= {drop_delay[3:0], drop_now};
+    end
+  end
+
+  assign drop_due = drop_delay[4];
+
+  // Nothing is cleared before the first good original after a reset, when expected means nothing
+  assign is_lost = (is_lost_crc | drop_due) & recorded;
 
   // History read at beat 4
   // Beat 4 comes at least 5 cycles after the previous flit's beat 7, so the read
   // follows that flit's write, and it comes before this flit's own status, so
-  // reads and writes never share a cycle.
+  // reads and writes never share a cycle. An abort beat that reads, with any index, may meet the
+  // status of the flit before; the status then takes the port, and the read, for a dropped flit,
+  // is never compared.
   logic        read_now;
   logic        read_q;
   logic        read_qq;
@@ -171,17 +201,21 @@ module d2d_replay_match (
     end
   end
 
-  // The valid bit is read in two steps, a group of 16 and then one bit of it
+  // Valid bit read at beat 7
+  // Beat 7 comes at least 8 cycles after the abort beat of a flit dropped before this one, whose
+  // valid bit is cleared 6 cycles after its abort beat, so the read sees that clear, and at least
+  // 4 cycles after the valid bit write of the flit before.
+  // The valid bit is read in two steps, a group of 16 and then one bit of it.
   logic [15:0] valid_group;
 
   always_ff @(posedge clk) begin
-    if (read_now) begin
+    if (complete) begin
       valid_group <= entry_valid[{seq[7:4], 4'd0} +: 16];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (read_q) begin
+    if (last_q) begin
       entry_valid_read <= valid_group[seq[3:0]];
     end
   end
@@ -307,13 +341,14 @@ module d2d_replay_match (
     if (!rst_n || history_clear) begin
       valid_write <= 1'b0;
     end else begin
-      valid_write <= is_original | is_lost_original;
+      valid_write <= is_original | is_lost;
     end
   end
 
-  // A good flit that is a replay writes nothing, so its address does not matter
+  // A good flit that is a replay writes nothing, so its address does not matter. A drop comes in
+  // no cycle of a flit status, so the status fields it meets mean nothing.
   always_ff @(posedge clk) begin
-    if (good) begin
+    if (good & ~drop_due) begin
       valid_addr <= status.seq;
     end else begin
       valid_addr <= expected;
@@ -324,11 +359,11 @@ module d2d_replay_match (
     valid_value <= is_original;
   end
 
-  // Newest and expected numbers
-  // They follow the valid bit write one cycle later, two cycles after the status of an original
-  // or a lost original: newest takes the written number, and expected the number after it. The
-  // address holds the written number from the cycle after the status until the next status fields
-  // load, so the carry of each bit of its increment is registered in between.
+  // Newest and expected numbers after an original
+  // They follow the valid bit write one cycle later, two cycles after the status of an original:
+  // newest takes the written number, and expected the number after it. The address holds the
+  // written number from the cycle after the status until the next status fields load, so the
+  // carry of each bit of its increment is registered in between.
   logic       update;
   logic [7:2] valid_addr_carry;
   logic [7:0] valid_addr_plus_one;
@@ -337,7 +372,7 @@ module d2d_replay_match (
     if (!rst_n) begin
       update <= 1'b0;
     end else begin
-      update <= valid_write;
+      update <= valid_write & valid_value;
     end
   end
 
@@ -347,10 +382,32 @@ module d2d_replay_match (
 
   assign valid_addr_plus_one = valid_addr ^ {valid_addr_carry, valid_addr[0], 1'b1};
 
+  // Newest and expected numbers after a lost original
+  // They change at the end of its own cycle, so lost originals in consecutive cycles clear
+  // consecutive entries. While the window is armed the lost flit may be a replay, so newest stays
+  // at the newest original seen, and a new original cannot fall in the window; the entries from
+  // expected on hold no signature of an original seen since the last good one, so clearing them is
+  // safe either way.
+  logic [7:0] expected_plus_one;
+
+  assign expected_plus_one = expected + 8'd1;
+
   always_ff @(posedge clk) begin
     if (update) begin
       expected <= valid_addr_plus_one;
+    end else if (is_lost) begin
+      expected <= expected_plus_one;
+    end
+  end
+
+  // newest_next is newest + 1, for the window of a NAK that names the newest original
+  always_ff @(posedge clk) begin
+    if (update) begin
       newest <= valid_addr;
+      newest_next <= valid_addr_plus_one;
+    end else if (is_lost && !armed) begin
+      newest <= expected;
+      newest_next <= expected_plus_one;
     end
   end
 
@@ -366,8 +423,10 @@ module d2d_replay_match (
 
   // Interface timing assumed above
   status_after_signature : assert property (@(posedge clk) disable iff (!rst_n) status.valid |-> $past(last_qq));
-  read_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(read_now && status.valid));
+  read_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(read_now && !beat_in.abort && status.valid));
   address_held : assert property (@(posedge clk) disable iff (!rst_n) update |-> $stable(valid_addr));
+  drop_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(drop_due && status.valid));
+  lost_apart_from_update : assert property (@(posedge clk) disable iff (!rst_n) is_lost |-> !update && !(valid_write && valid_value));
   increment_ready : assert property (@(posedge clk) disable iff (!rst_n) update |-> valid_addr_plus_one == valid_addr + 8'd1);
 
 endmodule
