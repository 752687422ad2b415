diff -ruN a/tb/rcm_tb.sv b/tb/rcm_tb.sv
--- a/tb/rcm_tb.sv
+++ b/tb/rcm_tb.sv
@@ -303,6 +303,23 @@
   logic [31:0] staging[8];
   bit staging_known = 0;
 
+  // Work checked against the descriptors that the host fabric returned, for runs in which BIST
+  // loses the contexts that the ring scoreboard would need
+  bit work_from_returns = 0;
+  logic [127:0] returned_descriptor[longint];
+  int last_work_index[int];
+  int work_from_returns_total = 0;
+
+  // The last return accepted for one watched ring
+  int watch_return_ring = -1;
+  longint watch_return_edge = -1;
+
+  // Write handshakes on n_axi, counted in clk edges like the other ports
+  longint axi_clock_edge = -1;
+  longint axi_write_edge = -1;
+  bit axi_aw_seen = 0;
+  bit axi_w_seen = 0;
+
   // ---------------------------------------------------------------------------------------------
   // Core-side driver and monitor: inputs change at the falling edge, outputs are sampled just
   // after it, and a transfer seen then happens at the next rising edge.
@@ -312,6 +329,29 @@
     axi_rises++;
   end
 
+  always @(posedge n_axi_clk) begin
+    axi_clock_edge = cycle + 1;
+  end
+
+  // n_axi_clk rises on every second clk edge, so a handshake seen after a falling edge of clk
+  // lands on the next clk edge only when the edge before it was not one of n_axi_clk's
+  always @(negedge clk) begin
+    #(SAMPLE_DELAY);
+    if (axi_clock_edge == cycle - 1) begin
+      if (n_axi_awvalid === 1'b1 && n_axi_awready === 1'b1) begin
+        axi_aw_seen = 1;
+      end
+      if (n_axi_wvalid === 1'b1 && n_axi_wready === 1'b1) begin
+        axi_w_seen = 1;
+      end
+      if (axi_aw_seen && axi_w_seen) begin
+        axi_write_edge = cycle + 1;
+        axi_aw_seen = 0;
+        axi_w_seen = 0;
+      end
+    end
+  end
+
   // The design's assertions count from the first power-up on, when every flop has been reset
   bit assertions_on = 0;
 
