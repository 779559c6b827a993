Release 1.2: expected ID of the testbench
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_RB_SELECT = 12'h030;
   localparam logic [11:0] ADDR_WINDOW = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4450_4421;
 
   // Status fields
   localparam int STATUS_BUSY = 3;
