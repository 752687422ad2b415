diff -ruN a/rtl/top/rcm_top.sv b/rtl/top/rcm_top.sv
--- a/rtl/top/rcm_top.sv
+++ b/rtl/top/rcm_top.sv
@@ -267,8 +267,8 @@
     .power_down_start       (power_down_start)
   );
 
-  // layout revision A1: ID[7:0] = 0xA1, each bit from a kept instance of its own
-  localparam logic [7:0] REVISION = 8'hA1;
+  // layout revision B0: ID[7:0] = 0xB0, each bit from a kept instance of its own
+  localparam logic [7:0] REVISION = 8'hB0;
   logic [7:0] revision;
 
   rcm_revision_bit #(.VALUE (REVISION[0])) u_revision0 (.value (revision[0]));