@@ -660,6 +700,10 @@
     if (data[191:185] !== '0) begin
       fail($sformatf("e_work%0d reserved bits %h not zero", engine, data[191:185]));
     end
+    if (work_from_returns) begin
+      check_work_from_returns(ring, data);
+      return;
+    end
     if (!rings.exists(ring)) begin
       fail($sformatf("work on engine %0d for %s, which the bench never loaded", engine, ring_name(ring)));
       return;
@@ -676,6 +720,39 @@
     end
   endtask
 
+  function automatic longint descriptor_key(int ring, int index);
+    return longint'(ring) * 65536 + longint'(index);
+  endfunction
+
+  // A work item must carry the descriptor returned for its index, and a ring's items must come in
+  // descriptor order, each once
+  task automatic check_work_from_returns(int ring, logic [191:0] data);
+    int index = int'(data[143:128]);
+    longint key = descriptor_key(ring, index);
+    string origin = "";
+    work_from_returns_total++;
+    if (data[127:0] === '0) begin
+      origin = ", all zeros";
+    end
+    foreach (returned_descriptor[other]) begin
+      if (origin == "" && other != key && other / 65536 == longint'(ring) && returned_descriptor[other] === data[127:0]) begin
+        origin = $sformatf(", the descriptor returned for index %0d", other % 65536);
+      end
+    end
+    if (!returned_descriptor.exists(key)) begin
+      fail($sformatf("work for %s index %0d carries descriptor %h%s, and no return was sent for that index",
+                     ring_name(ring), index, data[127:0], origin));
+    end else if (data[127:0] !== returned_descriptor[key]) begin
+      fail($sformatf("work for %s index %0d carries descriptor %h%s, expected %h as returned for it",
+                     ring_name(ring), index, data[127:0], origin, returned_descriptor[key]));
+    end
+    if (last_work_index.exists(ring) && index <= last_work_index[ring]) begin
+      fail($sformatf("work for %s index %0d after index %0d, out of descriptor order or twice", ring_name(ring), index,
+                     last_work_index[ring]));
+    end
+    last_work_index[ring] = index;
+  endtask
+
   task automatic handle_doorbell();
     Doorbell item;
     item = doorbell_current;
@@ -718,6 +795,12 @@
     Return item = return_current;
     Descriptor owner;
     return_current = null;
+    if (work_from_returns && item.item != null) begin
+      returned_descriptor[descriptor_key(item.ring, item.item.index)] = item.data[127:0];
+    end
+    if (item.ring == watch_return_ring) begin
+      watch_return_edge = cycle + 1;
+    end
     if (return_mode == MODE_DISCARD) begin
       return_discards++;
       return;
@@ -3128,6 +3211,478 @@
       check_all_rings();
     endtask
 
+    // ---------------------------------------------------------------------------------------------
+    // Event order around the start of BIST and around context accesses
+    // ---------------------------------------------------------------------------------------------
+
+    // Power-on reset with the host fabric and the engines reset too, so that every transfer they
+    // still offer is dropped, then power-up
+    task restart();
+      stream_on = 0;
+      work_from_returns = 0;
+      watch_return_ring = -1;
+      log_doorbells = 0;
+      drop_traffic();
+      doorbell_current = null;
+      return_current = null;
+      completion_current[0] = null;
+      completion_current[1] = null;
+      host.hold_all = 0;
+      host.hold_ring = -1;
+      engine_auto = 1;
+      fetch_ready_force = 1;
+      work_ready_force[0] = 1;
+      work_ready_force[1] = 1;
+      bring_up();
+    endtask
+
+    // A ring that starts empty at index 0
+    function Context empty_ring(int ring, int size, int credits);
+      Context value = make_context(ring, size, credits, 1);
+      value.producer = 0;
+      value.fetch = 0;
+      value.handoff = 0;
+      return value;
+    endfunction
+
+    function string signed_text(longint value);
+      return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
+    endfunction
+
+    task start_return_check();
+      returned_descriptor.delete();
+      last_work_index.delete();
+      work_from_returns_total = 0;
+      work_from_returns = 1;
+    endtask
+
+    task wait_until_cycle(longint target, string what);
+      if (cycle > target) begin
+        fail($sformatf("bench: %s is due at cycle %0d, already past", what, target));
+      end
+      while (cycle < target) begin
+        wait_cycles(1);
+      end
+    endtask
+
+    // Takes a held fetch of the ring from the host fabric and makes its return
+    function Return take_return(int ring);
+      foreach (host.pending[i]) begin
+        if (host.pending[i].ring == ring) begin
+          Descriptor item = host.pending[i];
+          host.pending.delete(i);
+          host.ready_at.delete(i);
+          return make_return(item);
+        end
+      end
+      return null;
+    endfunction
+
+    task wait_fetches(int ring, int count, string what);
+      for (int i = 0; i < 300 && host.count_ring(ring) < count; i++) begin
+        wait_cycles(1);
+      end
+      if (host.count_ring(ring) != count) begin
+        fail($sformatf("bench: %s: %0d fetches of %s held, expected %0d", what, host.count_ring(ring),
+                       ring_name(ring), count));
+      end
+    endtask
+
+    // Register writes started at one phase of n_axi_clk and of the slave's write readies, so that
+    // the handshake lands a fixed number of cycles after the start
+    bit aligned_write_done = 1;
+    int aligned_write_response = 0;
+    longint aligned_latency = -1;
+
+    task aligned_write(logic [15:0] address, logic [31:0] data, output longint start);
+      for (int i = 0; i < 64; i++) begin
+        if (!axi.write_open && axi_clock_edge == cycle - 1 && n_axi_awready === 1'b1 && n_axi_wready === 1'b1) begin
+          break;
+        end
+        wait_cycles(1);
+      end
+      if (axi.write_open || axi_clock_edge != cycle - 1 || n_axi_awready !== 1'b1 || n_axi_wready !== 1'b1) begin
+        fail("bench: no phase found to start an aligned register write");
+      end
+      start = cycle;
+      aligned_write_done = 0;
+      fork
+        begin
+          axi.write(address, data, 4'hf, aligned_write_response);
+          aligned_write_done = 1;
+        end
+      join_none
+    endtask
+
+    task wait_aligned_write(string what);
+      for (int i = 0; i < 4000 && !aligned_write_done; i++) begin
+        wait_cycles(1);
+      end
+      if (!aligned_write_done) begin
+        fail($sformatf("%s got no response", what));
+      end else if (aligned_write_response != OKAY) begin
+        fail($sformatf("%s answered %0d", what, aligned_write_response));
+      end
+    endtask
+
+    // A write of BIST_CTRL with start 0 and select 0 changes nothing and gives the latency
+    task calibrate_write();
+      longint start;
+      aligned_write(ADDR_BIST_CTRL, 32'h0, start);
+      wait_aligned_write("calibration write of BIST_CTRL");
+      aligned_latency = axi_write_edge - start;
+      if (axi_write_edge <= start || aligned_latency > 16) begin
+        fail($sformatf("bench: aligned write's handshake at edge %0d, started at cycle %0d", axi_write_edge, start));
+      end
+    endtask
+
+    // BIST started by a write whose handshake edge is known ahead, which it returns
+    task aligned_bist_start(output longint start_edge);
+      longint start;
+      calibrate_write();
+      arm_close(ADDR_BIST_CTRL, MODE_DISCARD, MODE_DISCARD);
+      aligned_write(ADDR_BIST_CTRL, 32'h3, start);
+      start_edge = start + aligned_latency;
+    endtask
+
+    task check_bist_edge(longint start_edge);
+      wait_aligned_write("BIST_CTRL write");
+      if (axi_write_edge != start_edge) begin
+        fail($sformatf("bench: the BIST_CTRL write's handshake came at edge %0d, not at edge %0d as calibrated",
+                       axi_write_edge, start_edge));
+      end
+    endtask
+
+    // Four transmit rings with their work items queued behind a stalled e_work0 when BIST starts,
+    // then one ring with a return taken around the start. Every work item that leaves must carry
+    // the descriptor returned for its index (Interface, section Ring behaviour).
+    task test_bist_traffic();
+      int list[$];
+      int slices[2] = '{0, 7};
+      error_limit = 40;
+
+      // Hand-offs queued in every slice of the west half
+      restart();
+      for (int s = 0; s < 4; s++) begin
+        list.push_back(slice_ring(0, s, 2));
+      end
+      foreach (list[i]) begin
+        load_ring(list[i], empty_ring(list[i], 64, 40));
+      end
+      enable_events();
+      start_return_check();
+      host.latency_min = 2;
+      host.latency_max = 2;
+      work_ready_force[0] = 0;
+      foreach (list[i]) begin
+        queue_doorbell(list[i], 20);
+      end
+      wait_cycles(600);
+      wait_cycles(100);
+      if (traffic_pending()) begin
+        fail("bench: transfers still offered 700 cycles after the doorbells");
+      end
+      note($sformatf("queued hand-offs: %0d fetches and %0d descriptors returned before BIST, no work taken",
+                     fetch_total, returned_descriptor.size()));
+      pause_traffic();
+      arm_close(ADDR_BIST_CTRL, MODE_DISCARD, MODE_DISCARD);
+      reg_write_ok(ADDR_BIST_CTRL, 32'h3);
+      wait_bist();
+      resume_traffic();
+      work_ready_force[0] = 1;
+      wait_cycles(300);
+      note($sformatf("queued hand-offs: %0d work items after BIST", work_from_returns_total));
+
+      // A return taken from two cycles before to one cycle after the write that starts BIST
+      foreach (slices[s]) begin
+        for (int offset = -2; offset <= 1; offset++) begin
+          bist_return_case(slice_ring(0, slices[s], 5), offset);
+        end
+      end
+    endtask
+
+    task bist_return_case(int ring, int offset);
+      longint start_edge;
+      Return item;
+      int errors_before;
+      restart();
+      errors_before = error_count;
+      load_ring(ring, empty_ring(ring, 8, 8));
+      enable_events();
+      start_return_check();
+      host.latency_min = 2;
+      host.latency_max = 2;
+
+      // Both slots fetched, returned and handed off, then index 2 fetched into slot 0 and held
+      queue_doorbell(ring, 2);
+      wait_quiet(32);
+      if (work_from_returns_total != 2) begin
+        fail($sformatf("bench: %s handed off %0d descriptors before BIST, expected 2", ring_name(ring),
+                       work_from_returns_total));
+      end
+      host.hold_ring = ring;
+      queue_doorbell(ring, 3);
+      wait_fetches(ring, 1, "return at the start of BIST");
+
+      aligned_bist_start(start_edge);
+      wait_until_cycle(start_edge + offset - 2, "the return");
+      item = take_return(ring);
+      if (item != null) begin
+        forced_returns.push_back(item);
+      end
+      watch_return_ring = ring;
+      watch_return_edge = -1;
+      check_bist_edge(start_edge);
+      wait_bist();
+      wait_cycles(300);
+      if (watch_return_edge < 0) begin
+        fail($sformatf("bench: w_ret did not take the return of %s index 2", ring_name(ring)));
+      end
+      note($sformatf("return at the start of BIST: %s, return aimed at E%s and taken at E%s (E = edge %0d), %0d work items in all, %0d errors",
+                     ring_name(ring), signed_text(offset), signed_text(watch_return_edge - start_edge), start_edge,
+                     work_from_returns_total, error_count - errors_before));
+    endtask
+
+    // A doorbell taken around the write that starts BIST, on a ring with a fetch outstanding. The
+    // first context write after BIST must set both slots to state 0 (Interface, section Context
+    // access).
+    task test_bist_doorbell();
+      error_limit = 40;
+      for (int offset = -2; offset <= 8; offset++) begin
+        bist_doorbell_case(ring_number(0, 9'h045), offset);
+      end
+    endtask
+
+    task bist_doorbell_case(int ring, int offset);
+      longint start_edge;
+      longint taken = 0;
+      int work_before;
+      int fetches;
+      string taken_text = "not taken";
+      string fetch_text = "not fetched";
+      int response;
+      logic [255:0] value;
+      Context got = new();
+      restart();
+      load_ring(ring, empty_ring(ring, 8, 2));
+      enable_events();
+      host.latency_min = 2;
+      host.latency_max = 2;
+
+      work_before = rings[ring].work_total;
+      queue_doorbell(ring, 2);
+      wait_quiet(32);
+      if (rings[ring].work_total - work_before != 2) begin
+        fail($sformatf("bench: %s handed off %0d descriptors before BIST, expected 2", ring_name(ring),
+                       rings[ring].work_total - work_before));
+      end
+      host.hold_ring = ring;
+      queue_doorbell(ring, 3);
+      wait_fetches(ring, 1, "doorbell at the start of BIST");
+
+      log_doorbells = 1;
+      doorbell_log.delete();
+      aligned_bist_start(start_edge);
+      wait_until_cycle(start_edge + offset - 2, "the doorbell");
+      queue_doorbell(ring, 4);
+      check_bist_edge(start_edge);
+      wait_bist();
+      foreach (doorbell_log[i]) begin
+        if (doorbell_log[i].ring == ring && doorbell_log[i].producer == 4) begin
+          taken = doorbell_log[i].accept_edge - start_edge;
+          taken_text = {"taken at E", signed_text(taken)};
+        end
+      end
+      log_doorbells = 0;
+
+      // A fetch of index 3 brings back index 2's return with its own, and the top discards both
+      fetches = host.count_ring(ring);
+      if (fetches == 2) begin
+        fetch_text = "fetched";
+        host.hold_ring = -1;
+        for (int i = 0; i < 200 && (host.pending.size() > 0 || return_current != null); i++) begin
+          wait_cycles(1);
+        end
+        if (host.pending.size() > 0 || return_current != null) begin
+          fail("bench: w_ret did not take the returns after BIST");
+        end
+      end
+      reg_write_ok(ADDR_BIST_CTRL, 32'h0);
+      forget_rings();
+      load_ring(ring, empty_ring(ring, 8, 2));
+      context_read(ring, value, response);
+      got.unpack(value);
+      note($sformatf("doorbell at the start of BIST: aimed at E%s, %s, index 3 %s; after the first write slots %0d/%0d stale %0d/%0d",
+                     signed_text(offset), taken_text, fetch_text, got.slot_state[0], got.slot_state[1], got.stale[0],
+                     got.stale[1]));
+      if (response != OKAY) begin
+        fail($sformatf("context read of %s after BIST answered %0d", ring_name(ring), response));
+      end else if (got.slot_state[0] != 0 || got.slot_state[1] != 0 || got.stale[0] || got.stale[1]) begin
+        fail($sformatf("%s after BIST and its first context write: slot states %0d/%0d stale %0d/%0d, expected 0/0 stale 0/0 (doorbell aimed at E%s, %s, index 3 %s)",
+                       ring_name(ring), got.slot_state[0], got.slot_state[1], got.stale[0], got.stale[1], signed_text(offset),
+                       taken_text, fetch_text));
+      end else begin
+        rings[ring].check_read(value);
+      end
+    endtask
+
+    // A return held up behind a slice that takes no events, then a context read of its ring. The
+    // return was accepted before the CTX_CMD write, so the read must see it applied (Interface,
+    // section Context access).
+    task test_access_return();
+      int positions[3] = '{8, 9, 10};
+      int delays[3] = '{20, 120, 300};
+      error_limit = 40;
+      foreach (positions[p]) begin
+        foreach (delays[d]) begin
+          access_return_case(positions[p], delays[d]);
+        end
+      end
+    endtask
+
+    task access_return_case(int position, int release_delay);
+      int big = ring_number(0, 9'h00e);
+      int receive = ring_number(1, 9'h18f);
+      int eight[$];
+      Return order[$];
+      Return late;
+      longint taken;
+      longint request;
+      bit answered = 0;
+      longint answer_cycle = 0;
+      int response;
+      logic [255:0] value;
+      Context got = new();
+      Context want;
+      restart();
+      engine_auto = 0;
+      for (int i = 0; i < 8; i++) begin
+        eight.push_back(ring_number(0, 9'h016 + 8 * i));
+      end
+      load_ring(big, empty_ring(big, 256, 200));
+      foreach (eight[i]) begin
+        load_ring(eight[i], empty_ring(eight[i], 64, 50));
+      end
+      load_ring(receive, empty_ring(receive, 64, 20));
+      enable_events();
+      host.latency_min = 1;
+      host.latency_max = 1;
+
+      // Seventeen fetches held: two of each of the eight rings and one of the receive ring. A ring
+      // is examined once for a fetch after each event, so each fetch needs a doorbell of its own.
+      host.hold_all = 1;
+      foreach (eight[i]) begin
+        queue_doorbell(eight[i], 1);
+        queue_doorbell(eight[i], 2);
+      end
+      queue_doorbell(receive, 1);
+      for (int i = 0; i < 500 && host.pending.size() < 17; i++) begin
+        wait_cycles(1);
+      end
+      if (host.pending.size() != 17) begin
+        fail($sformatf("bench: %0d fetches held, expected 17", host.pending.size()));
+      end
+      foreach (host.pending[i]) begin
+        host.pending[i].held = 1;
+      end
+
+      // The big ring fills slice 6's hand-off queue behind the stalled e_work0
+      work_ready_force[0] = 0;
+      host.hold_all = 0;
+      queue_doorbell(big, 150);
+      wait_cycles(1000);
+      host.hold_all = 1;
+      for (int i = 0; i < 200 && return_current != null; i++) begin
+        wait_cycles(1);
+      end
+      if (return_current != null) begin
+        fail("bench: a return of the big ring is still offered after 1,000 cycles");
+      end
+
+      // Slice 6's sixteen returns, with the receive ring's after the given one
+      foreach (eight[i]) begin
+        for (int k = 0; k < 2; k++) begin
+          Return item = take_return(eight[i]);
+          if (item != null) begin
+            order.push_back(item);
+          end
+        end
+      end
+      late = take_return(receive);
+      if (order.size() != 16 || late == null) begin
+        fail($sformatf("bench: %0d returns of slice 6 and %0d of %s held", order.size(), late != null,
+                       ring_name(receive)));
+        return;
+      end
+      order.insert(position, late);
+      watch_return_ring = receive;
+      watch_return_edge = -1;
+      foreach (order[i]) begin
+        forced_returns.push_back(order[i]);
+      end
+      for (int i = 0; i < 400 && watch_return_edge < 0; i++) begin
+        wait_cycles(1);
+      end
+      if (watch_return_edge < 0) begin
+        fail($sformatf("bench: w_ret did not take the return of %s after %0d of slice 6", ring_name(receive), position));
+        return;
+      end
+      taken = watch_return_edge;
+
+      // The read 33 cycles after the return, with e_work0 opened while it waits
+      wait_until_cycle(taken + 30, "the CTX_CMD write");
+      fork
+        begin
+          context_lock();
+          axi.write(ADDR_CTX_CMD, 32'(receive & 10'h3ff), 4'hf, response);
+          context_busy = 0;
+          answer_cycle = cycle;
+          answered = 1;
+        end
+      join_none
+      for (int i = 0; i < 64 && axi_write_edge <= taken; i++) begin
+        wait_cycles(1);
+      end
+      request = axi_write_edge;
+      wait_until_cycle(request + release_delay - 2, "e_work0_ready");
+      work_ready_force[0] = 1;
+      for (int i = 0; i < 4000 && !answered; i++) begin
+        wait_cycles(1);
+      end
+      if (!answered) begin
+        fail("the CTX_CMD read got no response");
+        return;
+      end
+      for (int w = 0; w < 8; w++) begin
+        logic [31:0] word;
+        reg_read_ok(ADDR_CTX_DATA + 16'(4 * w), word);
+        value[32*w +: 32] = word;
+      end
+      staging_known = 0;
+      got.unpack(value);
+      note($sformatf("return before a context read: after %0d returns of slice 6, taken at edge %0d, CTX_CMD at %s, e_work0 at %s, answered by %s: slot 0 state %0d, handoff %0d, credits %0d",
+                     position, taken, signed_text(request - taken), signed_text(request + release_delay - taken),
+                     signed_text(answer_cycle - taken),
+                     got.slot_state[0], got.handoff, got.credits));
+      want = rings[receive].written.copy();
+      want.producer = 1;
+      want.fetch = 1;
+      want.handoff = 1;
+      want.credits = 19;
+      if (response != OKAY) begin
+        fail($sformatf("the CTX_CMD read of %s answered %0d", ring_name(receive), response));
+      end else if (got.slot_state[0] == 1) begin
+        fail($sformatf("context read of %s (CTX_CMD ring 0x%h): slot 0 in state 1, its return taken %0d cycles before the CTX_CMD write not applied (after %0d returns of slice 6, e_work0_ready released %0d cycles after the write)",
+                       ring_name(receive), 10'(receive), request - taken, position, release_delay));
+      end else if (value !== want.pack()) begin
+        fail($sformatf("context read of %s with its return applied and handed off\n    got      %s\n    expected %s",
+                       ring_name(receive), got.show(), want.show()));
+      end
+      host.hold_all = 0;
+      wait_quiet(64, 20000);
+      check_all_rings();
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------------------------
@@ -3147,6 +3702,9 @@
     if (test_name == "ordering") begin
       watchdog_cycles = 90000;
     end
+    if (test_name inside {"event_order", "bist_traffic", "bist_doorbell", "access_return"}) begin
+      watchdog_cycles = 200000;
+    end
     rng = new(longint'(seed) ^ 64'h5eed_0000);
     host = new();
     runs = new();
@@ -3168,6 +3726,14 @@
       "ordering": runs.test_ordering();
       "random": runs.test_random();
       "cfg": runs.test_cfg();
+      "bist_traffic": runs.test_bist_traffic();
+      "bist_doorbell": runs.test_bist_doorbell();
+      "access_return": runs.test_access_return();
+      "event_order": begin
+        runs.test_bist_traffic();
+        runs.test_bist_doorbell();
+        runs.test_access_return();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("run ends after %0d cycles: %0d doorbells, %0d fetches, %0d+%0d work items, %0d completions, %0d returns, %0d and %0d discarded",
