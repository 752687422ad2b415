diff -ruN a/tb/rcm_tb.sv b/tb/rcm_tb.sv
--- a/tb/rcm_tb.sv
+++ b/tb/rcm_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [15:0] ADDR_CTX_CMD = 16'h0020;
   localparam logic [15:0] ADDR_CTX_STATUS = 16'h0024;
   localparam logic [15:0] ADDR_CTX_DATA = 16'h0040;
-  localparam logic [31:0] ID_VALUE = 32'h52434DA1;
+  localparam logic [31:0] ID_VALUE = 32'h52434DB0;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
