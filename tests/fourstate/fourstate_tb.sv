// Four-state reset bench: from unknown state, each control output is known from its table's clk edge
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime PERIOD = 0.833ns;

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

  // The clock stands still at first, with rst_n low from power-on.
  bit clock_running = 0;

  always #(PERIOD / 2) begin
    if (clock_running) begin
      clk = ~clk;
    end
  end

  `include "offsim_axi.svh"

  // Regulator: power-good follows the request by 25 ns, from power-on and with no clock
  initial begin
    #(1ps);
    forever begin
      wait (n_pwr_req === 1'b1);
      #(25ns);
      n_pwr_good = 1;
      wait (n_pwr_req === 1'b0);
      #(25ns);
      n_pwr_good = 0;
    end
  end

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

  // Control outputs; the data outputs count only while their valid is high, and scan_out
  // only in scan mode, which this bench does not enter
  logic [13:0] controls;
  assign controls = {w_db_ready, w_fetch_valid, w_ret_ready, e_work0_valid, e_work1_valid,
                     e_cpl0_ready, e_cpl1_ready, n_axi_clk, n_axi_awready, n_axi_wready,
                     n_axi_bvalid, n_axi_arready, n_axi_rvalid, n_pwr_req};
  localparam string CONTROL_NAMES [14] = '{"w_db_ready", "w_fetch_valid", "w_ret_ready",
                                           "e_work0_valid", "e_work1_valid", "e_cpl0_ready",
                                           "e_cpl1_ready", "n_axi_clk", "n_axi_awready",
                                           "n_axi_wready", "n_axi_bvalid", "n_axi_arready",
                                           "n_axi_rvalid", "n_pwr_req"};

  // Reset table, in the order of CONTROL_NAMES: the rising clk edge with rst_n low from which each
  // output is known and at its reset value, 0 being power-on with the clock still. The AXI outputs
  // (-1) are known only from the first axi_clk edge, the 5th clk edge after rst_n rises.
  localparam int DEFINED_FROM [14] = '{3, 3, 3, 3, 3, 3, 3, 5, -1, -1, -1, -1, -1, 0};
  // Where the core reset asserts with rst_n and no clock (revision A1, +asynchronous_reset), the
  // handshakes and n_axi_clk are at their reset values at once, from power-on
  localparam int DEFINED_AT_ONCE [14] = '{0, 0, 0, 0, 0, 0, 0, 0, -1, -1, -1, -1, -1, 0};
  int defined_from [14] = DEFINED_FROM;
  localparam int AXI_DEFINED_FROM = 5;
  localparam logic [13:0] RESET_VALUES = 14'b00000000000000;
  localparam logic [13:0] AXI_OUTPUTS = 14'b00000000111110;

  bit in_reset = 1;
  int reset_edges = 0;
  int reset_faults = 0;
  bit reset_seen [14];
  int last_wrong [14] = '{default: -1};
  int release_edges = 0;
  int axi_known_from = 0;
  bit axi_idle = 0;
  bit axi_clock_seen = 0;
  int axi_clock_from = 0;
  logic [13:0] known_mask = '0;
  int unknown_cycles = 0;
  int unknown_data = 0;
  bit unknown_seen [14];

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
    end else if (rst_n === 1'b1) begin
      release_edges++;
    end
  end

  // In reset, each output from its edge on; later, the outputs in known_mask
  function automatic void sample_controls();
    for (int j = 0; j < 14; j++) begin
      if (in_reset && controls[13 - j] !== RESET_VALUES[13 - j]) begin
        last_wrong[j] = reset_edges;
        if (defined_from[j] >= 0 && reset_edges >= defined_from[j]) begin
          reset_faults++;
          if (!reset_seen[j]) begin
            reset_seen[j] = 1;
            $display("%t %s is %b after %0d clk edges in reset, expected %b from edge %0d",
                     $realtime, CONTROL_NAMES[j], controls[13 - j], reset_edges,
                     RESET_VALUES[13 - j], defined_from[j]);
          end
        end
      end
      if (!in_reset && known_mask[13 - j] && $isunknown(controls[13 - j]) && !unknown_seen[j]) begin
        unknown_seen[j] = 1;
        $display("%t %s unknown", $realtime, CONTROL_NAMES[j]);
      end
    end

    // AXI outputs after rst_n rises, until the first n_axi_clk edge
    if (!in_reset && !axi_clock_seen) begin
      axi_idle = (controls & AXI_OUTPUTS) === 14'b0;
      if (!axi_idle) begin
        axi_known_from = release_edges + 1;
      end
    end

    if (!in_reset) begin
      if ($isunknown(controls & known_mask)) begin
        unknown_cycles++;
      end
      if ((w_fetch_valid === 1'b1 && $isunknown(w_fetch_data))
          || (e_work0_valid === 1'b1 && $isunknown(e_work0_data))
          || (e_work1_valid === 1'b1 && $isunknown(e_work1_data))
          || (n_axi_bvalid === 1'b1 && $isunknown(n_axi_bresp))
          || (n_axi_rvalid === 1'b1 && $isunknown({n_axi_rdata, n_axi_rresp}))) begin
        unknown_data++;
      end
    end
  endfunction

  // A quarter period after each clock edge, so that both phases of n_axi_clk are seen
  always @(clk) begin
    #(PERIOD / 4);
    sample_controls();
  end

  // n_pwr_req between the samples, from just after time zero until rst_n rises
  int request_faults = 0;

  always @(n_pwr_req) begin
    if (in_reset && $realtime > 0) begin
      if (n_pwr_req !== 1'b0) begin
        request_faults++;
        $display("%t n_pwr_req is %b with rst_n low", $realtime, n_pwr_req);
      end
    end
  end

  initial begin
    int reset_cycles;
    int dump_depth;
    logic [31:0] data;
    logic [31:0] status;
    int polls;
    int off_table;
    logic [31:0] expected_id;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    // The ID that the layout's revision reads (+expect_id=52434DA0 on revision A0)
    if (!$value$plusargs("expect_id=%h", expected_id)) begin
      expected_id = 32'h52434d01;
    end
    if ($test$plusargs("asynchronous_reset")) begin
      defined_from = DEFINED_AT_ONCE;
    end
    // A netlist is flat, so depth 1 of dut holds its every net but none of the cells'
    if ($value$plusargs("dump_depth=%d", dump_depth)) begin
      $dumpfile("fourstate.vcd");
      $dumpvars(1, fourstate_tb);
      $dumpvars(dump_depth, fourstate_tb.dut);
    end

    // Both resets low from power-on, with every flop unknown and the clock still
    if (reset_cycles == 0) begin
      rst_n = 1;
      n_axi_aresetn = 1;
    end
    #(1ps);
    result("request_low_at_power_on", n_pwr_req === 1'b0, $sformatf("n_pwr_req %b", n_pwr_req));
    repeat (200) begin
      sample_controls();
      #(0.1ns);
    end

    // The clock starts with rst_n still low
    clock_running = 1;
    repeat (reset_cycles) @(posedge clk);
    #(0.3ns);
    sample_controls();
    in_reset = 0;
    known_mask = ~AXI_OUTPUTS;
    rst_n = 1;
    n_axi_aresetn = 1;

    result("request_low_in_reset", request_faults == 0,
           $sformatf("%0d changes of n_pwr_req away from 0", request_faults));
    for (int j = 0; j < 14; j++) begin
      if (defined_from[j] < 0) begin
        $display("RESET %s not claimed with rst_n low (last unknown or not %b after clk edge %0d)",
                 CONTROL_NAMES[j], RESET_VALUES[13 - j], last_wrong[j]);
      end else begin
        $display("RESET %s known and %b from clk edge %0d (table %0d)", CONTROL_NAMES[j],
                 RESET_VALUES[13 - j], last_wrong[j] + 1, defined_from[j]);
      end
    end
    result("reset_values_from_table_edges", reset_faults == 0,
           $sformatf("%0d samples unknown or not at the reset value", reset_faults));
    off_table = 0;
    for (int j = 0; j < 14; j++) begin
      if (defined_from[j] >= 0 && last_wrong[j] + 1 != defined_from[j]) begin
        off_table++;
      end
    end
    result("reset_table_exact", off_table == 0,
           $sformatf("%0d outputs known from another edge than the table's", off_table));

    // The AXI outputs are known and idle from the first axi_clk edge, well before n_axi_clk starts
    wait (release_edges == AXI_DEFINED_FROM);
    known_mask = '1;
    @(posedge n_axi_clk);
    axi_clock_seen = 1;
    axi_clock_from = release_edges;
    $display("RESET AXI outputs known and 0 from clk edge %0d after rst_n rises (table %0d)",
             axi_known_from, AXI_DEFINED_FROM);
    $display("RESET n_axi_clk rises first at clk edge %0d after rst_n rises", axi_clock_from);
    result("axi_idle_before_first_edge", axi_idle && axi_known_from <= AXI_DEFINED_FROM,
           $sformatf("known and idle from clk edge %0d after rst_n rose", axi_known_from));
    repeat (264) @(posedge clk);
    reg_read(16'h0000, data);
    result("id_after_reset", data === expected_id, $sformatf("ID %h, expected %h", data, expected_id));
    if (data !== expected_id) begin
      result("controls_known_after_reset", unknown_cycles == 0,
             $sformatf("%0d cycles with an unknown control output", unknown_cycles));
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "no register access after reset");
    end

    // Power-up follows from reset; the outputs stay known through it
    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      reg_read(16'h0008, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 100);
    result("power_up_after_reset", status[3] === 1'b1, $sformatf("STATUS %h", status));
    result("controls_known_after_reset", unknown_cycles == 0,
           $sformatf("%0d cycles with an unknown control output", unknown_cycles));

    // AXI reset alone, in the middle of the run, with the outputs checked throughout
    unknown_cycles = 0;
    @(negedge n_axi_clk);
    n_axi_aresetn = 0;
    repeat (8) @(posedge n_axi_clk);
    #(0.3ns);
    n_axi_aresetn = 1;
    repeat (264) @(posedge clk);
    reg_read(16'h0000, data);
    result("id_after_axi_reset", data === expected_id, $sformatf("ID %h, expected %h", data, expected_id));
    result("controls_known_after_axi_reset", unknown_cycles == 0,
           $sformatf("%0d cycles with an unknown control output", unknown_cycles));
    result("data_known_while_valid", unknown_data == 0,
           $sformatf("%0d cycles with unknown data under valid", unknown_data));
    result("axi_completes", axi_timeouts == 0, $sformatf("%0d time-outs", axi_timeouts));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "four-state bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(40us);
    $display("watchdog: the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state bench timed out");
  end

endmodule
