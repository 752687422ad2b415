// Slices-off bench: slice outputs are unknown while VDD_RING is off, and the top must not see it
`timescale 1ns/1ps

`ifndef SEQUENCER_STATE
`define SEQUENCER_STATE dut.u_power_seq.state
`endif

module offsim_tb;

  localparam realtime PERIOD = 0.833ns;

  // sequencer states
  localparam int OFF = 0;
  localparam int WAKE = 1;
  localparam int CLOCK = 2;
  localparam int RELEASE = 3;
  localparam int ON = 4;
  localparam int DRAIN = 5;
  localparam int SLEEP = 6;

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CTX_CMD = 16'h0020;
  localparam logic [15:0] CTX_DATA0 = 16'h0040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         w_db_valid = 0;
  logic         w_db_ready;
  logic [31:0]  w_db_data = '0;
  logic         w_fetch_valid;
  logic         w_fetch_ready = 1;
  logic [95:0]  w_fetch_data;
  logic         w_ret_valid = 0;
  logic         w_ret_ready;
  logic [143:0] w_ret_data = '0;
  logic         e_work0_valid;
  logic         e_work0_ready = 1;
  logic [191:0] e_work0_data;
  logic         e_work1_valid;
  logic         e_work1_ready = 1;
  logic [191:0] e_work1_data;
  logic         e_cpl0_valid = 0;
  logic         e_cpl0_ready;
  logic [63:0]  e_cpl0_data = '0;
  logic         e_cpl1_valid = 0;
  logic         e_cpl1_ready;
  logic [63:0]  e_cpl1_data = '0;
  logic         n_axi_clk;
  logic         n_axi_aresetn = 0;
  logic         n_axi_awvalid;
  logic         n_axi_awready;
  logic [15:0]  n_axi_awaddr;
  logic         n_axi_wvalid;
  logic         n_axi_wready;
  logic [31:0]  n_axi_wdata;
  logic [3:0]   n_axi_wstrb;
  logic         n_axi_bvalid;
  logic         n_axi_bready;
  logic [1:0]   n_axi_bresp;
  logic         n_axi_arvalid;
  logic         n_axi_arready;
  logic [15:0]  n_axi_araddr;
  logic         n_axi_rvalid;
  logic         n_axi_rready;
  logic [31:0]  n_axi_rdata;
  logic [1:0]   n_axi_rresp;
  logic         n_pwr_req;
  logic         n_pwr_good = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [37:0]  scan_in = '0;
  logic [37:0]  scan_out;

  rcm_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  `include "offsim_axi.svh"

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void result(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  int errors_traffic = 0;

  function automatic void traffic_error(input string text);
    errors_traffic++;
    if (errors_traffic <= 10) begin
      $display("%t traffic: %s", $realtime, text);
    end
  endfunction

  longint cycle = 0;
  always @(posedge clk) begin
    cycle++;
  end

  int state;
  always_comb state = int'(`SEQUENCER_STATE);

  // Regulator: the supply follows n_pwr_req after a delay, and n_pwr_good falls with the supply
  logic vdd_ring = 0;
  int rise_cycles = 30;
  int fall_cycles = 60;

  // It samples n_pwr_req on the clock and only once reset has released, since the request flop
  // holds a random value until the first clock edge of reset
  initial begin
    wait (rst_n === 1'b1);
    forever begin
      do @(posedge clk); while (n_pwr_req !== 1'b1);
      repeat (rise_cycles) @(posedge clk);
      #(0.3ns);
      vdd_ring = 1;
      repeat (3) @(posedge clk);
      #(0.3ns);
      n_pwr_good = 1;
      do @(posedge clk); while (n_pwr_req !== 1'b0);
      repeat (fall_cycles) @(posedge clk);
      #(0.3ns);
      n_pwr_good = 0;
      vdd_ring = 0;
    end
  end

  // Four-phase handshake: once n_pwr_req has fallen, it rises again only after n_pwr_good fell
  bit request_fell = 0;
  int four_phase_errors = 0;
  always @(posedge clk) begin
    if (n_pwr_req === 1'b0 && n_pwr_good === 1'b1) begin
      request_fell <= 1;
    end
    if (n_pwr_good === 1'b0) begin
      request_fell <= 0;
    end
    if (request_fell && n_pwr_req === 1'b1 && n_pwr_good === 1'b1) begin
      four_phase_errors++;
    end
  end

  // Slice outputs unknown while unpowered, and after power-up until the first clock edge with
  // slice reset high, since a powered-up slice holds random state until its synchronous reset.
  // Before rst_n rises the clamps themselves are undefined, so the slices start unknown then.
  logic [7:0] reset_seen = '0;
  logic [7:0] slice_unknown;
  assign slice_unknown = {8{rst_n}} & (~reset_seen | {8{~vdd_ring}});

  always @(negedge vdd_ring) begin
    reset_seen = '0;
  end

`ifndef NETLIST

  `define SLICE_POWER(index, path) \
    always @(posedge path.clk) begin \
      if (vdd_ring && path.rst === 1'b1) begin \
        reset_seen[index] <= 1'b1; \
      end \
    end \
    initial forever begin \
      if (slice_unknown[index]) begin \
        force path.ev_ready = 1'bx; \
        force path.ev_idle = 1'bx; \
        force path.ret_ready = 1'bx; \
        force path.fetch_valid = 1'bx; \
        force path.fetch_data = 'x; \
        force path.work0_valid = 1'bx; \
        force path.work0_data = 'x; \
        force path.work1_valid = 1'bx; \
        force path.work1_data = 'x; \
        force path.cfg_req_ready = 1'bx; \
        force path.cfg_resp_valid = 1'bx; \
        force path.cfg_resp_data = 'x; \
        force path.bist_done = 1'bx; \
        force path.bist_fail = 'x; \
        force path.scan_out = 'x; \
      end else begin \
        release path.ev_ready; \
        release path.ev_idle; \
        release path.ret_ready; \
        release path.fetch_valid; \
        release path.fetch_data; \
        release path.work0_valid; \
        release path.work0_data; \
        release path.work1_valid; \
        release path.work1_data; \
        release path.cfg_req_ready; \
        release path.cfg_resp_valid; \
        release path.cfg_resp_data; \
        release path.bist_done; \
        release path.bist_fail; \
        release path.scan_out; \
      end \
      @(slice_unknown[index]); \
    end \
    always @(negedge vdd_ring) begin \
      for (int word = 0; word < 64; word++) begin \
        path.u_ctx_tx.u_sram.memory[word] = {8{$urandom()}}; \
        path.u_ctx_rx.u_sram.memory[word] = {8{$urandom()}}; \
      end \
      for (int word = 0; word < 256; word++) begin \
        path.u_desc.u_sram.memory[word] = {4{$urandom()}}; \
      end \
    end

  // Power loss also replaces the SRAM contents with random data, so that a context that was not
  // reloaded cannot give the expected fetches
  `SLICE_POWER(0, dut.u_slice0)
  `SLICE_POWER(1, dut.u_slice1)
  `SLICE_POWER(2, dut.u_slice2)
  `SLICE_POWER(3, dut.u_slice3)
  `SLICE_POWER(4, dut.u_slice4)
  `SLICE_POWER(5, dut.u_slice5)
  `SLICE_POWER(6, dut.u_slice6)
  `SLICE_POWER(7, dut.u_slice7)

`endif

  // Checking window for the outputs here and for the signal dump
  logic check_window = 0;
  int unknown_cycles = 0;
  longint first_unknown_cycle = -1;

  always @(negedge clk) begin
    if (check_window) begin
      #(0.05ns);
      if ($isunknown({w_db_ready, w_fetch_valid, w_fetch_data, w_ret_ready, e_work0_valid,
                      e_work0_data, e_work1_valid, e_work1_data, e_cpl0_ready, e_cpl1_ready,
                      n_axi_clk, n_axi_awready, n_axi_wready, n_axi_bvalid, n_axi_bresp,
                      n_axi_arready, n_axi_rvalid, n_axi_rdata, n_axi_rresp, n_pwr_req,
                      scan_out})) begin
        unknown_cycles++;
        if (first_unknown_cycle < 0) begin
          first_unknown_cycle = cycle;
          $display("%t first unknown output, cycle %0d", $realtime, cycle);
        end
      end
    end
  end

  // Rings: one transmit ring in every slice and one receive ring, and two rings with fetching
  // off that take the doorbells and completions offered while the ports are closed
  localparam int RINGS = 9;
  localparam logic [9:0] JUNK_TX = {1'b0, 9'h1f8};
  localparam logic [9:0] JUNK_RX = {1'b1, 9'h1f9};
  logic [9:0] rings [RINGS];
  initial begin
    for (int k = 0; k < 8; k++) begin
      rings[k] = {1'b0, 9'(8 + k)};
    end
    rings[8] = {1'b1, 9'h013};
  end

  localparam int RING_SIZE = 64;

  function automatic logic [63:0] ring_base(input logic [9:0] ring);
    return 64'h0000_0100_0000_0000 | (64'(ring) << 20);
  endfunction

  function automatic logic [255:0] fresh_context(input logic [9:0] ring, input bit enable);
    logic [255:0] value;

    value = '0;
    value[79:64] = 16'd4;
    value[86] = enable;
    value[191:128] = ring_base(ring);
    value[207:192] = 16'(RING_SIZE);
    value[216:208] = ring[8:0];
    value[239:224] = 16'h1000 | 16'(ring[8:0]);
    value[255:240] = 16'h2000 | 16'(ring[8:0]);
    return value;
  endfunction

  function automatic logic [127:0] descriptor_of(input logic [63:0] address);
    return {address, ~address};
  endfunction

  // Expected indices of every ring
  int producer [int];
  int next_fetch [int];
  int next_work [int];
  int work_seen [int];

  function automatic void restart_ring(input logic [9:0] ring);
    producer[int'(ring)] = 0;
    next_fetch[int'(ring)] = 0;
    next_work[int'(ring)] = 0;
  endfunction

  // Host fabric: takes every fetch and returns it after ret_delay cycles, unless held
  typedef struct {
    longint due;
    logic [10:0] tag;
    logic [63:0] address;
  } fetch_record_t;

  fetch_record_t fetch_queue [$];
  int ret_delay = 12;
  bit ret_hold = 0;
  bit junk_returns = 0;
  int fetches_total = 0;
  longint last_fetch_cycle = 0;

  always @(negedge clk) begin
    fetch_record_t record;
    logic [9:0] ring;
    int key;
    int index;

    #(0.05ns);
    if (w_fetch_valid === 1'b1 && w_fetch_ready) begin
      ring = w_fetch_data[74:65];
      key = int'(ring);
      fetches_total++;
      last_fetch_cycle = cycle;
      if (!next_fetch.exists(key)) begin
        traffic_error($sformatf("fetch for ring %h that has no context", ring));
      end else begin
        index = next_fetch[key];
        if (w_fetch_data[63:0] !== ring_base(ring) + 64'(16 * index)
            || w_fetch_data[64] !== 1'(index)) begin
          traffic_error($sformatf("ring %h fetch %h slot %b, expected index %0d", ring,
                                  w_fetch_data[63:0], w_fetch_data[64], index));
        end
        next_fetch[key] = (index + 1) % RING_SIZE;
      end
      record.due = cycle + longint'(ret_delay);
      record.tag = w_fetch_data[74:64];
      record.address = w_fetch_data[63:0];
      fetch_queue.push_back(record);
    end
  end

  // Returns: real ones when due, or junk ones for the closed states
  always @(negedge clk) begin
    #(0.1ns);
    if (w_ret_valid && w_ret_ready === 1'b1) begin
      w_ret_valid <= 0;
      if (!w_ret_data[143]) begin
        void'(fetch_queue.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    #(0.2ns);
    if (!w_ret_valid) begin
      if (fetch_queue.size() > 0 && !ret_hold && fetch_queue[0].due <= cycle) begin
        w_ret_data <= {5'b0, fetch_queue[0].tag, descriptor_of(fetch_queue[0].address)};
        w_ret_valid <= 1;
      end else if (junk_returns && fetch_queue.size() == 0) begin
        // bit 143 is reserved and marks a junk return for the bench alone
        w_ret_data <= {1'b1, 4'b0, JUNK_TX, 1'b0, 128'h0};
        w_ret_valid <= 1;
      end
    end
  end

  // Engines: take work, check it, and complete each item with one credit
  typedef struct {
    longint due;
    logic [63:0] data;
  } completion_t;

  completion_t completion_queue [2][$];
  int works_total = 0;
  bit junk_completions = 0;
  bit completions_closed_check = 0;
  int completions_in_drain = 0;

  task automatic take_work(input int engine, input logic [191:0] data);
    logic [9:0] ring;
    int key;
    int index;
    logic [63:0] address;
    completion_t item;

    ring = {1'(engine), data[184:176]};
    key = int'(ring);
    works_total++;
    if (!next_work.exists(key)) begin
      traffic_error($sformatf("work for ring %h that has no context", ring));
      return;
    end
    index = next_work[key];
    address = ring_base(ring) + 64'(16 * index);
    if (data[143:128] !== 16'(index) || data[127:0] !== descriptor_of(address)
        || data[159:144] !== (16'h1000 | 16'(ring[8:0]))
        || data[175:160] !== (16'h2000 | 16'(ring[8:0]))) begin
      traffic_error($sformatf("ring %h work index %0d, expected %0d", ring, data[143:128], index));
    end
    next_work[key] = (index + 1) % RING_SIZE;
    work_seen[key] = work_seen.exists(key) ? work_seen[key] + 1 : 1;
    item.due = cycle + 10;
    item.data = {24'b0, 8'd1, 16'((index + 1) % RING_SIZE), 7'b0, ring[8:0]};
    completion_queue[engine].push_back(item);
  endtask

  always @(negedge clk) begin
    #(0.05ns);
    if (e_work0_valid === 1'b1 && e_work0_ready) begin
      take_work(0, e_work0_data);
    end
    if (e_work1_valid === 1'b1 && e_work1_ready) begin
      take_work(1, e_work1_data);
    end
  end

  `define COMPLETION_PORT(engine, port_valid, port_ready, port_data, junk_ring) \
    always @(negedge clk) begin \
      #(0.1ns); \
      if (port_valid && port_ready === 1'b1) begin \
        port_valid <= 0; \
        if (state == DRAIN) begin \
          completions_in_drain++; \
        end \
        if (!port_data[63]) begin \
          void'(completion_queue[engine].pop_front()); \
        end \
      end \
    end \
    always @(negedge clk) begin \
      #(0.2ns); \
      if (!port_valid) begin \
        if (completion_queue[engine].size() > 0 && completion_queue[engine][0].due <= cycle) begin \
          port_data <= completion_queue[engine][0].data; \
          port_valid <= 1; \
        end else if (junk_completions && completion_queue[engine].size() == 0) begin \
          port_data <= {1'b1, 23'b0, 8'd0, 16'd0, 7'b0, junk_ring}; \
          port_valid <= 1; \
        end \
      end \
    end

  // Bit 63 is reserved and marks a junk completion for the bench alone
  `COMPLETION_PORT(0, e_cpl0_valid, e_cpl0_ready, e_cpl0_data, JUNK_TX[8:0])
  `COMPLETION_PORT(1, e_cpl1_valid, e_cpl1_ready, e_cpl1_data, JUNK_RX[8:0])

  // Doorbells: traffic from a queue, or junk offered in every cycle while the port is closed
  logic [31:0] doorbell_queue [$];
  bit junk_doorbells = 0;
  bit doorbell_closed_check = 0;
  int doorbells_while_closed = 0;
  int doorbells_total = 0;

  always @(negedge clk) begin
    #(0.1ns);
    if (w_db_valid && w_db_ready === 1'b1) begin
      doorbells_total++;
      if (doorbell_closed_check) begin
        doorbells_while_closed++;
      end
      if (!w_db_data[31]) begin
        void'(doorbell_queue.pop_front());
      end
      w_db_valid <= 0;
    end
  end

  always @(negedge clk) begin
    #(0.2ns);
    if (!w_db_valid) begin
      if (doorbell_queue.size() > 0) begin
        w_db_data <= doorbell_queue[0];
        w_db_valid <= 1;
      end else if (junk_doorbells) begin
        // bit 31 is reserved and marks a junk doorbell for the bench alone
        w_db_data <= {1'b1, 5'b0, JUNK_TX, 16'd0};
        w_db_valid <= 1;
      end
    end
  end

  task automatic doorbell(input logic [9:0] ring);
    int key;

    key = int'(ring);
    producer[key] = (producer[key] + 1) % RING_SIZE;
    doorbell_queue.push_back({6'b0, ring, 16'(producer[key])});
  endtask

  // Context accesses, attributed to the sequencer state when AW and W were taken
  bit context_loop = 0;
  int context_covered [7];
  int context_wrong [7];
  int context_slow = 0;
  bit zero_checked [7];
  int last_state_taken;

  task automatic context_probe(input logic [9:0] ring, input bit write_op);
    logic [1:0] response;
    longint handshake_edge;
    longint response_edge;
    int state_taken;
    int state_answered;
    bit released_taken;
    bit released_answered;
    logic [31:0] data;
    bit zero;

    axi_write(CTX_CMD, {15'b0, write_op, 6'b0, ring}, response, handshake_edge, response_edge);
    state_answered = state;
    state_taken = state_at_edge(handshake_edge);
    last_state_taken = state_taken;
    if (state_taken < OFF || state_taken > SLEEP) begin
      $display("%t context access in no known state (%0d)", $realtime, state_taken);
      context_slow++;
      return;
    end
    // An access is served if the core sees ON when it arrives, a few cycles after the handshake,
    // and one handed over before DRAIN may finish in it; an access taken in DRAIN is refused
    released_taken = state_taken == ON;
    released_answered = state_answered == ON || state_answered == DRAIN;
    context_covered[state_taken]++;
    if (response !== OKAY && response !== SLVERR) begin
      context_wrong[state_taken]++;
      $display("%t context access in state %0d: response %b", $realtime, state_taken, response);
    end else if (released_taken && released_answered && response !== OKAY) begin
      context_wrong[state_taken]++;
      $display("%t context access in state %0d: SLVERR", $realtime, state_taken);
    end else if (state_taken == DRAIN && response !== SLVERR) begin
      context_wrong[state_taken]++;
      $display("%t context access in state %0d: OKAY", $realtime, state_taken);
    end else if (!released_taken && !released_answered && response !== SLVERR) begin
      context_wrong[state_taken]++;
      $display("%t context access in state %0d: OKAY", $realtime, state_taken);
    end
    if (response === SLVERR && response_edge - handshake_edge > 8) begin
      context_slow++;
      $display("%t SLVERR after %0d AXI cycles", $realtime, response_edge - handshake_edge);
    end

    // A refused read leaves zeros in the staging buffer
    if (response === SLVERR && !write_op && !zero_checked[state_taken]) begin
      zero_checked[state_taken] = 1;
      zero = 1;
      for (int word = 0; word < 8; word++) begin
        reg_read(CTX_DATA0 + 16'(4 * word), data);
        zero &= data === 32'h0;
      end
      if (!zero) begin
        context_wrong[state_taken]++;
        $display("%t refused read in state %0d left data in the staging buffer", $realtime,
                 state_taken);
      end
    end
  endtask

  // Sequencer state at each AXI edge, kept for the attribution above
  int state_history [longint];
  always @(posedge n_axi_clk) begin
    state_history[axi_edges] = state;
  end

  function automatic int state_at_edge(input longint edge_count);
    if (state_history.exists(edge_count)) begin
      return state_history[edge_count];
    end
    return state;
  endfunction

  initial begin
    forever begin
      wait (context_loop);
      context_probe(JUNK_TX, 1'b0);

      // The scenario's own accesses go first
      while (axi_waiters > 0 || axi_busy) begin
        @(negedge n_axi_clk);
      end
    end
  end

  // Waits
  task automatic wait_state(input int wanted, input int limit, input string name);
    int waited;

    waited = 0;
    while (state != wanted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (state != wanted) begin
      result(name, 0, $sformatf("state %0d after %0d cycles, waiting for %0d", state, limit,
                                wanted));
    end
  endtask

  task automatic wait_released(input string name);
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      reg_read(STATUS, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 200);
    result(name, status[3] === 1'b1, $sformatf("STATUS %h", status));
  endtask

  function automatic bit traffic_settled();
    foreach (rings[k]) begin
      if (next_fetch[int'(rings[k])] != producer[int'(rings[k])]) begin
        return 0;
      end
      if (next_work[int'(rings[k])] != producer[int'(rings[k])]) begin
        return 0;
      end
    end
    return fetch_queue.size() == 0;
  endfunction

  task automatic wait_ports_quiet();
    int waited;

    waited = 0;
    while ((w_ret_valid || e_cpl0_valid || e_cpl1_valid || w_db_valid
            || completion_queue[0].size() > 0 || completion_queue[1].size() > 0)
           && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Scenario
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    int fetches_before;
    int works_before;
    bit all_rings;
    logic [9:0] ring;
    bit wake_early;
    int sweep;
    logic [31:0] expected_id;

    if (!$test$plusargs("no_dump")) begin
      $dumpfile(`ifdef DUMP_FILE `DUMP_FILE `else "offsim.vcd" `endif);
      $dumpvars(1, offsim_tb);

      // A netlist is flat: depth 2 holds the top's nets and its cells' pins, and leaves out
      // the cells inside the slice stand-ins
`ifdef NETLIST
      $dumpvars(2, offsim_tb.dut);
`else
      $dumpvars(0, offsim_tb.dut);
`endif
    end

    // The ID that the layout's revision reads (+expect_id=52434DA0 on revision A0)
    if (!$value$plusargs("expect_id=%h", expected_id)) begin
      expected_id = 32'h52434d01;
    end

    // Reset of both domains
    repeat (16) @(posedge clk);
    #(0.3ns);
    rst_n = 1;
    n_axi_aresetn = 1;
    repeat (40) @(posedge clk);
    reg_read(ID, data);
    result("id_after_reset", data === expected_id, $sformatf("ID %h, expected %h", data, expected_id));
    if (failed > 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "no register access after reset");
    end
    check_window = 1;

    // Power-up from reset, since CONTROL bit 1 resets to 1
    wait_released("released_after_reset");
    foreach (rings[k]) begin
      restart_ring(rings[k]);
      context_write(rings[k], fresh_context(rings[k], 1'b1), response);
    end
    context_write(JUNK_TX, fresh_context(JUNK_TX, 1'b0), response);
    context_write(JUNK_RX, fresh_context(JUNK_RX, 1'b0), response);
    reg_write(CONTROL, 32'h3, response);

    // Traffic on every ring
    for (int round = 0; round < 6; round++) begin
      foreach (rings[k]) begin
        doorbell(rings[k]);
      end
      repeat (8) @(posedge clk);
    end
    waited = 0;
    while (!traffic_settled() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    all_rings = 1;
    foreach (rings[k]) begin
      all_rings &= work_seen.exists(int'(rings[k])) && work_seen[int'(rings[k])] == 6;
    end
    result("traffic_before_power_down", traffic_settled() && all_rings && errors_traffic == 0,
           $sformatf("%0d fetches, %0d work items, %0d errors", fetches_total, works_total,
                     errors_traffic));

    // Fetches outstanding at the power-down, returned during the drain
    ret_hold = 1;
    for (int k = 0; k < 4; k++) begin
      doorbell(rings[k]);
    end
    repeat (40) @(posedge clk);
    fetches_before = fetches_total;

    // Power-down with closed ports offered in every cycle
    junk_doorbells = 1;
    junk_completions = 1;
    context_loop = 1;
    fall_cycles = 300;
    reg_write(CONTROL, 32'h1, response);
    repeat (6) @(posedge clk);
    doorbell_closed_check = 1;
    wait_state(DRAIN, 200, "drain_entered");
    repeat (40) @(posedge clk);
    result("drain_holds_for_returns", state == DRAIN && fetch_queue.size() > 0,
           $sformatf("state %0d, %0d returns held", state, fetch_queue.size()));
    ret_hold = 0;

    // Accesses back to back may hold the drain off; if they do, the miss is recorded and the
    // accesses pause until the drain has ended
    waited = 0;
    while (state != SLEEP && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    result("drain_ends_under_context_accesses", state == SLEEP,
           $sformatf("state %0d after %0d cycles", state, waited));
    if (state != SLEEP) begin
      context_loop = 0;
      wait_state(SLEEP, 2000, "sleep_reached");
      context_loop = 1;
    end
    repeat (16) @(posedge clk);
    result("drain_waited_for_returns", state == SLEEP && fetch_queue.size() == 0
           && n_pwr_req === 1'b0, $sformatf("state %0d, %0d returns left, n_pwr_req %b", state,
                                            fetch_queue.size(), n_pwr_req));
    reg_read(CONTROL, data);
    result("event_enable_cleared", data[0] === 1'b0, $sformatf("CONTROL %h", data));
    junk_returns = 1;

    // Wake request while power-good is still high
    repeat (20) @(posedge clk);
    wake_early = n_pwr_good === 1'b1;
    reg_write(CONTROL, 32'h2, response);
    waited = 0;
    while (n_pwr_good === 1'b1 && waited < 1000) begin
      @(posedge clk);
      if (state != SLEEP || n_pwr_req !== 1'b0) begin
        wake_early = 0;
      end
      waited++;
    end
    result("wake_waits_for_power_good_low", wake_early,
           $sformatf("state %0d, n_pwr_req %b", state, n_pwr_req));
    fall_cycles = 60;

    // Slices off, then powered up again
    repeat (100) @(posedge clk);
    wait_state(ON, 1000, "on_after_wake");
    wait_released("released_after_power_up");
    context_loop = 0;
    junk_doorbells = 0;
    junk_completions = 0;
    junk_returns = 0;
    doorbell_closed_check = 0;
    wait_ports_quiet();
    result("no_doorbell_while_closed", doorbells_while_closed == 0,
           $sformatf("%0d accepted", doorbells_while_closed));
    result("no_completion_in_drain", completions_in_drain == 0,
           $sformatf("%0d accepted", completions_in_drain));

    // Reload of one ring, event enable, and traffic again
    ring = rings[6];
    restart_ring(ring);
    context_write(ring, fresh_context(ring, 1'b1), response);
    result("reload_after_power_up", response === OKAY, $sformatf("response %b", response));
    reg_write(CONTROL, 32'h3, response);
    fetches_before = fetches_total;
    works_before = works_total;
    errors_traffic = 0;
    doorbell(ring);
    waited = 0;
    while (fetches_total == fetches_before && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    result("doorbell_gives_fetch", fetches_total == fetches_before + 1 && errors_traffic == 0,
           $sformatf("after %0d cycles", waited));
    waited = 0;
    while (works_total == works_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    result("return_gives_work", works_total == works_before + 1 && errors_traffic == 0,
           $sformatf("after %0d cycles", waited));
    repeat (40) @(posedge clk);

    // CLOCK and RELEASE are short: aim an access at them with a different delay each power-up
    sweep = 0;
    while ((context_covered[CLOCK] == 0 || context_covered[RELEASE] == 0) && sweep < 24) begin
      reg_write(CONTROL, 32'h0, response);
      wait_state(OFF, 4000, "off_for_sweep");
      context_probe(JUNK_TX, 1'b0);
      reg_write(CONTROL, 32'h2, response);
      wait (n_pwr_good === 1'b1);
      repeat (sweep) @(posedge clk);
      context_probe(JUNK_TX, 1'b0);
      $display("%t sweep %0d: access taken in state %0d", $realtime, sweep, last_state_taken);
      wait_state(ON, 1000, "on_after_sweep");
      sweep++;
    end

    // Results
    for (int s = 0; s <= SLEEP; s++) begin
      result($sformatf("context_access_state_%0d", s),
             context_covered[s] > 0 && context_wrong[s] == 0,
             $sformatf("%0d accesses, %0d wrong", context_covered[s], context_wrong[s]));
    end
    result("refusal_at_once", context_slow == 0, $sformatf("%0d slow", context_slow));
    result("four_phase_handshake", four_phase_errors == 0,
           $sformatf("%0d violations", four_phase_errors));
    result("axi_completes", axi_timeouts == 0, $sformatf("%0d time-outs", axi_timeouts));
    result("outputs_known", unknown_cycles == 0,
           $sformatf("%0d cycles with an unknown output, first %0d", unknown_cycles,
                     first_unknown_cycle));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "slices-off bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $display("watchdog: the scenario did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "slices-off bench timed out");
  end

endmodule
