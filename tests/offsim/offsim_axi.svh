// AXI4-Lite accesses of the own benches, one at a time, driven and sampled at the falling edge

logic axi_busy = 0;
longint axi_edges = 0;
int axi_timeouts = 0;

int axi_waiters = 0;

task automatic axi_acquire();
  axi_waiters++;
  while (axi_busy) begin
    @(negedge n_axi_clk);
  end
  axi_busy = 1;
  axi_waiters--;
endtask

task automatic axi_release();
  axi_busy = 0;
endtask

// Write; handshake_edge is the AXI edge count when both AW and W were taken
task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                         output logic [1:0] response, output longint handshake_edge,
                         output longint response_edge);
  bit aw_fire;
  bit w_fire;
  int waited;

  axi_acquire();
  @(negedge n_axi_clk);
  n_axi_awaddr = address;
  n_axi_awvalid = 1;
  n_axi_wdata = data;
  n_axi_wstrb = 4'hf;
  n_axi_wvalid = 1;
  waited = 0;
  while (n_axi_awvalid || n_axi_wvalid) begin
    #(0.05ns);
    aw_fire = n_axi_awvalid && (n_axi_awready === 1'b1);
    w_fire = n_axi_wvalid && (n_axi_wready === 1'b1);
    @(negedge n_axi_clk);
    if (aw_fire) begin
      n_axi_awvalid = 0;
    end
    if (w_fire) begin
      n_axi_wvalid = 0;
    end
    waited++;
    if (waited > 2000) begin
      axi_timeouts++;
      $display("AXI write to %h: no handshake", address);
      n_axi_awvalid = 0;
      n_axi_wvalid = 0;
      response = 2'bxx;
      axi_release();
      return;
    end
  end
  handshake_edge = axi_edges;

  n_axi_bready = 1;
  waited = 0;
  forever begin
    #(0.05ns);
    if (n_axi_bvalid === 1'b1) begin
      response = n_axi_bresp;
      response_edge = axi_edges;
      @(negedge n_axi_clk);
      n_axi_bready = 0;
      break;
    end
    @(negedge n_axi_clk);
    waited++;
    if (waited > 4000) begin
      axi_timeouts++;
      $display("AXI write to %h: no response", address);
      response = 2'bxx;
      response_edge = axi_edges;
      n_axi_bready = 0;
      break;
    end
  end
  axi_release();
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                        output logic [1:0] response);
  bit ar_fire;
  int waited;

  axi_acquire();
  @(negedge n_axi_clk);
  n_axi_araddr = address;
  n_axi_arvalid = 1;
  waited = 0;
  while (n_axi_arvalid) begin
    #(0.05ns);
    ar_fire = n_axi_arready === 1'b1;
    @(negedge n_axi_clk);
    if (ar_fire) begin
      n_axi_arvalid = 0;
    end
    waited++;
    if (waited > 2000) begin
      axi_timeouts++;
      $display("AXI read of %h: no handshake", address);
      n_axi_arvalid = 0;
      data = 'x;
      response = 2'bxx;
      axi_release();
      return;
    end
  end

  n_axi_rready = 1;
  waited = 0;
  forever begin
    #(0.05ns);
    if (n_axi_rvalid === 1'b1) begin
      data = n_axi_rdata;
      response = n_axi_rresp;
      @(negedge n_axi_clk);
      n_axi_rready = 0;
      break;
    end
    @(negedge n_axi_clk);
    waited++;
    if (waited > 4000) begin
      axi_timeouts++;
      $display("AXI read of %h: no response", address);
      data = 'x;
      response = 2'bxx;
      n_axi_rready = 0;
      break;
    end
  end
  axi_release();
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                         output logic [1:0] response);
  longint handshake_edge;
  longint response_edge;

  axi_write(address, data, response, handshake_edge, response_edge);
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;

  axi_read(address, data, response);
endtask

// Context write through the staging buffer; returns the B response of CTX_CMD
task automatic context_write(input logic [9:0] ring, input logic [255:0] context_value,
                             output logic [1:0] response);
  logic [1:0] ignored;

  for (int word = 0; word < 8; word++) begin
    reg_write(16'h0040 + 16'(4 * word), context_value[32 * word +: 32], ignored);
  end
  reg_write(16'h0020, {15'b0, 1'b1, 6'b0, ring}, response);
endtask

// AXI edge counter, for response times
always @(posedge n_axi_clk) begin
  axi_edges++;
end

initial begin
  n_axi_awaddr = '0;
  n_axi_awvalid = 0;
  n_axi_wdata = '0;
  n_axi_wstrb = '0;
  n_axi_wvalid = 0;
  n_axi_bready = 0;
  n_axi_araddr = '0;
  n_axi_arvalid = 0;
  n_axi_rready = 0;
end
