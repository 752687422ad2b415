diff -ruN a/rtl/slice/rcm_event_queue.sv b/rtl/slice/rcm_event_queue.sv
--- a/rtl/slice/rcm_event_queue.sv
+++ b/rtl/slice/rcm_event_queue.sv
@@ -4,7 +4,8 @@
 // Return and release events from the prefetch and hand-off units wait in queues of their own, and
 // events that the scoreboard parks wait in the replay queue with the cache entry they wait for.
 // The release queue keeps only ring and slot, and is deep enough for every release that can be
-// owed at once, so the hand-off unit never waits for it.
+// owed at once, so the hand-off unit never waits for it. In reset with discard set, ev_ready stays
+// high and every event taken is dropped.
 module rcm_event_queue
   import rcm_pkg::*;
 #(
@@ -16,6 +17,7 @@
 ) (
   input  logic clk,
   input  logic rst,
+  input  logic discard,
 
   // ev_ port
   input  logic ev_valid,
@@ -100,7 +102,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ev_ready <= 1'b0;
+      ev_ready <= discard;
     end else begin
       ev_ready <= !close & (main_reserved < (MAIN_COUNT_W+2)'(MAIN_DEPTH));
     end
diff -ruN a/rtl/slice/rcm_prefetch.sv b/rtl/slice/rcm_prefetch.sv
--- a/rtl/slice/rcm_prefetch.sv
+++ b/rtl/slice/rcm_prefetch.sv
@@ -2,8 +2,9 @@
 // Stage U pushes fetch requests, and each marks its slot outstanding. A return for an outstanding
 // slot is written into u_desc unless a context write has marked the slot stale since, and becomes
 // a return event either way, while a return for a slot with nothing outstanding is a fault of the
-// host fabric and leaves no event. The start of BIST clears the outstanding and stale records, as
-// a reset does, because the contexts are lost and will be written again.
+// host fabric and leaves no event. The slice holds this unit in reset while BIST owns the SRAMs, so
+// BIST clears the outstanding and stale records as a reset does, and with discard set every return
+// is taken and dropped meanwhile.
 module rcm_prefetch
   import rcm_pkg::*;
 #(
@@ -12,7 +13,7 @@
 ) (
   input  logic clk,
   input  logic rst,
-  input  logic clear,
+  input  logic discard,
 
   // ret_ port
   input  logic ret_valid,
@@ -72,7 +73,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       in_valid <= 1'b0;
-      ret_ready <= 1'b0;
+      ret_ready <= discard;
     end else begin
       in_valid <= (ret_valid & ret_ready) | (in_valid & !consume);
       ret_ready <= !ret_ready & (!in_valid | consume);
@@ -130,7 +131,7 @@
     assign set_stale[k] = access_stale & (access_ring == 7'(k >> 1)) & outstanding[k];
 
     always_ff @(posedge clk) begin
-      if (rst || clear) begin
+      if (rst) begin
         outstanding[k] <= 1'b0;
         stale[k] <= 1'b0;
       end else begin
diff -ruN a/rtl/slice/rcm_slice.sv b/rtl/slice/rcm_slice.sv
--- a/rtl/slice/rcm_slice.sv
+++ b/rtl/slice/rcm_slice.sv
@@ -67,6 +67,8 @@
 
   // input registers
   logic reset;
+  logic unit_reset;
+  logic discard;
   logic fetch_open;
   logic bist_select_tx;
   logic bist_select_rx;
@@ -221,6 +223,14 @@
     bist_select_desc <= bist_sel;
   end
 
+  // While BIST owns the SRAMs we hold the units around them in reset, from the edge that switches
+  // the SRAM muxes. ev_ready and ret_ready stay high meanwhile, so every event and return left in
+  // the spine is taken and dropped, and none from before BIST reaches a context after it.
+  always_ff @(posedge clk) begin
+    unit_reset <= rst | bist_sel;
+    discard <= !rst & bist_sel;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       fetch_open <= 1'b0;
@@ -240,7 +250,8 @@
     .REPLAY_DEPTH(REPLAY_DEPTH)
   ) u_event_queue (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
+    .discard(discard),
     .ev_valid(ev_valid),
     .ev_ready(ev_ready),
     .ev_data(ev_data),
@@ -317,7 +328,7 @@
     .CACHE_ENTRIES(CACHE_ENTRIES)
   ) u_ring_cache (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
     .scan_en(scan_en),
     .tags(tags),
     .valid(valid),
@@ -355,7 +366,7 @@
     .REPLAY_DEPTH(REPLAY_DEPTH)
   ) u_scoreboard (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
     .lock(swap),
     .lock_entry(swap_entry),
     .unlock(unlock),
@@ -379,7 +390,7 @@
     .CACHE_ENTRIES(CACHE_ENTRIES)
   ) u_event_update (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
     .hit(hit),
     .hit_event(selected),
     .hit_entry(hit_entry),
@@ -412,7 +423,7 @@
     .CACHE_ENTRIES(CACHE_ENTRIES)
   ) u_swap (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
     .issue(swap),
     .issue_event(selected),
     .issue_entry(swap_entry),
@@ -455,8 +466,8 @@
     .EVENT_FREE_W(EVENT_FREE_W)
   ) u_prefetch (
     .clk(clk),
-    .rst(reset),
-    .clear(bist_go & bist_select_desc),
+    .rst(unit_reset),
+    .discard(discard),
     .ret_valid(ret_valid),
     .ret_ready(ret_ready),
     .ret_data(ret_data),
@@ -488,7 +499,7 @@
     .WORK_DEPTH(WORK_DEPTH)
   ) u_handoff (
     .clk(clk),
-    .rst(reset),
+    .rst(unit_reset),
     .request_push(handoff_push),
     .request(handoff_request),
     .request_free(handoff_free),
diff -ruN a/rtl/top/rcm_ctx_access.sv b/rtl/top/rcm_ctx_access.sv
--- a/rtl/top/rcm_ctx_access.sv
+++ b/rtl/top/rcm_ctx_access.sv
@@ -1,8 +1,9 @@
 // Context access engine on the core clock, between the register file's window and the slices' cfg_
-// ports. We take a request, wait until the doorbells and completions that the ports had already taken
-// for the ring's slice have entered it, and then send the beats and collect the responses. Done is held
-// until the request falls. A request outside the sequencer's ON state is refused at once and reaches no
-// slice. After an AXI-domain reset alone the request falls early, and the access still runs to its end.
+// ports. We take a request, wait until the doorbells, completions and returns that the ports had
+// already taken for the ring's slice have entered it, and then send the beats and collect the
+// responses. Done is held until the request falls. A request outside the sequencer's ON state is
+// refused at once and reaches no slice. After an AXI-domain reset alone the request falls early, and
+// the access still runs to its end.
 
 module rcm_ctx_access (
   input  logic             clk,
@@ -17,9 +18,11 @@
   input  logic [7:0][2:0]  db_in_flight,
   input  logic [7:0][2:0]  cpl0_in_flight,
   input  logic [7:0][2:0]  cpl1_in_flight,
+  input  logic [7:0][2:0]  ret_in_flight,
   input  logic [7:0]       db_credit,
   input  logic [7:0]       cpl0_credit,
   input  logic [7:0]       cpl1_credit,
+  input  logic [7:0]       ret_credit,
 
   output logic             serving,
   output logic             active,
@@ -49,6 +52,7 @@
   logic [2:0]  db_ahead;
   logic [2:0]  cpl0_ahead;
   logic [2:0]  cpl1_ahead;
+  logic [2:0]  ret_ahead;
   logic        ordered;
   logic        beat_taken;
   logic        response_valid;
@@ -65,17 +69,19 @@
   assign take_response = state == WAIT && response_valid && response[35];
 
   // Events taken before the access, counted down as their credits come back.
-  assign ordered = db_ahead == '0 && cpl0_ahead == '0 && cpl1_ahead == '0;
+  assign ordered = db_ahead == '0 && cpl0_ahead == '0 && cpl1_ahead == '0 && ret_ahead == '0;
 
   always_ff @(posedge clk) begin
     if (take_request) begin
       db_ahead <= db_in_flight[ring[2:0]] - 3'(db_credit[ring[2:0]]);
       cpl0_ahead <= cpl0_in_flight[ring[2:0]] - 3'(cpl0_credit[ring[2:0]]);
       cpl1_ahead <= cpl1_in_flight[ring[2:0]] - 3'(cpl1_credit[ring[2:0]]);
+      ret_ahead <= ret_in_flight[ring[2:0]] - 3'(ret_credit[ring[2:0]]);
     end else begin
       db_ahead <= db_ahead - 3'(db_credit[slice] && db_ahead != '0);
       cpl0_ahead <= cpl0_ahead - 3'(cpl0_credit[slice] && cpl0_ahead != '0);
       cpl1_ahead <= cpl1_ahead - 3'(cpl1_credit[slice] && cpl1_ahead != '0);
+      ret_ahead <= ret_ahead - 3'(ret_credit[slice] && ret_ahead != '0);
     end
   end
 
