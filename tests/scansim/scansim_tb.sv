// Scan shift through every chain: a random pattern must come out after each chain's length
`timescale 1ns/1ps

module scansim_tb;

  localparam realtime PERIOD = 10ns;

`ifdef SLICE_LEVEL
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 38;
`endif

  logic clk = 0;
  logic scan_en = 0;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SLICE_LEVEL

  // Functional inputs held at rest
  rcm_slice dut (
    .clk            (clk),
    .rst            (1'b1),
    .ev_valid       (1'b0),
    .ev_ready       (),
    .ev_data        ('0),
    .ev_idle        (),
    .ret_valid      (1'b0),
    .ret_ready      (),
    .ret_data       ('0),
    .fetch_valid    (),
    .fetch_ready    (1'b0),
    .fetch_data     (),
    .fetch_enable   (1'b0),
    .work0_valid    (),
    .work0_ready    (1'b0),
    .work0_data     (),
    .work1_valid    (),
    .work1_ready    (1'b0),
    .work1_data     (),
    .cfg_req_valid  (1'b0),
    .cfg_req_ready  (),
    .cfg_req_data   ('0),
    .cfg_resp_valid (),
    .cfg_resp_data  (),
    .bist_sel       (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`else

  logic n_pwr_req;

  rcm_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .w_db_valid    (1'b0),
    .w_db_ready    (),
    .w_db_data     ('0),
    .w_fetch_valid (),
    .w_fetch_ready (1'b0),
    .w_fetch_data  (),
    .w_ret_valid   (1'b0),
    .w_ret_ready   (),
    .w_ret_data    ('0),
    .e_work0_valid (),
    .e_work0_ready (1'b0),
    .e_work0_data  (),
    .e_work1_valid (),
    .e_work1_ready (1'b0),
    .e_work1_data  (),
    .e_cpl0_valid  (1'b0),
    .e_cpl0_ready  (),
    .e_cpl0_data   ('0),
    .e_cpl1_valid  (1'b0),
    .e_cpl1_ready  (),
    .e_cpl1_data   ('0),
    .n_axi_clk     (),
    .n_axi_aresetn (1'b1),
    .n_axi_awvalid (1'b0),
    .n_axi_awready (),
    .n_axi_awaddr  ('0),
    .n_axi_wvalid  (1'b0),
    .n_axi_wready  (),
    .n_axi_wdata   ('0),
    .n_axi_wstrb   ('0),
    .n_axi_bvalid  (),
    .n_axi_bready  (1'b0),
    .n_axi_bresp   (),
    .n_axi_arvalid (1'b0),
    .n_axi_arready (),
    .n_axi_araddr  ('0),
    .n_axi_rvalid  (),
    .n_axi_rready  (1'b0),
    .n_axi_rdata   (),
    .n_axi_rresp   (),
    .n_pwr_req     (n_pwr_req),
    .n_pwr_good    (n_pwr_req),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`endif

  int lengths [CHAINS];
  int passed = 0;
  int failed = 0;

`ifndef SLICE_LEVEL
  // The regulator request stays high through shift, so that the slices under test keep their supply
  int request_low = 0;
  int request_seen = 0;
  always @(negedge clk) begin
    if (scan_en) begin
      request_seen++;
      if (n_pwr_req !== 1'b1) begin
        request_low++;
      end
    end
  end
`endif

  // Chain report: one line 'chain N length L' for every chain
  task automatic read_lengths(output bit ok);
    string path;
    string line;
    int file;
    int chain;
    int length;

    ok = 1;
    foreach (lengths[c]) begin
      lengths[c] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no chain report given (+chains=PATH)");
      ok = 0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain report %s missing", path);
      ok = 0;
      return;
    end
    while ($fgets(line, file)) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      if ($sscanf(line, "chain %d length %d", chain, length) != 2 || chain < 0 || chain >= CHAINS
          || length < 1) begin
        $display("FAIL unparsed line in %s: %s", path, line);
        ok = 0;
        continue;
      end
      lengths[chain] = length;
    end
    $fclose(file);
    foreach (lengths[c]) begin
      if (lengths[c] < 0) begin
        $display("FAIL chain %0d missing from %s", c, path);
        ok = 0;
      end
    end
  endtask

  initial begin
    bit ok;
    int longest;
    int cycles;
    bit pattern [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int polarity [CHAINS];
    bit expected;
    logic observed;

    read_lengths(ok);
    if (!ok) begin
      $display("%0d passed, %0d failed", 0, CHAINS);
      $fatal(1, "scan shift bench has no chain lengths");
    end
    longest = 0;
    foreach (lengths[c]) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    cycles = longest + 64;
    foreach (compared[c]) begin
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      polarity[c] = -1;
    end

    repeat (4) @(posedge clk);
    scan_en = 1;

    // Shift: the bit driven before edge k leaves the chain after edge k + L - 1
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      foreach (lengths[c]) begin
        if (n > 0 && n - 1 >= lengths[c] - 1) begin
          expected = pattern[c][n - lengths[c]];
          observed = scan_out[c];
          if (polarity[c] < 0 && !$isunknown(observed)) begin
            polarity[c] = observed ^ expected;
          end
          compared[c]++;
          if ($isunknown(observed) || (observed ^ expected) != 1'(polarity[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = n;
            end
          end
        end
        pattern[c].push_back(1'($urandom()));
        scan_in[c] = pattern[c][n];
      end
    end

    // One result per chain; an inverting chain passes when it inverts every bit
    foreach (lengths[c]) begin
      if (mismatches[c] == 0 && compared[c] >= 32) begin
        passed++;
        $display("PASS chain %0d length %0d, %0d bits%s", c, lengths[c], compared[c],
                 polarity[c] == 1 ? ", inverted" : "");
      end else begin
        failed++;
        $display("FAIL chain %0d length %0d: %0d of %0d bits wrong, first at shift %0d", c,
                 lengths[c], mismatches[c], compared[c], first_mismatch[c]);
      end
    end
`ifndef SLICE_LEVEL
    if (request_low == 0 && request_seen > 0) begin
      passed++;
      $display("PASS n_pwr_req high in all %0d shift cycles", request_seen);
    end else begin
      failed++;
      $display("FAIL n_pwr_req not high in %0d of %0d shift cycles", request_low, request_seen);
    end
`endif
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift bench failed");
    end
    $finish;
  end

endmodule
