diff -ruN a/tb/rcm_tb.sv b/tb/rcm_tb.sv
--- a/tb/rcm_tb.sv
+++ b/tb/rcm_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [15:0] ADDR_CTX_CMD = 16'h0020;
   localparam logic [15:0] ADDR_CTX_STATUS = 16'h0024;
   localparam logic [15:0] ADDR_CTX_DATA = 16'h0040;
-  localparam logic [31:0] ID_VALUE = 32'h52434DA0;
+  localparam logic [31:0] ID_VALUE = 32'h52434DA1;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -161,6 +161,24 @@
     .scan_out(scan_out)
   );
 
+  // Revision A1: the core reset register's release (release_n rising on a clk edge) never moves a
+  // clamp enable, since iso_n is 0 at that edge and in the cycle after it. The constraints' two-period
+  // bound from that register through the clamps rests on this.
+  logic release_n_before = 1'b0;
+  int releases_seen = 0;
+
+  always @(posedge clk) begin
+    if (dut.release_n && !release_n_before) begin
+      releases_seen <= releases_seen + 1;
+      assert (!dut.iso_n) else $error("release_n rose while iso_n was 1: a clamp enable moved with it");
+    end
+    release_n_before <= dut.release_n;
+  end
+
+  final begin
+    assert (releases_seen > 0) else $error("no release of the core reset was seen");
+  end
+
   // AXI master and regulator
   logic axi_abort;
 
