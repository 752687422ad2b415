--- a/rtl/top/rcm_iso_clamp.sv
+++ b/rtl/top/rcm_iso_clamp.sv
@@ -2,6 +2,7 @@
 
 module rcm_iso_clamp (
   input  logic         iso_n,
+  input  logic         rst_n,
   input  logic         scan_mode,
 
   input  logic         ev_ready,
@@ -41,7 +42,9 @@
   // net of its own, because the power intent names it as the isolation signal.
   (* keep *) logic pass;
 
-  assign pass = iso_n || scan_mode;
+  // The raw rst_n closes the clamps at once, with no clock, since VDD_RING may go down as soon as
+  // n_pwr_req falls with it. Its release can't reopen them, because iso_n is 0 by then.
+  assign pass = (iso_n && rst_n) || scan_mode;
 
   assign ev_ready_clamped = ev_ready && pass;
   assign ev_idle_clamped = ev_idle && pass;
--- a/rtl/top/rcm_top.sv
+++ b/rtl/top/rcm_top.sv
@@ -912,6 +912,7 @@
   // isolation clamps, one set per slice
   rcm_iso_clamp u_clamp0 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[0]),
     .ev_idle                (slice_ev_idle[0]),
@@ -947,6 +948,7 @@
 
   rcm_iso_clamp u_clamp1 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[1]),
     .ev_idle                (slice_ev_idle[1]),
@@ -982,6 +984,7 @@
 
   rcm_iso_clamp u_clamp2 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[2]),
     .ev_idle                (slice_ev_idle[2]),
@@ -1017,6 +1020,7 @@
 
   rcm_iso_clamp u_clamp3 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[3]),
     .ev_idle                (slice_ev_idle[3]),
@@ -1052,6 +1056,7 @@
 
   rcm_iso_clamp u_clamp4 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[4]),
     .ev_idle                (slice_ev_idle[4]),
@@ -1087,6 +1092,7 @@
 
   rcm_iso_clamp u_clamp5 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[5]),
     .ev_idle                (slice_ev_idle[5]),
@@ -1122,6 +1128,7 @@
 
   rcm_iso_clamp u_clamp6 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[6]),
     .ev_idle                (slice_ev_idle[6]),
@@ -1157,6 +1164,7 @@
 
   rcm_iso_clamp u_clamp7 (
     .iso_n                  (iso_n),
+    .rst_n                  (rst_n),
     .scan_mode              (scan_mode),
     .ev_ready               (slice_ev_ready[7]),
     .ev_idle                (slice_ev_idle[7]),