diff -ruN a/rtl/top/rcm_host_if.sv b/rtl/top/rcm_host_if.sv
--- a/rtl/top/rcm_host_if.sv
+++ b/rtl/top/rcm_host_if.sv
@@ -38,6 +38,7 @@
   input  logic [74:0]  fetch_chain_data,
 
   output logic [7:0][2:0] db_in_flight,
+  output logic [7:0][2:0] ret_in_flight,
   output logic         fetch_none_outstanding,
   output logic         idle
 );
@@ -53,6 +54,10 @@
   logic [25:0]           db_held;
   logic                  db_port_idle;
   logic                  ret_taken;
+  logic                  ret_arrive;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [138:0]          ret_arrive_data;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic                  ret_held_valid;
   logic                  ret_held_ready;
   logic [138:0]          ret_held;
@@ -135,8 +140,8 @@
     .port_ready    (w_ret_ready),
     .port_data     (w_ret_data[138:0]),
     .taken         (ret_taken),
-    .taken_forward (),
-    .taken_data    (),
+    .taken_forward (ret_arrive),
+    .taken_data    (ret_arrive_data),
     .out_valid     (ret_held_valid),
     .out_ready     (ret_held_ready),
     .out_data      (ret_held),
@@ -162,6 +167,18 @@
     .idle          (ret_route_idle)
   );
 
