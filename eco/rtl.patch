diff --git a/constraints/func.sdc b/constraints/func.sdc
index 3b64218..fc67fb9 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -104,6 +104,12 @@ set_false_path -hold -from [get_clocks wclk_a] -to [sync_inputs u_rx_a.u_fifo.u_
 set_max_delay 740.7 -ignore_clock_latency -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]
 set_false_path -hold -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]
 
+# The marker toggle that each word side last took, back into the core through u_seen_sync, bounded
+# as the pointers are. Its only core load is that synchronizer, whose flops are spare cells of the
+# metal-only ECO of release 1.2, so the bound is set from the word side's register.
+set_max_delay 740.7 -ignore_clock_latency -from [get_cells {u_rx_a.u_fifo.toggle_seen* u_rx_b.u_fifo.toggle_seen*}] -to [get_clocks clk]
+set_false_path -hold -from [get_cells {u_rx_a.u_fifo.toggle_seen* u_rx_b.u_fifo.toggle_seen*}] -to [get_clocks clk]
+
 # Core into word clock A: the sideband marker toggle, within one word period so that the marked
 # word lies in the 4 to 6 word cycles that the switch boundary counts on.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_rx_a.u_fifo.u_marker_sync]
diff --git a/rtl/d2d_lane_fifo.sv b/rtl/d2d_lane_fifo.sv
index de93b35..130f468 100644
--- a/rtl/d2d_lane_fifo.sv
+++ b/rtl/d2d_lane_fifo.sv
@@ -40,16 +40,55 @@ module d2d_lane_fifo (
     lane_q <= lane_word;
   end
 
+  // Toggle sent to the word side
+  // The word side keeps the last toggle it took through a core reset, since its clock may be
+  // stopped, while the decoder's toggle returns to 0. So the first message after the core reset
+  // sends the inverse of the word side's value, read back through a synchronizer, and later
+  // messages flip it with the decoder's toggle.
+  logic toggle_seen;
+  logic toggle_returned;
+  logic toggle_offset;
+  logic toggle_offset_next;
+  logic toggle_sent;
+  logic toggle_sent_next;
+  logic message_seen;
+
+  d2d_sync #(.WIDTH(1)) u_seen_sync (
+    .clk  (clk),
+    .rst_n(1'b1),
+    .d    (toggle_seen),
+    .q    (toggle_returned)
+  );
+
+  // The decoder's toggle arrives from across the core, so it selects last; the terms it selects
+  // are registers here. A toggle at 1 before any message since the reset is the first message.
+  (* keep *) logic offset_if_set;
+  (* keep *) logic sent_if_set;
+
+  assign offset_if_set = message_seen ? toggle_offset : toggle_returned;
+  assign sent_if_set = message_seen ? !toggle_offset : !toggle_returned;
+  assign toggle_offset_next = marker_toggle ? offset_if_set : toggle_offset;
+  assign toggle_sent_next = marker_toggle ? sent_if_set : toggle_offset;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      toggle_offset <= 1'b0;
+      toggle_sent <= 1'b0;
+    end else begin
+      toggle_offset <= toggle_offset_next;
+      toggle_sent <= toggle_sent_next;
+    end
+  end
+
   // Marker toggle into the word domain
   // The synchronizer is not reset: a word reset must not make the toggle look changed after release.
   logic toggle_sync;
-  logic toggle_seen;
   logic marker;
 
   d2d_sync #(.WIDTH(1)) u_marker_sync (
     .clk  (wclk),
     .rst_n(1'b1),
-    .d    (marker_toggle),
+    .d    (toggle_sent),
     .q    (toggle_sync)
   );
 
@@ -200,10 +239,8 @@ module d2d_lane_fifo (
     end
   end
 
-  // Markers count once a message has been decoded since the core reset. The decoder's toggle
-  // returns to 0 at that reset, which the word side can take for a message and keep pending.
-  logic message_seen;
-
+  // Markers count once a message has been decoded since the core reset. The toggle sent returns
+  // to 0 at that reset, which the word side can take for a message and keep pending.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       message_seen <= 1'b0;
diff --git a/rtl/d2d_lane_map.sv b/rtl/d2d_lane_map.sv
index e805723..0d87985 100644
--- a/rtl/d2d_lane_map.sv
+++ b/rtl/d2d_lane_map.sv
@@ -174,6 +174,7 @@ module d2d_lane_map (
   logic [2:0] beat_index;
   logic       sync_next;
   logic       start_sync;
+  logic       framing_break;
 
   // A restart or an applied override ends the flit in progress before the word is read
   assign clear_flit = in_restart || ovr_applied;
@@ -182,7 +183,13 @@ module d2d_lane_map (
   assign half_used = lower_used[0] || upper_used[0];
   assign count_last = flit_half ? 4'd15 : 4'd7;
   assign sync_next = sync && !clear_flit;
-  assign start_sync = retrain_switch || sync_next;
+  // A first code that cuts an open flit starts an unsynchronized flit, unless it is a retrain switch
+  assign start_sync = retrain_switch || (sync_next && !in_flit);
+
+  // A word that breaks the framing clears sync up to the next retrain exit: in an open flit any
+  // code but the data code, with no flit open a data code. A restart or an override clears it on
+  // its own.
+  assign framing_break = in_valid && (in_flit ^ word_data);
 
   always_comb begin
     beat_emit = 1'b0;
@@ -230,7 +237,7 @@ module d2d_lane_map (
 
       if (retrain_switch) begin
         sync <= 1'b1;
-      end else if (clear_flit) begin
+      end else if (clear_flit || framing_break) begin
         sync <= 1'b0;
       end
 
diff --git a/rtl/d2d_replay_match.sv b/rtl/d2d_replay_match.sv
index 916bf0f..453672c 100644
--- a/rtl/d2d_replay_match.sv
+++ b/rtl/d2d_replay_match.sv
@@ -3,7 +3,9 @@
 // entry's valid bit, so both are ready when the flit status arrives 3 cycles
 // after beat 7. The status then classifies the flit against the replay window
 // armed by the other direction's NAKs, and a good original writes its signature
-// and sets its valid bit in the cycles after.
+// and sets its valid bit in the cycles after. A lost original, one that fails a
+// CRC, clears the valid bit of the expected entry and moves the expected number
+// on.
 module d2d_replay_match (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -294,13 +296,6 @@ module d2d_replay_match (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (is_original) begin
-      newest <= status.seq;
-      expected <= status.seq + 8'd1;
-    end
-  end
-
   // Valid bits
   // The update is registered, and a clear in either cycle wins over it, so no
   // entry of a flit decided before a clear survives the clear.
@@ -329,6 +324,36 @@ module d2d_replay_match (
     valid_value <= is_original;
   end
 
+  // Newest and expected numbers
+  // They follow the valid bit write one cycle later, two cycles after the status of an original
+  // or a lost original: newest takes the written number, and expected the number after it. The
+  // address holds the written number from the cycle after the status until the next status fields
+  // load, so the carry of each bit of its increment is registered in between.
+  logic       update;
+  logic [7:2] valid_addr_carry;
+  logic [7:0] valid_addr_plus_one;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      update <= 1'b0;
+    end else begin
+      update <= valid_write;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    valid_addr_carry <= {&valid_addr[6:0], &valid_addr[5:0], &valid_addr[4:0], &valid_addr[3:0], &valid_addr[2:0], &valid_addr[1:0]};
+  end
+
+  assign valid_addr_plus_one = valid_addr ^ {valid_addr_carry, valid_addr[0], 1'b1};
+
+  always_ff @(posedge clk) begin
+    if (update) begin
+      expected <= valid_addr_plus_one;
+      newest <= valid_addr;
+    end
+  end
+
   // The valid bits keep the short clear: valid_write is held low through the longer one, so no
   // entry is written before it ends.
   always_ff @(posedge clk) begin
@@ -342,5 +367,7 @@ module d2d_replay_match (
   // Interface timing assumed above
   status_after_signature : assert property (@(posedge clk) disable iff (!rst_n) status.valid |-> $past(last_qq));
   read_apart_from_status : assert property (@(posedge clk) disable iff (!rst_n) !(read_now && status.valid));
+  address_held : assert property (@(posedge clk) disable iff (!rst_n) update |-> $stable(valid_addr));
+  increment_ready : assert property (@(posedge clk) disable iff (!rst_n) update |-> valid_addr_plus_one == valid_addr + 8'd1);
 
 endmodule
diff --git a/rtl/d2dcap.sv b/rtl/d2dcap.sv
index 619e679..10462ce 100644
--- a/rtl/d2dcap.sv
+++ b/rtl/d2dcap.sv
@@ -243,6 +243,7 @@ module d2dcap #(
   );
 
   // Trigger sequencer
+  logic [3:0] trig_out;
   logic       fire_a;
   logic       fire_b;
   logic       trig_fired;
@@ -257,13 +258,19 @@ module d2dcap #(
     .hit_valid_b (hit_valid_b),
     .hits_b      (hits_b),
     .xtrig_in    (xtrig_in),
-    .xtrig_out   (xtrig_out),
+    .xtrig_out   (trig_out),
     .fire_a      (fire_a),
     .fire_b      (fire_b),
     .fired       (trig_fired),
     .stage       (trig_stage)
   );
 
+  // The sequencer clears its output register only at a clk edge of the reset, so the pins are
+  // gated with the reset port itself. The register stays clear until two clk edges after rst_n
+  // rises, so the gate's release makes no pulse. The synchronized reset would do as well, but its
+  // tree reaches these west-edge pins too late for their output budget.
+  assign xtrig_out = trig_out & {4{rst_n}};
+
   // Trace buffers
   logic         trace_a_valid;
   logic [255:0] trace_a_data;
