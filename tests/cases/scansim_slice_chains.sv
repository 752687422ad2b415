// Stand-in slice with four short scan chains, for checking the scan shift bench itself

module rcm_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [32:0]  ev_data,
  output logic         ev_idle,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [135:0] ret_data,
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [71:0]  fetch_data,
  input  logic         fetch_enable,
  output logic         work0_valid,
  input  logic         work0_ready,
  output logic [181:0] work0_data,
  output logic         work1_valid,
  input  logic         work1_ready,
  output logic [181:0] work1_data,
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [43:0]  cfg_req_data,
  output logic         cfg_resp_valid,
  output logic [35:0]  cfg_resp_data,
  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign ev_ready = 0;
  assign ev_idle = 0;
  assign ret_ready = 0;
  assign fetch_valid = 0;
  assign fetch_data = '0;
  assign work0_valid = 0;
  assign work0_data = '0;
  assign work1_valid = 0;
  assign work1_data = '0;
  assign cfg_req_ready = 0;
  assign cfg_resp_valid = 0;
  assign cfg_resp_data = '0;
  assign bist_done = 0;
  assign bist_fail = '0;

  // Chains of 5, 6, 7 and 8 flops; chain 2 inverts at every stage, as QN outputs do
  logic [4:0] chain0;
  logic [5:0] chain1;
  logic [6:0] chain2;
  logic [7:0] chain3;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      chain0 <= {chain0[3:0], scan_in[0]};
      chain1 <= {chain1[4:0], scan_in[1]};
      chain2 <= ~{chain2[5:0], scan_in[2]};
      chain3 <= {chain3[6:0], scan_in[3]};
`ifdef BROKEN_CHAIN
      // A cut in the middle of chain 1
      chain1[3] <= 1'b0;
`endif
    end
  end

  assign scan_out = {chain3[7], chain2[6], chain1[5], chain0[4]};

endmodule
