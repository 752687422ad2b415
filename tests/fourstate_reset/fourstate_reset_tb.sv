// Four-state reset bench of the top netlist: clamps closed by rst_n alone, and resets in traffic
`timescale 1ns/1ps

`include "reset_nets.svh"

module fourstate_reset_tb;

  localparam realtime PERIOD = 0.833ns;

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CTX_CMD = 16'h0020;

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

  // The clock stands still at power-on and wherever a check stops it, at whatever level it has.
  bit clock_running = 0;

  always #(PERIOD / 2) begin
    if (clock_running) begin
      clk = ~clk;
    end
  end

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

  // Regulator: VDD_RING and power-good follow the request with no clock. The supply stays up one
  // clk period after the request falls, the least that the interface allows.
  logic vdd_ring = 0;

  initial begin
    #(1ps);
    forever begin
      wait (n_pwr_req === 1'b1);
      #(25ns);
      vdd_ring = 1;
      #(3ns);
      n_pwr_good = 1;
      wait (n_pwr_req !== 1'b1);
      #(PERIOD);
      vdd_ring = 0;
      n_pwr_good = 0;
    end
  end

  // Clamp outputs and the top's flops, as the generated list names them in the netlist
  logic [`CLAMP_COUNT-1:0] clamp_outputs;
  logic [`FLOP_COUNT-1:0] top_flops;
  localparam string CLAMP_NAMES [`CLAMP_COUNT] = `CLAMP_NAMES;
  localparam string FLOP_NAMES [`FLOP_COUNT] = `FLOP_NAMES;

  assign clamp_outputs = `CLAMP_OUTPUTS;
  assign top_flops = `TOP_FLOPS;

  function automatic string first_open_clamp();
    for (int i = `CLAMP_COUNT - 1; i >= 0; i--) begin
      if (clamp_outputs[i] !== 1'b0) begin
        return $sformatf("%s is %b", CLAMP_NAMES[`CLAMP_COUNT - 1 - i], clamp_outputs[i]);
      end
    end
    return "none";
  endfunction

  function automatic int open_clamps();
    int count = 0;
    for (int i = 0; i < `CLAMP_COUNT; i++) begin
      if (clamp_outputs[i] !== 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknown_flops();
    int count = 0;
    for (int i = 0; i < `FLOP_COUNT; i++) begin
      if ($isunknown(top_flops[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Slices off: the supply is down, or back but before the slice's first reset edge
  logic slices_off;
  assign slices_off = !vdd_ring || dut.u_slice0.unknown;

  // Clamps closed: checked on every change of a clamp output, while rst_n is low and while the
  // slices are off, after time zero. closed_check gates the second, which the 1.0 release only
  // meets from the 4th clk edge after rst_n falls.
  bit closed_check = 0;
  int open_in_reset = 0;
  int open_while_off = 0;
  string open_first = "";

  // In a netlist without delays the clamps close in the time step in which rst_n falls. Where reset
  // passes a flop's asynchronous pin, as in revision A1, a check can run in that step before they
  // have, so A1's runs define SETTLE_AT_FALL, which leaves that step out.
`ifdef SETTLE_AT_FALL
  logic rst_n_late;
  assign #(1ps) rst_n_late = rst_n;
  `define RESET_LOW (rst_n !== 1'b1 && rst_n_late !== 1'b1)
  `define RESET_EVENTS rst_n or rst_n_late
`else
  `define RESET_LOW (rst_n !== 1'b1)
  `define RESET_EVENTS rst_n
`endif

  always @(clamp_outputs or `RESET_EVENTS or slices_off) begin
    if ($realtime > 0 && clamp_outputs !== '0) begin
      if (`RESET_LOW) begin
        open_in_reset++;
      end else if (closed_check && slices_off) begin
        open_while_off++;
      end
      if ((`RESET_LOW || (closed_check && slices_off)) && open_first == "") begin
        open_first = $sformatf("%t %s (%0d open)", $realtime, first_open_clamp(), open_clamps());
      end
    end
  end

  // Rising clk edges
  int edges = 0;
  always @(posedge clk) begin
    edges++;
  end

  // Outputs after a reset, just after each falling edge: every control output, and data while its
  // valid is high. Registers without a reset may hold unknown data from power-on, which the other
  // outputs carry, and so may scan_out, which is read only in shift.
  bit known_check = 0;
  int unknown_samples = 0;
  string unknown_first = "";

  always @(negedge clk) begin
    #(0.05ns);
    if (known_check && ($isunknown({w_db_ready, w_fetch_valid, w_ret_ready, e_work0_valid,
                                    e_work1_valid, e_cpl0_ready, e_cpl1_ready, n_axi_clk,
                                    n_axi_awready, n_axi_wready, n_axi_bvalid, n_axi_arready,
                                    n_axi_rvalid, n_pwr_req})
                        || (w_fetch_valid === 1'b1 && $isunknown(w_fetch_data))
                        || (e_work0_valid === 1'b1 && $isunknown(e_work0_data))
                        || (e_work1_valid === 1'b1 && $isunknown(e_work1_data))
                        || (n_axi_bvalid === 1'b1 && $isunknown(n_axi_bresp))
                        || (n_axi_rvalid === 1'b1 && $isunknown({n_axi_rdata, n_axi_rresp})))) begin
      unknown_samples++;
      if (unknown_first == "") begin
        unknown_first = $sformatf("%t: db_ready %b fetch %b/%b ret_ready %b work %b/%b %b/%b cpl_ready %b %b axi %b %b %b %b %b %b %b/%b request %b",
                                  $realtime, w_db_ready, w_fetch_valid, $isunknown(w_fetch_data),
                                  w_ret_ready, e_work0_valid, $isunknown(e_work0_data), e_work1_valid,
                                  $isunknown(e_work1_data), e_cpl0_ready, e_cpl1_ready, n_axi_clk,
                                  n_axi_awready, n_axi_wready, n_axi_bvalid, n_axi_arready,
                                  n_axi_rvalid, n_axi_bresp, n_axi_rdata, n_pwr_req);
      end
    end
  end

  // Rings: one transmit ring in every slice and one receive ring
  localparam int RINGS = 9;
  localparam int RING_SIZE = 64;
  localparam int AHEAD = 6;
  logic [9:0] rings [RINGS];
  initial begin
    for (int k = 0; k < 8; k++) begin
      rings[k] = {1'b0, 9'(8 + k)};
    end
    rings[8] = {1'b1, 9'h013};
  end

  function automatic logic [63:0] ring_base(input logic [9:0] ring);
    return 64'h0000_0100_0000_0000 | (64'(ring) << 20);
  endfunction

  function automatic logic [255:0] fresh_context(input logic [9:0] ring);
    logic [255:0] value;

    value = '0;
    value[79:64] = 16'd4;
    value[86] = 1'b1;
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

  // Traffic counts and faults; every fetch and work item must belong to a ring and its index
  bit traffic_on = 0;
  int producer [int];
  int works [int];
  int fetches_total = 0;
  int works_total = 0;
  int traffic_errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void traffic_error(input string text);
    traffic_errors++;
    if (traffic_errors <= 10) begin
      $display("%t traffic: %s", $realtime, text);
    end
  endfunction

  function automatic void restart_rings();
    foreach (rings[k]) begin
      producer[int'(rings[k])] = 0;
      works[int'(rings[k])] = 0;
    end
  endfunction

  // Host fabric: takes every fetch and returns it 12 cycles later
  typedef struct {
    longint due;
    logic [10:0] tag;
    logic [63:0] address;
  } fetch_record_t;

  fetch_record_t fetch_queue [$];

  always @(negedge clk) begin
    fetch_record_t record;
    logic [9:0] ring;

    #(0.05ns);
    if (rst_n === 1'b1 && w_fetch_valid === 1'b1 && w_fetch_ready) begin
      ring = w_fetch_data[74:65];
      fetches_total++;
      if (!producer.exists(int'(ring))) begin
        traffic_error($sformatf("fetch for ring %h that has no context", ring));
      end else if (w_fetch_data[63:0] - ring_base(ring) >= 64'(16 * RING_SIZE)
                   || w_fetch_data[3:0] != 4'h0) begin
        traffic_error($sformatf("ring %h fetch address %h", ring, w_fetch_data[63:0]));
      end
      record.due = cycle + 12;
      record.tag = w_fetch_data[74:64];
      record.address = w_fetch_data[63:0];
      fetch_queue.push_back(record);
    end
  end

  always @(negedge clk) begin
    #(0.1ns);
    if (w_ret_valid && w_ret_ready === 1'b1) begin
      w_ret_valid <= 0;
      void'(fetch_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    #(0.2ns);
    if (!w_ret_valid && rst_n === 1'b1 && fetch_queue.size() > 0 && fetch_queue[0].due <= cycle) begin
      w_ret_data <= {5'b0, fetch_queue[0].tag, descriptor_of(fetch_queue[0].address)};
      w_ret_valid <= 1;
    end
  end

  // Engines: take every work item, check its descriptor, complete it with one credit
  typedef struct {
    longint due;
    logic [63:0] data;
  } completion_t;

  completion_t completion_queue [2][$];

  task automatic take_work(input int engine, input logic [191:0] data);
    logic [9:0] ring;
    int index;
    logic [63:0] address;
    completion_t item;

    ring = {1'(engine), data[184:176]};
    works_total++;
    if (!works.exists(int'(ring))) begin
      traffic_error($sformatf("work for ring %h that has no context", ring));
      return;
    end
    index = int'(data[143:128]);
    address = ring_base(ring) + 64'(16 * index);
    if (index != works[int'(ring)] || data[127:0] !== descriptor_of(address)
        || data[159:144] !== (16'h1000 | 16'(ring[8:0]))) begin
      traffic_error($sformatf("ring %h work index %0d, expected %0d", ring, index, works[int'(ring)]));
    end
    works[int'(ring)] = (index + 1) % RING_SIZE;
    item.due = cycle + 10;
    item.data = {24'b0, 8'd1, 16'((index + 1) % RING_SIZE), 7'b0, ring[8:0]};
    completion_queue[engine].push_back(item);
  endtask

  always @(negedge clk) begin
    #(0.05ns);
    if (rst_n === 1'b1 && e_work0_valid === 1'b1 && e_work0_ready) begin
      take_work(0, e_work0_data);
    end
    if (rst_n === 1'b1 && e_work1_valid === 1'b1 && e_work1_ready) begin
      take_work(1, e_work1_data);
    end
  end

  `define COMPLETION_PORT(engine, port_valid, port_ready, port_data) \
    always @(negedge clk) begin \
      #(0.1ns); \
      if (port_valid && port_ready === 1'b1) begin \
        port_valid <= 0; \
        void'(completion_queue[engine].pop_front()); \
      end \
    end \
    always @(negedge clk) begin \
      #(0.2ns); \
      if (!port_valid && rst_n === 1'b1 && completion_queue[engine].size() > 0 \
          && completion_queue[engine][0].due <= cycle) begin \
        port_data <= completion_queue[engine][0].data; \
        port_valid <= 1; \
      end \
    end

  `COMPLETION_PORT(0, e_cpl0_valid, e_cpl0_ready, e_cpl0_data)
  `COMPLETION_PORT(1, e_cpl1_valid, e_cpl1_ready, e_cpl1_data)

  // Doorbells: each ring in turn, at most AHEAD descriptors ahead of its work
  int next_ring = 0;

  always @(negedge clk) begin
    int key;

    #(0.1ns);
    if (w_db_valid && w_db_ready === 1'b1) begin
      w_db_valid <= 0;
    end else if (!w_db_valid && traffic_on && rst_n === 1'b1) begin
      key = int'(rings[next_ring]);
      if ((producer[key] - works[key] + RING_SIZE) % RING_SIZE < AHEAD) begin
        producer[key] = (producer[key] + 1) % RING_SIZE;
        w_db_data <= {6'b0, rings[next_ring], 16'(producer[key])};
        w_db_valid <= 1;
      end
      next_ring = (next_ring + 1) % RINGS;
    end
  end

  // Context reads in traffic, so that the access responses pass the clamps too
  bit access_loop = 0;
  int accesses = 0;

  initial begin : context_reads
    logic [1:0] response;

    forever begin : access_step
      wait (access_loop);
      reg_write(CTX_CMD, {15'b0, 1'b0, 6'b0, rings[accesses % RINGS]}, response);
      if (response !== 2'b00) begin
        traffic_error($sformatf("context read response %b", response));
      end
      accesses++;
    end
  end

  task automatic stop_accesses();
    access_loop = 0;
    while (axi_busy || axi_waiters > 0) begin
      @(posedge clk);
    end
  endtask

  // Drops the bench's side of transfers that a reset discards
  task automatic flush_ports();
    fetch_queue.delete();
    completion_queue[0].delete();
    completion_queue[1].delete();
    w_ret_valid = 0;
    e_cpl0_valid = 0;
    e_cpl1_valid = 0;
    w_db_valid = 0;
  endtask

  // Power-up after a reset, context loads and traffic; returns when traffic has run on every ring
  task automatic power_up_and_traffic(input string name, input int rounds);
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    int works_before;
    int waited;
    bit every_ring;

    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      reg_read(STATUS, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 200);
    result({name, "_power_up"}, status[3] === 1'b1, $sformatf("STATUS %h", status));
    restart_rings();
    foreach (rings[k]) begin
      context_write(rings[k], fresh_context(rings[k]), response);
    end
    reg_write(CONTROL, 32'h3, response);
    works_before = works_total;
    traffic_on = 1;
    access_loop = 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      every_ring = 1;
      foreach (rings[k]) begin
        every_ring &= works[int'(rings[k])] >= rounds;
      end
    end while (!every_ring && waited < 4000);
    result({name, "_traffic"}, every_ring && traffic_errors == 0,
           $sformatf("%0d work items in %0d cycles, %0d context reads, %0d errors",
                     works_total - works_before, waited, accesses, traffic_errors));
  endtask

  // Clocks rst_n low through edges rising clk edges and releases it a quarter period after the last
  task automatic reset_edges_and_release(input int reset_edges);
    int start;

    start = edges;
    clock_running = 1;
    while (edges - start < reset_edges) begin
      @(posedge clk);
    end
    #(PERIOD / 4);
    rst_n = 1;
  endtask

  // Check 1: power-on with the clock still and rst_n low. The clamp outputs hold their first
  // values when nothing moves, so they are sampled as well as watched.
  int open_samples = 0;

  function automatic void sample_clamps();
    if (`RESET_LOW && clamp_outputs !== '0) begin
      open_samples++;
      if (open_first == "") begin
        open_first = $sformatf("%t %s (%0d open)", $realtime, first_open_clamp(), open_clamps());
      end
    end
  endfunction

  always @(clk) begin
    #(PERIOD / 4);
    sample_clamps();
  end

  // flops that the power-on reset defines, from every flop unknown
  logic [`FLOP_COUNT-1:0] reset_defined;

  task automatic power_on_check(input bit report);
    int open_still;
    int defined;

    #(1ps);
    repeat (200) begin
      sample_clamps();
      #(0.1ns);
    end
    open_still = open_samples;
    reset_edges_and_release(16);
    for (int i = 0; i < `FLOP_COUNT; i++) begin
      reset_defined[i] = !$isunknown(top_flops[i]);
    end
    defined = `FLOP_COUNT - unknown_flops();
    if (report) begin
      result("power_on_clamps_closed", open_in_reset == 0 && open_samples == 0,
             $sformatf("%0d samples with a clamp output not 0 in 20 ns with clk still, %0d in 16 clk edges, %0d changes; first %s",
                       open_still, open_samples - open_still, open_in_reset,
                       open_first == "" ? "none" : open_first));
    end
    $display("RESET %0d of %0d flops of the top known after the power-on reset", defined, `FLOP_COUNT);
    n_axi_aresetn = 1;
    closed_check = 1;
    open_first = "";
  endtask

  // Check 2: rst_n in traffic with clk stopped at once, the supply off, release_edges edges, release
  task automatic stopped_clock_check(input int release_edges);
    int edges_at_fall;
    int open_after_fall;
    int open_before;
    int off_before;
    int unknown_before;
    int samples_before;
    string first_before;

    repeat (100) @(posedge clk);
    stop_accesses();
    repeat (20) @(posedge clk);
    open_before = open_in_reset;
    off_before = open_while_off;
    first_before = open_first;
    open_first = "";
    unknown_before = unknown_samples;
    samples_before = open_samples;

    #(PERIOD / 4);
    edges_at_fall = edges;
    rst_n = 0;
    clock_running = 0;
    traffic_on = 0;
    #(1ps);
    open_after_fall = open_clamps();
    flush_ports();
    #(50ns);
    result("stopped_clamps_fall_without_clock", open_after_fall == 0 && edges == edges_at_fall
           && open_in_reset == open_before && vdd_ring === 1'b0,
           $sformatf("%0d clamp outputs not 0 1 ps after rst_n fell, %0d clk edges, %0d changes with one open in 50 ns, VDD_RING %b",
                     open_after_fall, edges - edges_at_fall, open_in_reset - open_before, vdd_ring));

    known_check = 1;
    reset_edges_and_release(release_edges);
    power_up_and_traffic("stopped", 4);
    known_check = 0;
    result("stopped_release_after_edges", open_in_reset == open_before && open_while_off == off_before
           && open_samples == samples_before && unknown_samples == unknown_before,
           $sformatf("%0d edges with rst_n low; %0d changes and %0d samples with a clamp open in reset, %0d changes with the slices off, %0d samples of an unknown output after release; first %s",
                     release_edges, open_in_reset - open_before, open_samples - samples_before,
                     open_while_off - off_before,
                     unknown_samples - unknown_before, open_first == "" ? "none" : open_first));
    if (unknown_samples != unknown_before) begin
      $display("first unknown output at %s", unknown_first);
    end
  endtask

  // Check 3: rst_n falls in traffic at a phase of the clk cycle. Every clamp output is unknown from
  // the fall through the 3rd rising edge after it, so that whatever a flop behind the clamps takes
  // in edges 1 to 3 is unknown, and none of it may be left when rst_n rises.
  task automatic phase_check(input int phase, input real fraction, input int poison_edges);
    logic [`FLOP_COUNT-1:0] flops_before;
    logic [`FLOP_COUNT-1:0] captured;
    logic [`FLOP_COUNT-1:0] at_release;
    int start;
    int unknown_before_fall;
    int captured_count;
    int after_fourth;
    int reset_after_fourth;
    int survivors;
    int unknown_before;
    int open_before;
    int off_before;
    int samples_before;
    string survivor_names;
    string first_before;

    repeat (60 + phase) @(posedge clk);
    stop_accesses();
    repeat (20) @(posedge clk);
    open_before = open_in_reset;
    off_before = open_while_off;
    unknown_before = unknown_samples;
    #(PERIOD * fraction);
    flops_before = top_flops;
    unknown_before_fall = unknown_flops();
    first_before = open_first;

    start = edges;
    `CLAMP_FORCE
    rst_n = 0;
    traffic_on = 0;
    captured = '0;
    while (edges - start < poison_edges) begin
      @(posedge clk);
      #(0.05ns);
      for (int i = 0; i < `FLOP_COUNT; i++) begin
        if ($isunknown(top_flops[i])) begin
          captured[i] = 1;
        end
      end
    end
    `CLAMP_RELEASE
    open_before = open_in_reset;
    open_first = first_before;
    #(1ps);
    samples_before = open_samples;
    sample_clamps();
    flush_ports();
    while (edges - start < 4) begin
      @(posedge clk);
    end
    #(0.05ns);
    after_fourth = unknown_flops();
    reset_after_fourth = 0;
    for (int i = 0; i < `FLOP_COUNT; i++) begin
      if (reset_defined[i] && $isunknown(top_flops[i])) begin
        reset_after_fourth++;
      end
    end
    while (edges - start < 10) begin
      @(posedge clk);
    end
    #(PERIOD / 4);
    at_release = top_flops;
    rst_n = 1;

    captured_count = 0;
    survivors = 0;
    survivor_names = "";
    for (int i = 0; i < `FLOP_COUNT; i++) begin
      if (captured[i] && !$isunknown(flops_before[i])) begin
        captured_count++;
      end
      if (reset_defined[i] && $isunknown(at_release[i])) begin
        survivors++;
        if (survivors <= 8) begin
          survivor_names = {survivor_names, " ", FLOP_NAMES[`FLOP_COUNT - 1 - i]};
        end
      end
    end

    known_check = 1;
    repeat (2) @(posedge clk);
    power_up_and_traffic($sformatf("phase%0d", phase), 3);
    known_check = 0;
    result($sformatf("phase%0d_nothing_survives", phase), survivors == 0 && reset_after_fourth == 0
           && captured_count > 0 && unknown_samples == unknown_before
           && open_in_reset == open_before && open_while_off == off_before
           && open_samples == samples_before,
           $sformatf("fall %.2f period after a rising edge; %0d known flops took an unknown in edges 1 to %0d; of the reset's flops %0d unknown after edge 4, %0d at release%s; %0d flops unknown after edge 4 (%0d before the fall); %0d samples of an unknown output after release",
                     fraction, captured_count, poison_edges, reset_after_fourth, survivors,
                     survivor_names, after_fourth, unknown_before_fall,
                     unknown_samples - unknown_before));
    $display("RESET phase %0d: %0d samples with a clamp output not 0 in reset from edge 3 on, %0d changes",
             phase, open_samples - samples_before, open_in_reset - open_before);
    if (unknown_samples != unknown_before) begin
      $display("first unknown output at %s", unknown_first);
    end
  endtask

  // Revision A1: the core reset asserts with rst_n and no clock. From the first clk edge after
  // rst_n falls, or from the release where clk stands still throughout, to the 3rd edge after
  // rst_n rises, where the top leaves reset, no neighbour may see a stream handshake, every clamp
  // output is 0 and n_pwr_req is low. n_axi_clk stays still for eight of its own cycles after the
  // release. The copies 1 ps late give, at a clk edge, the values just before it.
  localparam int LEAVE_EDGES = 3;
  localparam int AXI_HOLD_EDGES = 16;
  localparam string HANDSHAKE_NAMES [7] = '{"w_db_ready", "w_ret_ready", "e_cpl0_ready", "e_cpl1_ready",
                                            "w_fetch_valid", "e_work0_valid", "e_work1_valid"};

  logic [6:0] handshakes;
  logic [6:0] handshakes_seen;
  logic [`CLAMP_COUNT-1:0] clamps_seen;
  logic request_seen;
  logic axi_clock_seen;

  assign handshakes = {w_db_ready, w_ret_ready, e_cpl0_ready, e_cpl1_ready, w_fetch_valid,
                       e_work0_valid, e_work1_valid};
  assign #(1ps) handshakes_seen = handshakes;
  assign #(1ps) clamps_seen = clamp_outputs;
  assign #(1ps) request_seen = n_pwr_req;
  assign #(1ps) axi_clock_seen = n_axi_clk;

  bit reset_window = 0;
  bit axi_window = 0;
  int handshake_changes = 0;
  int clamp_changes = 0;
  int request_changes = 0;
  int axi_pulses = 0;
  string window_first = "";

  function automatic string handshake_text(input logic [6:0] value);
    string text = "";

    for (int i = 6; i >= 0; i--) begin
      if (value[i] !== 1'b0) begin
        text = {text, $sformatf(" %s %b", HANDSHAKE_NAMES[6 - i], value[i])};
      end
    end
    return text;
  endfunction

  function automatic void window_fault(input string text);
    if (window_first == "") begin
      window_first = $sformatf("%t%s", $realtime, text);
    end
  endfunction

  always @(handshakes_seen or reset_window) begin
    if (reset_window && handshakes_seen !== '0) begin
      handshake_changes++;
      window_fault(handshake_text(handshakes_seen));
    end
  end

  always @(clamps_seen or reset_window) begin
    if (reset_window && clamps_seen !== '0) begin
      clamp_changes++;
      window_fault($sformatf(" %s (%0d open)", first_open_clamp(), open_clamps()));
    end
  end

  always @(request_seen or reset_window) begin
    if (reset_window && request_seen !== 1'b0) begin
      request_changes++;
      window_fault($sformatf(" n_pwr_req %b", request_seen));
    end
  end

  always @(axi_clock_seen or axi_window) begin
    if (axi_window && axi_clock_seen !== 1'b0) begin
      axi_pulses++;
      window_fault($sformatf(" n_axi_clk %b", axi_clock_seen));
    end
  end

  // Edges after the release at which each output first goes high, for the log
  bit release_tracking = 0;
  int release_mark = 0;
  int first_request_edge = -1;
  int first_axi_edge = -1;
  int first_handshake_edge = -1;

  always @(request_seen) begin
    if (release_tracking && request_seen === 1'b1 && first_request_edge < 0) begin
      first_request_edge = edges - release_mark;
    end
  end

  always @(axi_clock_seen) begin
    if (release_tracking && axi_clock_seen === 1'b1 && first_axi_edge < 0) begin
      first_axi_edge = edges - release_mark;
    end
  end

  always @(handshakes_seen) begin
    if (release_tracking && handshakes_seen !== '0 && first_handshake_edge < 0) begin
      first_handshake_edge = edges - release_mark;
    end
  end

  // The AXI master is reset with the block: the access under way is dropped
  task automatic abort_accesses();
    access_loop = 0;
    disable fourstate_reset_tb.context_reads.access_step;
    axi_busy = 0;
    axi_waiters = 0;
    n_axi_awvalid = 0;
    n_axi_wvalid = 0;
    n_axi_bready = 0;
    n_axi_arvalid = 0;
    n_axi_rready = 0;
  endtask

  // Counts of the checks that the A1 cases share, taken when a case starts
  int open_at_start;
  int off_at_start;
  int unknown_at_start;
  int traffic_at_start;

  task automatic start_case();
    handshake_changes = 0;
    clamp_changes = 0;
    request_changes = 0;
    axi_pulses = 0;
    window_first = "";
    open_first = "";
    release_tracking = 0;
    first_request_edge = -1;
    first_axi_edge = -1;
    first_handshake_edge = -1;
    open_at_start = open_in_reset;
    off_at_start = open_while_off;
    unknown_at_start = unknown_samples;
  endtask

  function automatic bit streams_busy();
    return fetches_total + works_total > traffic_at_start;
  endfunction

  task automatic open_windows();
    reset_window = 1;
    axi_window = 1;
    known_check = 1;
  endtask

  task automatic mark_release();
    release_mark = edges;
    release_tracking = 1;
  endtask

  // Closes the windows at their edges after the release and checks the reset's flops once the top
  // has left reset, then prints the case's result
  task automatic close_windows(input string name, input string setup, input bit setup_ok, output bit ok);
    int flops_left;
    int unknown_in_window;
    string flop_names;

    while (edges - release_mark < LEAVE_EDGES) begin
      @(posedge clk);
    end
    reset_window = 0;
    #(0.05ns);
    flops_left = 0;
    flop_names = "";
    for (int i = 0; i < `FLOP_COUNT; i++) begin
      if (reset_defined[i] && $isunknown(top_flops[i])) begin
        flops_left++;
        if (flops_left <= 8) begin
          flop_names = {flop_names, " ", FLOP_NAMES[`FLOP_COUNT - 1 - i]};
        end
      end
    end
    while (edges - release_mark < AXI_HOLD_EDGES) begin
      @(posedge clk);
    end
    axi_window = 0;
    unknown_in_window = unknown_samples - unknown_at_start;

    ok = setup_ok && handshake_changes == 0 && clamp_changes == 0 && request_changes == 0
         && axi_pulses == 0 && flops_left == 0 && unknown_in_window == 0 && open_in_reset == open_at_start;
    result(name, ok,
           $sformatf("%s; to edge %0d after the release %0d changes with a stream handshake, %0d with a clamp output not 0, %0d with n_pwr_req not 0; n_axi_clk left 0 %0d times to edge %0d; %0d of the reset's flops unknown after edge %0d%s; %0d samples of an unknown output; %0d changes with a clamp open while rst_n is low; first %s",
                     setup, LEAVE_EDGES, handshake_changes, clamp_changes, request_changes, axi_pulses,
                     AXI_HOLD_EDGES, flops_left, LEAVE_EDGES, flop_names, unknown_in_window,
                     open_in_reset - open_at_start, window_first == "" ? "none" : window_first));
    if (unknown_in_window != 0) begin
      $display("first unknown output at %s", unknown_first);
    end
    unknown_at_start = unknown_samples;
  endtask

  // Power-up and traffic after the case, with no unknown output and no clamp open while the slices
  // are off. After a failed case the design may not come out of reset, and a power-up with unknowns
  // in traffic runs for many minutes, so it is not run and counts as failed.
  task automatic after_release(input string name, input bit case_ok);
    if (!case_ok) begin
      known_check = 0;
      release_tracking = 0;
      result({name, "_after_release"}, 0, "not run: power-up and traffic are skipped after the failed check above");
      return;
    end
    power_up_and_traffic(name, 3);
    known_check = 0;
    release_tracking = 0;
    result({name, "_after_release"}, unknown_samples == unknown_at_start && open_while_off == off_at_start,
           $sformatf("from edge %0d after the release through power-up and traffic: %0d samples of an unknown output, %0d changes with a clamp open while the slices are off; first %s",
                     AXI_HOLD_EDGES, unknown_samples - unknown_at_start, open_while_off - off_at_start,
                     open_first == "" ? "none" : open_first));
    $display("RESET %s: after the release n_pwr_req first high after edge %0d, n_axi_clk after edge %0d, a stream handshake after edge %0d",
             name, first_request_edge, first_axi_edge, first_handshake_edge);
    if (unknown_samples != unknown_at_start) begin
      $display("first unknown output at %s", unknown_first);
    end
  endtask

  // Check 4: rst_n falls in traffic with clk stopped low at once, stays low for 50 ns while the
  // ring goes off, and rises with clk still stopped; clk starts 20 ns after the release
  task automatic a1_stopped_clock_release();
    bit busy;
    bit ok;

    repeat (100) @(posedge clk);
    stop_accesses();
    traffic_at_start = fetches_total + works_total;
    repeat (20) @(posedge clk);
    busy = streams_busy();
    start_case();

    #(PERIOD * 0.6);
    rst_n = 0;
    clock_running = 0;
    traffic_on = 0;
    #(1ps);
    flush_ports();
    #(50ns);
    rst_n = 1;
    mark_release();
    open_windows();
    #(20ns);
    clock_running = 1;
    close_windows("a1_stopped_clock_release",
                  $sformatf("streams %s; 50 ns low and 20 ns released with clk still; from the release",
                            busy ? "busy" : "idle"),
                  busy, ok);
    after_release("a1_stopped_clock_release", ok);
  endtask

  // Check 5: a rst_n pulse of width_ps in traffic, with a context access under way, between two
  // rising clk edges
  task automatic a1_min_pulse(input int width_ps);
    bit busy;
    bit ok;
    bit axi_under_way;
    bit shorter;

    repeat (100) @(posedge clk);
    traffic_at_start = fetches_total + works_total;
    repeat (20) @(posedge clk);
    busy = streams_busy();
    start_case();
    shorter = width_ps >= 2 && width_ps * 1ps < PERIOD;

    @(posedge clk);
    #(PERIOD * 0.1);
    axi_under_way = axi_busy;
    rst_n = 0;
    traffic_on = 0;
    abort_accesses();
    fork
      begin
        @(posedge clk);
        open_windows();
      end
      begin
        #(1ps);
        flush_ports();
        #(width_ps * 1ps - 1ps);
        rst_n = 1;
        mark_release();
      end
    join
    close_windows("a1_min_pulse",
                  $sformatf("streams %s, AXI %s; rst_n low for %0d ps; from the first edge after the fall",
                            busy ? "busy" : "idle", axi_under_way ? "busy" : "idle", width_ps),
                  busy && axi_under_way && shorter, ok);
    after_release("a1_min_pulse", ok);
  endtask

  // Check 6: rst_n falls in traffic and rises a quarter period after the one rising edge in between
  task automatic a1_release_one_edge();
    bit busy;
    bit ok;

    repeat (100) @(posedge clk);
    stop_accesses();
    traffic_at_start = fetches_total + works_total;
    repeat (20) @(posedge clk);
    busy = streams_busy();
    start_case();

    @(posedge clk);
    #(PERIOD * 0.75);
    rst_n = 0;
    traffic_on = 0;
    #(1ps);
    flush_ports();
    @(posedge clk);
    open_windows();
    #(PERIOD / 4);
    rst_n = 1;
    mark_release();
    close_windows("a1_release_one_edge",
                  $sformatf("streams %s; one edge with rst_n low; from that edge", busy ? "busy" : "idle"),
                  busy, ok);
    after_release("a1_release_one_edge", ok);
  endtask

  // Check 7: release 1.1's short reset in traffic, rst_n released for two edges after two edges
  // and low again for 16 edges. The top stays in reset from the first edge after the first fall, so
  // n_pwr_req is still low an edge after the short release, where release 1.1 raises it again.
  task automatic a1_short_reset();
    bit busy;
    bit ok;

    repeat (100) @(posedge clk);
    stop_accesses();
    traffic_at_start = fetches_total + works_total;
    repeat (20) @(posedge clk);
    busy = streams_busy();
    start_case();

    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 0;
    traffic_on = 0;
    #(1ps);
    flush_ports();
    @(posedge clk);
    open_windows();
    @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1;
    repeat (2) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 0;
    repeat (16) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1;
    mark_release();
    close_windows("a1_short_reset",
                  $sformatf("streams %s; two edges low, two released, 16 low; from the first edge after the fall",
                            busy ? "busy" : "idle"),
                  busy, ok);
    after_release("a1_short_reset", ok);
  endtask

  initial begin
    int release_edges;
    int poison_edges;
    int first;
    int last;
    int pulse_ps;
    real fractions [5] = '{0.02, 0.25, 0.5, 0.75, 0.98};

    if (!$value$plusargs("release_edges=%d", release_edges)) begin
      release_edges = 8;
    end
    if (!$value$plusargs("poison_edges=%d", poison_edges)) begin
      poison_edges = 3;
    end
    // Checks first to last; a bad case runs only the one it is for
    if (!$value$plusargs("first=%d", first)) begin
      first = 1;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = 3;
    end
    // rst_n's minimum low time at the pin
    if (!$value$plusargs("a1_pulse_ps=%d", pulse_ps)) begin
      pulse_ps = 200;
    end

    power_on_check(first == 1);
    if (last > 1) begin
      power_up_and_traffic("power_on", 4);
    end
    if (first <= 2 && last >= 2) begin
      stopped_clock_check(release_edges);
    end
    if (first <= 3 && last >= 3) begin
      for (int phase = 0; phase < 5; phase++) begin
        phase_check(phase, fractions[phase], poison_edges);
      end
    end

    // Revision A1's cases, each run alone (+first and +last from 4 to 7)
    if (first <= 4 && last >= 4) begin
      a1_stopped_clock_release();
    end
    if (first <= 5 && last >= 5) begin
      a1_min_pulse(pulse_ps);
    end
    if (first <= 6 && last >= 6) begin
      a1_release_one_edge();
    end
    if (first <= 7 && last >= 7) begin
      a1_short_reset();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "four-state reset bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200us);
    $display("watchdog: the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state reset bench timed out");
  end

endmodule