+  // returns between the port and their slice, for ordering context accesses
+  rcm_event_count #(
+    .COUNT_BITS (3)
+  ) u_ret_count (
+    .clk           (clk),
+    .reset         (reset),
+    .arrive        (ret_arrive),
+    .arrive_slice  (ret_arrive_data[131:129]),
+    .credit_return (ret_credit),
+    .in_flight     (ret_in_flight)
+  );
+
   // Fetch output register. w_fetch_ready has to reach its hold, because a transfer retires the
   // held fetch at that very edge; everything else counts from the registered copy below.
   rcm_skid_buffer #(
diff -ruN a/rtl/top/rcm_top.sv b/rtl/top/rcm_top.sv
--- a/rtl/top/rcm_top.sv
+++ b/rtl/top/rcm_top.sv
@@ -129,6 +129,7 @@
   logic [7:0][2:0]     db_in_flight;
   logic [7:0][2:0]     cpl0_in_flight;
   logic [7:0][2:0]     cpl1_in_flight;
+  logic [7:0][2:0]     ret_in_flight;
 
   // chains; index is the column whose stop drives the link
   logic [3:0]          fetch_link_valid;
@@ -322,9 +323,11 @@
     .db_in_flight    (db_in_flight),
     .cpl0_in_flight  (cpl0_in_flight),
     .cpl1_in_flight  (cpl1_in_flight),
+    .ret_in_flight   (ret_in_flight),
     .db_credit       (db_credit),
     .cpl0_credit     (cpl0_credit),
     .cpl1_credit     (cpl1_credit),
+    .ret_credit      (ret_credit),
     .serving         (context_serving),
     .active          (context_active),
     .done            (context_done),
@@ -376,6 +379,7 @@
     .fetch_chain_ready      (fetch_link_ready[0]),
     .fetch_chain_data       (fetch_link_data[0]),
     .db_in_flight           (db_in_flight),
+    .ret_in_flight          (ret_in_flight),
     .fetch_none_outstanding (fetch_none_outstanding),
     .idle                   (host_idle)
   );
