--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -5,7 +5,7 @@
   localparam int RESET_PCLK_CYCLES = 8;
   localparam int SETTLE_PCLK_CYCLES = 10;
   localparam int IDLE_CYCLES = 400;
-  localparam logic [31:0] ID_VALUE = 32'h50465301;
+  localparam logic [31:0] ID_VALUE = 32'h50465302;
 
   // CLOCKS
   logic clk = 1'b0;
