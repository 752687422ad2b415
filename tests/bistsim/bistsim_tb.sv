// Memory BIST through the registers, with an optional stuck cell in one SRAM model
`timescale 1ns/1ps

`ifndef EXPECT_FAIL
`define EXPECT_FAIL -1
`endif

module bistsim_tb;

  localparam realtime PERIOD = 0.833ns;

  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] BIST_CTRL = 16'h0010;
  localparam logic [15:0] BIST_STATUS = 16'h0014;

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

  // Stuck cell, named by the case
`ifdef STUCK_PATH
  defparam `STUCK_PATH.FAULT_WORD = `STUCK_WORD;
  defparam `STUCK_PATH.FAULT_BIT = `STUCK_BIT;
  defparam `STUCK_PATH.FAULT_VALUE = `STUCK_VALUE;
`endif

  // A flat slice netlist keeps the wrapper's hierarchy in one escaped name, which a define
  // cannot carry, so the receive context SRAM is named here
`ifdef STUCK_SLICE
  defparam `STUCK_SLICE.\u_ctx_rx.u_sram .FAULT_WORD = `STUCK_WORD;
  defparam `STUCK_SLICE.\u_ctx_rx.u_sram .FAULT_BIT = `STUCK_BIT;
  defparam `STUCK_SLICE.\u_ctx_rx.u_sram .FAULT_VALUE = `STUCK_VALUE;
`endif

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

  longint cycles_now = 0;
  always @(posedge clk) begin
    cycles_now++;
  end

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

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    int polls;
    longint start_cycle;
    longint cycles;

    repeat (16) @(posedge clk);
    #(0.3ns);
    rst_n = 1;
    n_axi_aresetn = 1;
    repeat (64) @(posedge clk);

    // Slices on and released, as BIST needs them clocked
    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      reg_read(STATUS, data);
      polls++;
    end while (data[3] !== 1'b1 && polls < 100);
    result("released", data[3] === 1'b1, $sformatf("STATUS %h", data));

    // Select and start, then wait for done
    reg_write(BIST_CTRL, 32'h2, response);
    reg_write(BIST_CTRL, 32'h3, response);
    start_cycle = cycles_now;
    polls = 0;
    do begin
      repeat (100) @(posedge clk);
      reg_read(BIST_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    cycles = cycles_now - start_cycle;
    result("bist_done", data[0] === 1'b1, $sformatf("BIST_STATUS %h after about %0d cycles", data,
                                                    cycles));

    expected = 32'h1;
    if (`EXPECT_FAIL >= 0) begin
      expected = 32'h3 | (32'h1 << `EXPECT_FAIL);
    end
    result("bist_status", data === expected, $sformatf("BIST_STATUS %h, expected %h", data,
                                                       expected));
    reg_write(BIST_CTRL, 32'h0, response);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "BIST bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $display("watchdog: BIST did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "BIST bench timed out");
  end

endmodule
