Release 1.2: ID version field 0x21
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -39,7 +39,7 @@
   input  logic [4:0][63:0] host_gram_data
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_4421;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
