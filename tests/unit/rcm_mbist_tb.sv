`timescale 1ns/1ps

// Unit bench of the BIST engine on good SRAMs and on SRAMs with one stuck cell

module rcm_mbist_tb;

  // A run is ten operations on each of the 256 descriptor words, plus the start register and
  // the three compare stages.
  localparam int RUN_CYCLES = 10 * 256 + 4;
  localparam int WATCHDOG_CYCLES = 20000;

  // Faulty slices: word, bit and stuck value for each SRAM, word -1 for none
  localparam int FAULTY = 3;
  localparam int TX_WORD [FAULTY] = '{-1, 0, 63};
  localparam int TX_BIT [FAULTY] = '{0, 0, 255};
  localparam bit TX_VALUE [FAULTY] = '{1'b0, 1'b1, 1'b0};
  localparam int RX_WORD [FAULTY] = '{37, -1, -1};
  localparam int RX_BIT [FAULTY] = '{200, 0, 0};
  localparam bit RX_VALUE [FAULTY] = '{1'b1, 1'b0, 1'b0};
  localparam int DESC_WORD [FAULTY] = '{-1, 255, -1};
  localparam int DESC_BIT [FAULTY] = '{0, 127, 0};
  localparam bit DESC_VALUE [FAULTY] = '{1'b0, 1'b0, 1'b0};
  localparam logic [2:0] FAIL_EXPECTED [FAULTY] = '{3'b010, 3'b101, 3'b001};

  logic clk;
  logic rst;
  logic bist_start;
  logic bist_sel;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = !clk;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "FAIL: watchdog expired");
  end

  // Good slice, through the wrappers
  logic         good_done;
  logic [2:0]   good_fail;
  logic         tx_bist_ce;
  logic         tx_bist_we;
  logic [5:0]   tx_bist_addr;
  logic [255:0] tx_bist_wdata;
  logic [255:0] tx_rdata;
  logic         rx_bist_ce;
  logic         rx_bist_we;
  logic [5:0]   rx_bist_addr;
  logic [255:0] rx_bist_wdata;
  logic [255:0] rx_rdata;
  logic         desc_bist_ce;
  logic         desc_bist_we;
  logic [7:0]   desc_bist_addr;
  logic [127:0] desc_bist_wdata;
  logic [127:0] desc_rdata;

  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [255:0] func_wdata;

  rcm_mbist u_good (
    .clk          (clk),
    .rst          (rst),
    .bist_start   (bist_start),
    .bist_done    (good_done),
    .bist_fail    (good_fail),
    .ctx_tx_ce    (tx_bist_ce),
    .ctx_tx_we    (tx_bist_we),
    .ctx_tx_addr  (tx_bist_addr),
    .ctx_tx_wdata (tx_bist_wdata),
    .ctx_tx_rdata (tx_rdata),
    .ctx_rx_ce    (rx_bist_ce),
    .ctx_rx_we    (rx_bist_we),
    .ctx_rx_addr  (rx_bist_addr),
    .ctx_rx_wdata (rx_bist_wdata),
    .ctx_rx_rdata (rx_rdata),
    .desc_ce      (desc_bist_ce),
    .desc_we      (desc_bist_we),
    .desc_addr    (desc_bist_addr),
    .desc_wdata   (desc_bist_wdata),
    .desc_rdata   (desc_rdata)
  );

  rcm_sram_ctx u_ctx_tx (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (func_ce),
    .we         (func_we),
    .addr       (func_addr[5:0]),
    .wdata      (func_wdata),
    .rdata      (tx_rdata),
    .bist_ce    (tx_bist_ce),
    .bist_we    (tx_bist_we),
    .bist_addr  (tx_bist_addr),
    .bist_wdata (tx_bist_wdata)
  );

  rcm_sram_ctx u_ctx_rx (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (func_ce),
    .we         (func_we),
    .addr       (func_addr[5:0] + 6'd1),
    .wdata      (~func_wdata),
    .rdata      (rx_rdata),
    .bist_ce    (rx_bist_ce),
    .bist_we    (rx_bist_we),
    .bist_addr  (rx_bist_addr),
    .bist_wdata (rx_bist_wdata)
  );

  rcm_sram_desc u_desc (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (func_ce),
    .we         (func_we),
    .addr       (func_addr),
    .wdata      (func_wdata[255:128]),
    .rdata      (desc_rdata),
    .bist_ce    (desc_bist_ce),
    .bist_we    (desc_bist_we),
    .bist_addr  (desc_bist_addr),
    .bist_wdata (desc_bist_wdata)
  );

  // Faulty slices, engine wired straight to the models
  logic       faulty_done [FAULTY];
  logic [2:0] faulty_fail [FAULTY];

  for (genvar k = 0; k < FAULTY; k++) begin : g_faulty
    logic         tx_ce;
    logic         tx_we;
    logic [5:0]   tx_addr;
    logic [255:0] tx_wdata;
    logic [255:0] tx_read;
    logic         rx_ce;
    logic         rx_we;
    logic [5:0]   rx_addr;
    logic [255:0] rx_wdata;
    logic [255:0] rx_read;
    logic         desc_ce;
    logic         desc_we;
    logic [7:0]   desc_addr;
    logic [127:0] desc_wdata;
    logic [127:0] desc_read;

    rcm_mbist u_mbist (
      .clk          (clk),
      .rst          (rst),
      .bist_start   (bist_start),
      .bist_done    (faulty_done[k]),
      .bist_fail    (faulty_fail[k]),
      .ctx_tx_ce    (tx_ce),
      .ctx_tx_we    (tx_we),
      .ctx_tx_addr  (tx_addr),
      .ctx_tx_wdata (tx_wdata),
      .ctx_tx_rdata (tx_read),
      .ctx_rx_ce    (rx_ce),
      .ctx_rx_we    (rx_we),
      .ctx_rx_addr  (rx_addr),
      .ctx_rx_wdata (rx_wdata),
      .ctx_rx_rdata (rx_read),
      .desc_ce      (desc_ce),
      .desc_we      (desc_we),
      .desc_addr    (desc_addr),
      .desc_wdata   (desc_wdata),
      .desc_rdata   (desc_read)
    );

    fakeram7_64x256 #(
      .FAULT_WORD  (TX_WORD[k]),
      .FAULT_BIT   (TX_BIT[k]),
      .FAULT_VALUE (TX_VALUE[k])
    ) u_ctx_tx (
      .rd_out  (tx_read),
      .addr_in (tx_addr),
      .we_in   (tx_we),
      .wd_in   (tx_wdata),
      .clk     (clk),
      .ce_in   (tx_ce)
    );

    fakeram7_64x256 #(
      .FAULT_WORD  (RX_WORD[k]),
      .FAULT_BIT   (RX_BIT[k]),
      .FAULT_VALUE (RX_VALUE[k])
    ) u_ctx_rx (
      .rd_out  (rx_read),
      .addr_in (rx_addr),
      .we_in   (rx_we),
      .wd_in   (rx_wdata),
      .clk     (clk),
      .ce_in   (rx_ce)
    );

    fakeram_256x128 #(
      .FAULT_WORD  (DESC_WORD[k]),
      .FAULT_BIT   (DESC_BIT[k]),
      .FAULT_VALUE (DESC_VALUE[k])
    ) u_desc (
      .rd_out  (desc_read),
      .addr_in (desc_addr),
      .we_in   (desc_we),
      .wd_in   (desc_wdata),
      .clk     (clk),
      .ce_in   (desc_ce)
    );
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors += 1;
      $error("FAIL: %s", message);
    end
  endtask

  // Reference March C- order
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       value;
  } march_op_t;

  march_op_t tx_expected [$];
  march_op_t rx_expected [$];
  march_op_t desc_expected [$];
  bit        tracking;

  function automatic void add_element(ref march_op_t ops [$], input int words, input bit down, input bit read_first, input bit value);
    for (int i = 0; i < words; i++) begin
      logic [7:0] address;
      address = 8'(down ? words - 1 - i : i);
      if (read_first) begin
        ops.push_back('{1'b0, address, value});
      end
      ops.push_back('{1'b1, address, read_first ? !value : value});
    end
  endfunction

  function automatic void build_march(ref march_op_t ops [$], input int words);
    ops.delete();
    add_element(ops, words, 1'b0, 1'b0, 1'b0);
    add_element(ops, words, 1'b0, 1'b1, 1'b0);
    add_element(ops, words, 1'b0, 1'b1, 1'b1);
    add_element(ops, words, 1'b1, 1'b1, 1'b0);
    add_element(ops, words, 1'b1, 1'b1, 1'b1);
    for (int a = 0; a < words; a++) begin
      ops.push_back('{1'b0, 8'(a), 1'b0});
    end
  endfunction

  task automatic expect_runs();
    build_march(tx_expected, 64);
    build_march(rx_expected, 64);
    build_march(desc_expected, 256);
    tracking = 1'b1;
  endtask

  // Every operation of the good engine, in order
  task automatic check_op(ref march_op_t ops [$], input string name, input logic we, input logic [7:0] address, input logic [255:0] data, input int width);
    march_op_t op;
    logic [255:0] value_word;
    if (ops.size() == 0) begin
      check(1'b0, $sformatf("%s: operation beyond the March sequence at address %0d", name, address));
    end else begin
      op = ops.pop_front();
      value_word = op.value ? ({256{1'b1}} >> (256 - width)) : '0;
      check(we == op.write, $sformatf("%s: write enable %0b, expected %0b at address %0d", name, we, op.write, op.address));
      check(address == op.address, $sformatf("%s: address %0d, expected %0d", name, address, op.address));
      check(!op.write || (data == value_word), $sformatf("%s: write data %h at address %0d", name, data, address));
    end
  endtask

  always @(posedge clk) begin
    if (tracking && tx_bist_ce) begin
      check_op(tx_expected, "transmit context", tx_bist_we, {2'b00, tx_bist_addr}, tx_bist_wdata, 256);
    end
    if (tracking && rx_bist_ce) begin
      check_op(rx_expected, "receive context", rx_bist_we, {2'b00, rx_bist_addr}, rx_bist_wdata, 256);
    end
    if (tracking && desc_bist_ce) begin
      check_op(desc_expected, "descriptor", desc_bist_we, desc_bist_addr, {128'd0, desc_bist_wdata}, 128);
    end
  end

  task automatic check_runs_complete();
    tracking = 1'b0;
    check(tx_expected.size() == 0, $sformatf("transmit context left %0d operations out", tx_expected.size()));
    check(rx_expected.size() == 0, $sformatf("receive context left %0d operations out", rx_expected.size()));
    check(desc_expected.size() == 0, $sformatf("descriptor left %0d operations out", desc_expected.size()));
  endtask

  // Start pulse, sampled on the rising edge between the two falling edges
  task automatic pulse_start();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // Done must rise exactly RUN_CYCLES edges after the start was sampled, with every result
  task automatic run_to_done(input int cycles_gone, input string name);
    for (int n = cycles_gone + 1; n <= RUN_CYCLES + 8; n++) begin
      @(negedge clk);
      check(good_done == (n >= RUN_CYCLES), $sformatf("%s: good done is %0b at cycle %0d", name, good_done, n));
      for (int k = 0; k < FAULTY; k++) begin
        check(faulty_done[k] == (n >= RUN_CYCLES), $sformatf("%s: faulty %0d done is %0b at cycle %0d", name, k, faulty_done[k], n));
      end
    end
    check(good_fail == 3'b000, $sformatf("%s: good slice fails %03b", name, good_fail));
    for (int k = 0; k < FAULTY; k++) begin
      check(faulty_fail[k] == FAIL_EXPECTED[k], $sformatf("%s: faulty %0d fails %03b, expected %03b", name, k, faulty_fail[k], FAIL_EXPECTED[k]));
      $display("%s: faulty slice %0d reports fail %03b", name, k, faulty_fail[k]);
    end
  endtask

  // Functional access through the wrappers
  task automatic functional_write(input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = address;
    func_wdata = data;
    @(negedge clk);
    func_ce = 1'b0;
    func_we = 1'b0;
  endtask

  task automatic functional_read(input logic [7:0] address, input logic [255:0] tx_data, input logic [255:0] rx_data, input string name);
    @(negedge clk);
    func_ce = 1'b1;
    func_addr = address;
    @(negedge clk);
    func_ce = 1'b0;
    check(tx_rdata == tx_data, $sformatf("%s: transmit context read %h", name, tx_rdata));
    check(rx_rdata == rx_data, $sformatf("%s: receive context read %h", name, rx_rdata));
    check(desc_rdata == tx_data[255:128], $sformatf("%s: descriptor read %h", name, desc_rdata));
  endtask

  logic [255:0] pattern;

  initial begin
    rst = 1'b1;
    tracking = 1'b0;
    bist_start = 1'b0;
    bist_sel = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_addr = 8'd0;
    func_wdata = '0;
    pattern = {8{32'h5A3C_96E1}};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    check(good_done == 1'b0, "done after reset");
    check(good_fail == 3'b000, "fail after reset");

    // Functional port selected, engine idle
    functional_write(8'd5, pattern);
    check(!tx_bist_ce && !desc_bist_ce, "engine enables an SRAM while idle");
    functional_read(8'd5, pattern, ~pattern, "functional");

    // First run
    bist_sel = 1'b1;
    expect_runs();
    pulse_start();
    run_to_done(0, "first run");
    check_runs_complete();

    // Done holds
    repeat (50) @(negedge clk);
    check(good_done == 1'b1, "done fell without a start");

    // The run leaves background 0, seen through the functional port
    bist_sel = 1'b0;
    functional_read(8'd5, '0, '0, "after the run");
    bist_sel = 1'b1;

    // A start in mid-run restarts the whole sequence and clears the results
    pulse_start();
    repeat (2) @(negedge clk);
    check(good_done == 1'b0, "done held after a start");
    check(faulty_fail[1] == 3'b000, "fail held after a start");
    repeat (998) @(negedge clk);
    pulse_start();
    @(negedge clk);
    expect_runs();
    run_to_done(1, "restarted run");
    check_runs_complete();

    // Reset in mid-run
    pulse_start();
    repeat (1500) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    check(good_done == 1'b0, "done after a reset in mid-run");
    check(faulty_fail[1] == 3'b000, "fail after a reset in mid-run");
    repeat (RUN_CYCLES) @(negedge clk);
    check(good_done == 1'b0, "done rose after a reset in mid-run");
    check(!tx_bist_ce && !desc_bist_ce, "engine enables an SRAM after a reset in mid-run");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: March C- passes on good SRAMs and flags each stuck cell in its own SRAM");
    $finish;
  end

endmodule
