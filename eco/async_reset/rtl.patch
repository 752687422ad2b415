diff -ruN a/rtl/top/rcm_clock_div.sv b/rtl/top/rcm_clock_div.sv
--- a/rtl/top/rcm_clock_div.sv
+++ b/rtl/top/rcm_clock_div.sv
@@ -1,3 +1,5 @@
+// Revision A1: both gates' enables are gated with release_n (NOT reset), so that neither clock
+// pulses from the moment rst_n falls, with the clock stopped through reset too.
 // AXI clocks at half the core clock, made by gating every second core clock pulse.
 // A gate rather than a divider register keeps axi_clk edges on the core clock's own edges, so both
 // domains sample the same values in simulation as in the cells. The forwarded n_axi_clk stays low
@@ -6,6 +8,7 @@
 module rcm_clock_div (
   input  logic clk,
   input  logic reset,
+  input  logic release_n,
   input  logic scan_mode,
   output logic axi_clk,
   output logic n_axi_clk,
@@ -29,7 +32,7 @@
   // Scan runs every flop on the core clock.
   rcm_clock_gate u_divider (
     .clk         (clk),
-    .enable      (phase),
+    .enable      (phase && release_n),
     .test_enable (scan_mode),
     .gated_clk   (axi_clk)
   );
@@ -50,7 +53,7 @@
   // forwarded clock
   rcm_clock_gate u_forward (
     .clk         (axi_clk),
-    .enable      (!axi_hold),
+    .enable      (!axi_hold && release_n),
     .test_enable (scan_mode),
     .gated_clk   (n_axi_clk)
   );
diff -ruN a/rtl/top/rcm_iso_clamp.sv b/rtl/top/rcm_iso_clamp.sv
--- a/rtl/top/rcm_iso_clamp.sv
+++ b/rtl/top/rcm_iso_clamp.sv
@@ -42,8 +42,9 @@
   // net of its own, because the power intent names it as the isolation signal.
   (* keep *) logic pass;
 
-  // The raw rst_n closes the clamps at once, with no clock, since VDD_RING may go down as soon as
-  // n_pwr_req falls with it. Its release can't reopen them, because iso_n is 0 by then.
+  // The core reset closes the clamps at once, with no clock, since VDD_RING may go down as soon as
+  // n_pwr_req falls with it: in revision A1 rst_n is the core reset's release_n, which falls with the
+  // raw rst_n and rises only on the 3rd clk edge after rst_n rises, and iso_n is 0 by then.
   assign pass = (iso_n && rst_n) || scan_mode;
 
   assign ev_ready_clamped = ev_ready && pass;
diff -ruN a/rtl/top/rcm_power_seq.sv b/rtl/top/rcm_power_seq.sv
--- a/rtl/top/rcm_power_seq.sv
+++ b/rtl/top/rcm_power_seq.sv
@@ -173,8 +173,9 @@
   // Held for two cycles so that the register file on the half-rate clock sees it once.
   assign power_down_start = down_pulse || down_pulse_late;
 
-  // The request flop is defined only some clock edges into reset, so the raw rst_n port masks it to
-  // keep the regulator request low from power-on with no clock. The regulator stays on through scan
+  // The request flop is defined only some clock edges into reset, so rst_n masks it to keep the
+  // regulator request low from power-on with no clock; in revision A1 rst_n is the core reset's
+  // release_n, which falls with the raw rst_n and rises on the 3rd clk edge after it. The regulator stays on through scan
   // shift and capture.
   assign n_pwr_req = (request && rst_n) || scan_mode;
 
diff -ruN a/rtl/top/rcm_reset_core.sv b/rtl/top/rcm_reset_core.sv
--- a/rtl/top/rcm_reset_core.sv
+++ b/rtl/top/rcm_reset_core.sv
@@ -0,0 +1,70 @@
+// Core reset of revision A1: asserted by rst_n with no clock, released on clk edges as in revision
+// A0 (reset falls on the 3rd edge after rst_n rises). Three flops with asynchronous set and clear:
+// the first stage cleared by rst_n with D tied high, the second set, and the reset register
+// cleared, so that reset and reset_next rise at once when rst_n falls. Only the first stage can go
+// metastable at release. Scan flops have no asynchronous pins, so in scan_mode the logic sees
+// revision A0's synchronizer (u_sync and the register reset), whose flops stay in their chains;
+// the three asynchronous flops are not scanned.
+
+module rcm_reset_core (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic scan_mode,
+  output logic core_reset,
+  output logic core_reset_next,
+  output logic release_n
+);
+
+  // revision A0's synchronizer, seen in scan_mode
+  logic released;
+  logic reset;
+
+  rcm_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_sync (
+    .clk      (clk),
+    .async_in (rst_n),
+    .sync_out (released)
+  );
+
+  always_ff @(posedge clk) begin
+    reset <= core_reset_next;
+  end
+
+  // revision A1's asynchronous stages and reset register
+  logic stage0;
+  logic stage1;
+  logic reset_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage0 <= 1'b0;
+    end else begin
+      stage0 <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1 <= 1'b1;
+    end else begin
+      stage1 <= !stage0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_q <= 1'b0;
+    end else begin
+      reset_q <= !stage1;
+    end
+  end
+
+  // release_n is NOT reset of the functional logic: for the clamps, n_pwr_req, the stream
+  // handshakes and the two clock gates' enables
+  assign release_n = reset_q;
+  assign core_reset_next = scan_mode ? !released : stage1;
+  assign core_reset = scan_mode ? reset : !reset_q;
+
+endmodule
diff -ruN a/rtl/top/rcm_top.sv b/rtl/top/rcm_top.sv
--- a/rtl/top/rcm_top.sv
+++ b/rtl/top/rcm_top.sv
@@ -187,18 +187,24 @@
   logic [7:0][3:0]     clamped_scan_out;
 
   // core reset
-  rcm_reset_sync u_core_reset (
-    .clk           (clk),
-    .reset_n_async (rst_n),
-    .hold          (1'b0),
-    .reset         (reset),
-    .reset_next    (reset_next)
+  // Revision A1: the core reset asserts with rst_n and no clock (rcm_reset_core); in scan_mode the
+  // logic sees revision A0's synchronizer, whose scan flops stay in their chains
+  logic release_n;
+
+  rcm_reset_core u_core_reset (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .core_reset      (reset),
+    .core_reset_next (reset_next),
+    .release_n       (release_n)
   );
 
   // AXI clock and reset; rst_n reaches the AXI domain through axi_hold
   rcm_clock_div u_clock_div (
     .clk       (clk),
     .reset     (reset),
+    .release_n (release_n),
     .scan_mode (scan_mode),
     .axi_clk   (axi_clk),
     .n_axi_clk (n_axi_clk),
@@ -234,7 +240,7 @@
 
   rcm_power_seq u_power_seq (
     .clk                    (clk),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .reset                  (reset),
     .scan_mode              (scan_mode),
     .slices_on              (core_slices_on),
@@ -261,8 +267,8 @@
     .power_down_start       (power_down_start)
   );
 
-  // layout revision A0: ID[7:0] = 0xA0, each bit from a kept instance of its own
-  localparam logic [7:0] REVISION = 8'hA0;
+  // layout revision A1: ID[7:0] = 0xA1, each bit from a kept instance of its own
+  localparam logic [7:0] REVISION = 8'hA1;
   logic [7:0] revision;
 
   rcm_revision_bit #(.VALUE (REVISION[0])) u_revision0 (.value (revision[0]));
@@ -274,6 +280,24 @@
   rcm_revision_bit #(.VALUE (REVISION[6])) u_revision6 (.value (revision[6]));
   rcm_revision_bit #(.VALUE (REVISION[7])) u_revision7 (.value (revision[7]));
 
+  // Revision A1: the stream handshakes that a neighbour acts on are gated with NOT reset beside their
+  // port registers, so that none is offered or taken from the moment rst_n falls
+  logic w_db_ready_offered;
+  logic w_fetch_valid_offered;
+  logic w_ret_ready_offered;
+  logic e_cpl0_ready_offered;
+  logic e_cpl1_ready_offered;
+  logic e_work0_valid_offered;
+  logic e_work1_valid_offered;
+
+  assign w_db_ready = w_db_ready_offered && release_n;
+  assign w_fetch_valid = w_fetch_valid_offered && release_n;
+  assign w_ret_ready = w_ret_ready_offered && release_n;
+  assign e_cpl0_ready = e_cpl0_ready_offered && release_n;
+  assign e_cpl1_ready = e_cpl1_ready_offered && release_n;
+  assign e_work0_valid = e_work0_valid_offered && release_n;
+  assign e_work1_valid = e_work1_valid_offered && release_n;
+
   // register file and context access
   rcm_regs u_regs (
     .axi_clk          (axi_clk),
@@ -372,13 +396,13 @@
     .ret_forward            (ret_forward),
     .ret_discard            (ret_discard),
     .w_db_valid             (w_db_valid),
-    .w_db_ready             (w_db_ready),
+    .w_db_ready             (w_db_ready_offered),
     .w_db_data              (w_db_data),
-    .w_fetch_valid          (w_fetch_valid),
+    .w_fetch_valid          (w_fetch_valid_offered),
     .w_fetch_ready          (w_fetch_ready),
     .w_fetch_data           (w_fetch_data),
     .w_ret_valid            (w_ret_valid),
-    .w_ret_ready            (w_ret_ready),
+    .w_ret_ready            (w_ret_ready_offered),
     .w_ret_data             (w_ret_data),
     .db_route_valid         (db_route_valid),
     .db_route_data          (db_route_data),
@@ -403,15 +427,15 @@
     .cpl_forward       (cpl_forward),
     .cpl_discard       (cpl_discard),
     .e_cpl0_valid      (e_cpl0_valid),
-    .e_cpl0_ready      (e_cpl0_ready),
+    .e_cpl0_ready      (e_cpl0_ready_offered),
     .e_cpl0_data       (e_cpl0_data),
     .e_cpl1_valid      (e_cpl1_valid),
-    .e_cpl1_ready      (e_cpl1_ready),
+    .e_cpl1_ready      (e_cpl1_ready_offered),
     .e_cpl1_data       (e_cpl1_data),
-    .e_work0_valid     (e_work0_valid),
+    .e_work0_valid     (e_work0_valid_offered),
     .e_work0_ready     (e_work0_ready),
     .e_work0_data      (e_work0_data),
-    .e_work1_valid     (e_work1_valid),
+    .e_work1_valid     (e_work1_valid_offered),
     .e_work1_ready     (e_work1_ready),
     .e_work1_data      (e_work1_data),
     .cpl0_route_valid  (cpl0_route_valid),
@@ -926,7 +950,7 @@
   // isolation clamps, one set per slice
   rcm_iso_clamp u_clamp0 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[0]),
     .ev_idle                (slice_ev_idle[0]),
@@ -962,7 +986,7 @@
 
   rcm_iso_clamp u_clamp1 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[1]),
     .ev_idle                (slice_ev_idle[1]),
@@ -998,7 +1022,7 @@
 
   rcm_iso_clamp u_clamp2 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[2]),
     .ev_idle                (slice_ev_idle[2]),
@@ -1034,7 +1058,7 @@
 
   rcm_iso_clamp u_clamp3 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[3]),
     .ev_idle                (slice_ev_idle[3]),
@@ -1070,7 +1094,7 @@
 
   rcm_iso_clamp u_clamp4 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[4]),
     .ev_idle                (slice_ev_idle[4]),
@@ -1106,7 +1130,7 @@
 
   rcm_iso_clamp u_clamp5 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[5]),
     .ev_idle                (slice_ev_idle[5]),
@@ -1142,7 +1166,7 @@
 
   rcm_iso_clamp u_clamp6 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[6]),
     .ev_idle                (slice_ev_idle[6]),
@@ -1178,7 +1202,7 @@
 
   rcm_iso_clamp u_clamp7 (
     .iso_n                  (iso_n),
-    .rst_n                  (rst_n),
+    .rst_n                  (release_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[7]),
     .ev_idle                (slice_ev_idle[7]),
