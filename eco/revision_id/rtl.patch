diff -ruN a/rtl/top/rcm_regs.sv b/rtl/top/rcm_regs.sv
--- a/rtl/top/rcm_regs.sv
+++ b/rtl/top/rcm_regs.sv
@@ -42,6 +42,7 @@
   input  logic           context_done,
   input  logic           context_error,
   input  logic [255:0]   context_buffer,
+  input  logic [7:0]     revision,
 
   output logic           event_enable,
   output logic           slices_on,
@@ -61,7 +62,8 @@
   localparam logic [13:0] CTX_CMD_WORD = 14'h0008;
   localparam logic [13:0] CTX_STATUS_WORD = 14'h0009;
   localparam logic [13:0] CTX_DATA_WORD = 14'h0010;
-  localparam logic [31:0] ID_VALUE = 32'h52434D01;
+  // ID[31:8] names the block; ID[7:0] is the layout revision, one tie net a bit
+  localparam logic [23:0] ID_NAME = 24'h52434D;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -267,7 +269,7 @@
   always_comb begin
     read_value = '0;
     case (ar_word_in)
-      ID_WORD: read_value = ID_VALUE;
+      ID_WORD: read_value = {ID_NAME, revision};
       CONTROL_WORD: read_value = {30'd0, slices_on, event_enable};
       STATUS_WORD: read_value = {26'd0, context_request || context_active, event_ports_open, slices_released, sequencer_state};
       BIST_CTRL_WORD: read_value = {30'd0, bist_sel, 1'b0};
diff -ruN a/rtl/top/rcm_revision_bit.sv b/rtl/top/rcm_revision_bit.sv
--- a/rtl/top/rcm_revision_bit.sv
+++ b/rtl/top/rcm_revision_bit.sv
@@ -0,0 +1,13 @@
+// One bit of the ID register's layout revision field (ID[7:0]). Synthesis keeps each instance as a
+// module of its own, so that the bit is a net of its own driven by its own tie cell; the layout
+// places a tie cell of the other value beside it, so that a metal-only change can set the bit.
+
+module rcm_revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  assign value = VALUE;
+
+endmodule
diff -ruN a/rtl/top/rcm_top.sv b/rtl/top/rcm_top.sv
--- a/rtl/top/rcm_top.sv
+++ b/rtl/top/rcm_top.sv
@@ -261,6 +261,19 @@
     .power_down_start       (power_down_start)
   );
 
+  // layout revision A0: ID[7:0] = 0xA0, each bit from a kept instance of its own
+  localparam logic [7:0] REVISION = 8'hA0;
+  logic [7:0] revision;
+
+  rcm_revision_bit #(.VALUE (REVISION[0])) u_revision0 (.value (revision[0]));
+  rcm_revision_bit #(.VALUE (REVISION[1])) u_revision1 (.value (revision[1]));
+  rcm_revision_bit #(.VALUE (REVISION[2])) u_revision2 (.value (revision[2]));
+  rcm_revision_bit #(.VALUE (REVISION[3])) u_revision3 (.value (revision[3]));
+  rcm_revision_bit #(.VALUE (REVISION[4])) u_revision4 (.value (revision[4]));
+  rcm_revision_bit #(.VALUE (REVISION[5])) u_revision5 (.value (revision[5]));
+  rcm_revision_bit #(.VALUE (REVISION[6])) u_revision6 (.value (revision[6]));
+  rcm_revision_bit #(.VALUE (REVISION[7])) u_revision7 (.value (revision[7]));
+
   // register file and context access
   rcm_regs u_regs (
     .axi_clk          (axi_clk),
@@ -293,6 +306,7 @@
     .context_done     (context_done),
     .context_error    (context_error),
     .context_buffer   (context_buffer),
+    .revision         (revision),
     .event_enable     (event_enable),
     .slices_on        (slices_on),
     .bist_sel         (bist_sel),
