Release 1.2: expected ID of the X-propagation bench
--- a/scripts/checks/xprop_tb.sv
+++ b/scripts/checks/xprop_tb.sv
@@ -255,7 +255,7 @@
 
     // Register traffic during the streams, including a start and a refused window read
     repeat (6) @(posedge core_clk);
-    axi_read(12'h000, 32'h4450_4401, 2'b00);
+    axi_read(12'h000, 32'h4450_4421, 2'b00);
     axi_write(12'h010, 32'h3F80_0000, 2'b00);
     axi_read(12'h010, 32'h3F80_0000, 2'b00);
     axi_write(12'h014, 32'h0000_0003, 2'b00);
