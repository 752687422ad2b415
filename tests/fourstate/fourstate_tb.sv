// Four-state reset bench: from unknown state, every control output is known once reset has acted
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

  always #(PERIOD / 2) clk = ~clk;

  `include "offsim_axi.svh"

  // Regulator: power-good follows the request, sampled on the clock after reset, by 30 cycles
  initial begin
    wait (rst_n === 1'b1);
    forever begin
      do @(posedge clk); while (n_pwr_req !== 1'b1);
      repeat (30) @(posedge clk);
      n_pwr_good = 1;
      do @(posedge clk); while (n_pwr_req === 1'b1);
      repeat (30) @(posedge clk);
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

  bit checking = 0;
  int unknown_cycles = 0;
  int unknown_data = 0;
  logic [13:0] unknown_seen = '0;

  always @(negedge clk) begin
    if (checking) begin
      #(0.05ns);
      if ($isunknown(controls)) begin
        unknown_cycles++;
        for (int k = 0; k < 14; k++) begin
          if ($isunknown(controls[13 - k]) && !unknown_seen[13 - k]) begin
            unknown_seen[13 - k] = 1;
            $display("%t %s unknown", $realtime, CONTROL_NAMES[k]);
          end
        end
      end
      if ((w_fetch_valid === 1'b1 && $isunknown(w_fetch_data))
          || (e_work0_valid === 1'b1 && $isunknown(e_work0_data))
          || (e_work1_valid === 1'b1 && $isunknown(e_work1_data))
          || (n_axi_bvalid === 1'b1 && $isunknown(n_axi_bresp))
          || (n_axi_rvalid === 1'b1 && $isunknown({n_axi_rdata, n_axi_rresp}))) begin
        unknown_data++;
      end
    end
  end

  initial begin
    int reset_cycles;
    int dump_depth;
    logic [31:0] data;
    logic [31:0] status;
    int polls;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    // A netlist is flat, so depth 1 of dut holds its every net but none of the cells'
    if ($value$plusargs("dump_depth=%d", dump_depth)) begin
      $dumpfile("fourstate.vcd");
      $dumpvars(1, fourstate_tb);
      $dumpvars(dump_depth, fourstate_tb.dut);
    end

    // Both resets from unknown state, with the clock running
    if (reset_cycles == 0) begin
      rst_n = 1;
      n_axi_aresetn = 1;
    end
    repeat (reset_cycles) @(posedge clk);
    #(0.3ns);
    rst_n = 1;
    n_axi_aresetn = 1;

    // The AXI domain leaves reset some axi_clk cycles after the core
    repeat (64) @(posedge clk);
    checking = 1;
    repeat (200) @(posedge clk);
    reg_read(16'h0000, data);
    result("id_after_reset", data === 32'h52434d01, $sformatf("ID %h", data));
    if (failed > 0) begin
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
    result("id_after_axi_reset", data === 32'h52434d01, $sformatf("ID %h", data));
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
