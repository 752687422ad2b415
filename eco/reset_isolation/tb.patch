--- a/tb/rcm_tb.sv
+++ b/tb/rcm_tb.sv
@@ -191,6 +191,19 @@
     .good(n_pwr_good)
   );
 
+  // The clamps pass again as soon as rst_n rises unless the sequencer has cleared iso_n, so every
+  // release of rst_n must come after enough clk edges in reset. The bench may not reach into the
+  // design, so the check reads n_pwr_req: iso_n is set only in states that also hold the regulator
+  // request, and after a full reset the request is still 0 one clk edge after the release.
+  always @(posedge rst_n) begin
+    @(posedge clk);
+    @(negedge clk);
+    #(SAMPLE_DELAY);
+    if (rst_n === 1'b1 && scan_mode === 1'b0 && n_pwr_req !== 1'b0) begin
+      fail($sformatf("n_pwr_req %b one clk edge after rst_n rose: iso_n was not cleared", n_pwr_req));
+    end
+  end
+
   // ---------------------------------------------------------------------------------------------
   // Bench state
   // ---------------------------------------------------------------------------------------------
@@ -1656,6 +1669,16 @@
       axi_abort = 1;
       axi_clock_check = 0;
       stability_exempt = 1;
+
+      // Bench fault: rst_n released for two cycles after two clk edges, with the slices on
+      if (inject == "short_reset") begin
+        repeat (2) @(posedge clk);
+        #(period_ns * 0.25);
+        rst_n = 1;
+        repeat (2) @(posedge clk);
+        #(period_ns * 0.25);
+        rst_n = 0;
+      end
       wait_cycles(4);
       reset_check = 1;
       doorbell_open_allowed = 0;
