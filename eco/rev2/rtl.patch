--- a/rtl/pfs_apb_registers.sv
+++ b/rtl/pfs_apb_registers.sv
@@ -34,7 +34,7 @@
   output logic         status_ack
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5046_5301;
+  localparam logic [31:0] BLOCK_ID = 32'h5046_5302;
 
   localparam logic [9:0] ADDR_ID           = 10'h000;
   localparam logic [9:0] ADDR_CONTROL      = 10'h001;
@@ -80,9 +80,13 @@
 
   always_ff @(posedge register_clk) begin
     if (prst) begin
-      config_toggle     <= 1'b0;
-      restart_toggle    <= 1'b0;
-      clear_toggle      <= 1'b0;
+      // The toggles return to 0 one pclk cycle after apb_alive falls, so that
+      // the core sees the APB side down before it sees a toggle change.
+      if (!apb_alive) begin
+        config_toggle  <= 1'b0;
+        restart_toggle <= 1'b0;
+        clear_toggle   <= 1'b0;
+      end
       held_chain        <= 7'h08;
       held_dwell        <= 12'd128;
       held_depth        <= 7'd16;
--- a/rtl/pfs_core_control.sv
+++ b/rtl/pfs_core_control.sv
@@ -40,6 +40,7 @@
   output logic [6:0]   active_depth,
   output logic [5:0]   active_slip_latency,
 
+  output logic         started,
   output logic         resync_request,
   output logic [191:0] status
 );
@@ -64,6 +65,12 @@
   // falls together with smp_out_locked
   assign buffer_stop = apply_start;
 
+  // STARTED
+  // The active depth is 0 from a reset until the first sweep start or unlock
+  // is applied, and 4 to 120 after it. Until then the copy takes no lock,
+  // phase update or slip, since its word count restarted at the reset.
+  assign started = active_depth != 7'd0;
+
   // RESAMPLER CONTROL
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -73,16 +80,16 @@
       rsm_slip_dir    <= 1'b0;
       locked          <= 1'b0;
     end else begin
-      rsm_phase_valid <= apply_valid;
-      rsm_slip_req    <= apply_slip;
-      rsm_slip_dir    <= apply_slip && apply_dir;
-      if (apply_start) begin
+      rsm_phase_valid <= apply_valid && (started || apply_start);
+      rsm_slip_req    <= apply_slip && started;
+      rsm_slip_dir    <= apply_slip && apply_dir && started;
+      if (apply_start || !started) begin
         rsm_phase <= 16'd0;
         locked    <= 1'b0;
       end else if (apply_valid) begin
         rsm_phase <= apply_phase;
       end
-      if (apply_lock) begin
+      if (apply_lock && started) begin
         locked <= 1'b1;
       end
     end
@@ -118,6 +125,7 @@
   logic [10:0] pair;
   logic        occupancy_sticky;
   logic        tag_sticky;
+  logic        lock_lost;
   logic [15:0] slip_count;
   logic [15:0] sweep_count;
 
@@ -126,15 +134,21 @@
       pair             <= 11'd0;
       occupancy_sticky <= 1'b0;
       tag_sticky       <= 1'b0;
+      lock_lost        <= 1'b0;
       slip_count       <= 16'd0;
       sweep_count      <= 16'd0;
     end else begin
-      if (apply_lock || apply_slip) begin
+      if (!started) begin
+        pair <= 11'd0;
+      end else if (apply_lock || apply_slip) begin
         pair <= apply_pair;
       end
       occupancy_sticky <= occupancy_error || (occupancy_sticky && !clear);
       tag_sticky       <= tag_mismatch || (tag_sticky && !clear);
-      if (apply_slip) begin
+      lock_lost        <= (locked && apply_start) || (lock_lost && !clear);
+      if (!started) begin
+        slip_count <= 16'd0;
+      end else if (apply_slip) begin
         slip_count <= slip_count + 16'd1;
       end
       if (apply_start) begin
@@ -144,7 +158,7 @@
   end
 
   // STATUS IMAGE, ONE WORD PER REGISTER FROM STATUS TO ACTIVE
-  assign status[31:0]    = {22'd0, tag_sticky, occupancy_sticky, 4'd0, resync_request, first, head, locked};
+  assign status[31:0]    = {21'd0, lock_lost, tag_sticky, occupancy_sticky, 4'd0, resync_request, first, head, locked};
   assign status[63:32]   = {18'd0, pair[10:5], 3'd0, pair[4:0]};
   assign status[95:64]   = {16'd0, rsm_phase};
   assign status[127:96]  = peak;
--- a/rtl/pfs_input_stage.sv
+++ b/rtl/pfs_input_stage.sv
@@ -15,6 +15,7 @@
   input  logic [10:0]  apply_pair,
   input  logic         apply_dir,
   input  logic         locked,
+  input  logic         started,             // a sweep start or unlock applied since the reset
   input  logic [11:0]  active_dwell_last,
   input  logic [5:0]   active_slip_latency,
 
@@ -183,6 +184,12 @@
           default: ;
         endcase
       end
+
+      // No lock or slip is taken before the first sweep start or unlock
+      if (!started) begin
+        lock_armed <= 1'b0;
+        slip_armed <= 1'b0;
+      end
     end
   end
 
--- a/rtl/pfs_peak_timing.sv
+++ b/rtl/pfs_peak_timing.sv
@@ -369,8 +369,10 @@
     pair_earlier = (loop_pair[4:0] == 5'd0) ? {loop_pair[10:5] - 6'd1, 5'd31} : {loop_pair[10:5], loop_pair[4:0] - 5'd1};
   end
 
-  assign loop_take  = head && loop_valid[4] && loop_epoch[4] == epoch && outstanding == 2'd0;
-  assign sweep_take = head && sweep_delay[1] && outstanding == 2'd0;
+  // A decision issued in this cycle counts as outstanding from the next, so
+  // it also stops the takes of its own cycle.
+  assign loop_take  = head && loop_valid[4] && loop_epoch[4] == epoch && outstanding == 2'd0 && !issue;
+  assign sweep_take = head && sweep_delay[1] && outstanding == 2'd0 && !issue;
 
   // LOOP DECISION REGISTER
   logic               result_valid;
--- a/rtl/tadley_pfs.sv
+++ b/rtl/tadley_pfs.sv
@@ -190,6 +190,7 @@
   logic [5:0]  own_offset;
   logic [31:0] own_energy;
   logic        resync_request;
+  logic        started;
   logic        decision_valid;
   logic [1:0]  decision_kind;
   logic [10:0] decision_pair;
@@ -289,6 +290,7 @@
     .active_dwell_last   (active_dwell_last),
     .active_depth        (active_depth),
     .active_slip_latency (active_slip_latency),
+    .started             (started),
     .resync_request      (resync_request),
     .status              (status_live)
   );
@@ -329,6 +331,7 @@
     .apply_pair          (apply_pair),
     .apply_dir           (apply_dir),
     .locked              (locked),
+    .started             (started),
     .active_dwell_last   (active_dwell_last),
     .active_slip_latency (active_slip_latency),
     .word_valid          (word_valid),
