--- a/rtl/pfs_core_control.sv
+++ b/rtl/pfs_core_control.sv
@@ -118,6 +118,7 @@
   logic [10:0] pair;
   logic        occupancy_sticky;
   logic        tag_sticky;
+  logic        lock_lost;
   logic [15:0] slip_count;
   logic [15:0] sweep_count;
 
@@ -126,6 +127,7 @@
       pair             <= 11'd0;
       occupancy_sticky <= 1'b0;
       tag_sticky       <= 1'b0;
+      lock_lost        <= 1'b0;
       slip_count       <= 16'd0;
       sweep_count      <= 16'd0;
     end else begin
@@ -134,6 +136,7 @@
       end
       occupancy_sticky <= occupancy_error || (occupancy_sticky && !clear);
       tag_sticky       <= tag_mismatch || (tag_sticky && !clear);
+      lock_lost        <= (locked && apply_start) || (lock_lost && !clear);
       if (apply_slip) begin
         slip_count <= slip_count + 16'd1;
       end
@@ -144,7 +147,7 @@
   end
 
   // STATUS IMAGE, ONE WORD PER REGISTER FROM STATUS TO ACTIVE
-  assign status[31:0]    = {22'd0, tag_sticky, occupancy_sticky, 4'd0, resync_request, first, head, locked};
+  assign status[31:0]    = {21'd0, lock_lost, tag_sticky, occupancy_sticky, 4'd0, resync_request, first, head, locked};
   assign status[63:32]   = {18'd0, pair[10:5], 3'd0, pair[4:0]};
   assign status[95:64]   = {16'd0, rsm_phase};
   assign status[127:96]  = peak;
--- a/rtl/pfs_apb_registers.sv
+++ b/rtl/pfs_apb_registers.sv
@@ -34,7 +34,7 @@
   output logic         status_ack
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5046_5301;
+  localparam logic [31:0] BLOCK_ID = 32'h5046_5302;
 
   localparam logic [9:0] ADDR_ID           = 10'h000;
   localparam logic [9:0] ADDR_CONTROL      = 10'h001;
