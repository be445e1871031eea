The in-step fix of G1 (doc/design_review.rst), for a later functional ECO; not applied by make.
A flit dropped for an illegal code runs on in two new flops up to the next first or idle code, its words
sent as beats without first or last, so the descrambler stays in step. Built from release 1.1's
spare cells it missed setup at SS by 269 ps (runs/32_metal_eco.rst). Against release 1.1's rtl/, patch -p1.

diff --git a/rtl/d2d_lane_map.sv b/rtl/d2d_lane_map.sv
index e805723..a2071bc 100644
--- a/rtl/d2d_lane_map.sv
+++ b/rtl/d2d_lane_map.sv
@@ -3,7 +3,8 @@
 // half-width degrade, joins two words into one beat. A sideband message arrives as a marker on a
 // lane word and arms its map or retrain exit, which takes effect at the next first word of a flit.
 // The map selects are held in replicated per-lane and per-group registers, so that the switch
-// reaches all 256 data bits in the cycle of the first word.
+// reaches all 256 data bits in the cycle of the first word. A flit dropped for an illegal code
+// keeps its place, and its beats still go out, so that the descrambler stays in step.
 module d2d_lane_map (
   input  logic               clk,
   input  logic               rst_n,
@@ -67,6 +68,7 @@ module d2d_lane_map (
   logic                 armed_retrain;
   d2d_pkg::lane_map_t   armed_map;
   logic                 in_flit;
+  logic                 flit_dropped;
   logic [3:0]           word_count;
   logic                 flit_half;
   logic                 flit_sync;
@@ -182,7 +184,7 @@ module d2d_lane_map (
   assign half_used = lower_used[0] || upper_used[0];
   assign count_last = flit_half ? 4'd15 : 4'd7;
   assign sync_next = sync && !clear_flit;
-  assign start_sync = retrain_switch || sync_next;
+  assign start_sync = retrain_switch || (sync_next && !in_flit);
 
   always_comb begin
     beat_emit = 1'b0;
@@ -205,6 +207,58 @@ module d2d_lane_map (
     end
   end
 
+  // Dropped flit
+  // An illegal code in an open flit drops the flit, and the word keeps its place. From it to the
+  // next first or idle code, each data or illegal word is sent as a beat, so that the descrambler
+  // advances one beat per beat that the transmitter sent. These beats carry no first, last or
+  // index, and no unit takes them into a flit after the abort. In degrade the phase tells the
+  // second word of each beat, and a first code between the two words of a beat clears sync.
+  logic drop_phase;
+  logic drop_on;
+  logic drop_start;
+  logic drop_word;
+  logic drop_emit;
+  logic drop_reset;
+  logic lose_sync;
+
+  assign drop_on = flit_dropped && !clear_flit;
+  assign drop_start = word_bad && flit_open;
+  assign drop_word = (word_data || word_bad) && drop_on;
+  assign drop_emit = (drop_start && (!flit_half || word_count[0])) || (drop_word && (!flit_half || drop_phase));
+  assign drop_reset = drop_start && flit_half && (word_count == 4'd1) && lfsr_pending;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flit_dropped <= 1'b0;
+      drop_phase <= 1'b0;
+    end else begin
+      if (clear_flit) begin
+        flit_dropped <= 1'b0;
+      end else if (drop_start) begin
+        flit_dropped <= 1'b1;
+      end else if (word_first || word_idle) begin
+        flit_dropped <= 1'b0;
+      end
+
+      if (drop_start) begin
+        drop_phase <= !word_count[0];
+      end else if (drop_word) begin
+        drop_phase <= !drop_phase;
+      end
+    end
+  end
+
+  // Sync holds unless a clear or a loss ends it
+  (* keep *) logic sync_hold;
+
+  assign sync_hold = sync && !clear_flit && !lose_sync;
+
+  // The LFSRs may be out of step after a flit cut short, a flit whose first word was lost, or a
+  // first code inside a beat of a dropped flit
+  assign lose_sync = (word_idle && flit_open) || (word_first && flit_open && !(armed && armed_retrain))
+                     || (word_data && !flit_open && !drop_on)
+                     || (word_first && drop_on && flit_half && drop_phase && !(armed && armed_retrain));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_flit <= 1'b0;
@@ -228,16 +282,14 @@ module d2d_lane_map (
         in_flit <= 1'b0;
       end
 
-      if (retrain_switch) begin
-        sync <= 1'b1;
-      end else if (clear_flit) begin
-        sync <= 1'b0;
+      if (retrain_switch || !sync_hold) begin
+        sync <= retrain_switch;
       end
 
       // The descrambler reset goes with the next first beat after the retrain exit
       if (retrain_switch && half_used) begin
         lfsr_pending <= 1'b1;
-      end else if (clear_flit || (beat_emit && beat_first)) begin
+      end else if (clear_flit || (beat_emit && beat_first) || drop_reset) begin
         lfsr_pending <= 1'b0;
       end
     end
@@ -309,6 +361,13 @@ module d2d_lane_map (
 
   assign abort_now = in_flit && (clear_flit || word_first || word_idle || word_bad);
 
+  // Beat valid and LFSR reset of release 1.1, kept as nets for the dropped flit's terms
+  (* keep *) logic beat_valid_base;
+  (* keep *) logic lfsr_reset_base;
+
+  assign beat_valid_base = beat_emit;
+  assign lfsr_reset_base = beat_emit && beat_first && (start ? retrain_switch : lfsr_pending);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat.valid <= 1'b0;
@@ -322,14 +381,14 @@ module d2d_lane_map (
       ev_framing_error <= 1'b0;
       ev_lost <= 1'b0;
     end else begin
-      beat.valid <= beat_emit;
+      beat.valid <= beat_valid_base || drop_emit;
       beat.first <= beat_emit && beat_first;
       beat.last <= beat_emit && beat_last;
       beat.index <= beat_index;
       beat.sync <= start ? start_sync : flit_sync;
       beat.ovr <= ovr_active;
       beat.abort <= abort_now;
-      lfsr_reset <= beat_emit && beat_first && (start ? retrain_switch : lfsr_pending);
+      lfsr_reset <= lfsr_reset_base || drop_reset;
       ev_framing_error <= word_bad || (flit_open && (word_first || word_idle));
       ev_lost <= in_restart && in_flit;
     end
