// Slice of the reset benches: the slice netlist, renamed rcm_slice_core, behind a supply model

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

  logic         core_ev_ready;
  logic         core_ev_idle;
  logic         core_ret_ready;
  logic         core_fetch_valid;
  logic [71:0]  core_fetch_data;
  logic         core_work0_valid;
  logic [181:0] core_work0_data;
  logic         core_work1_valid;
  logic [181:0] core_work1_data;
  logic         core_cfg_req_ready;
  logic         core_cfg_resp_valid;
  logic [35:0]  core_cfg_resp_data;
  logic         core_bist_done;
  logic [2:0]   core_bist_fail;
  logic [3:0]   core_scan_out;

  rcm_slice_core u_core (
    .clk            (clk),
    .rst            (rst),
    .ev_valid       (ev_valid),
    .ev_ready       (core_ev_ready),
    .ev_data        (ev_data),
    .ev_idle        (core_ev_idle),
    .ret_valid      (ret_valid),
    .ret_ready      (core_ret_ready),
    .ret_data       (ret_data),
    .fetch_valid    (core_fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (core_fetch_data),
    .fetch_enable   (fetch_enable),
    .work0_valid    (core_work0_valid),
    .work0_ready    (work0_ready),
    .work0_data     (core_work0_data),
    .work1_valid    (core_work1_valid),
    .work1_ready    (work1_ready),
    .work1_data     (core_work1_data),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (core_cfg_req_ready),
    .cfg_req_data   (cfg_req_data),
    .cfg_resp_valid (core_cfg_resp_valid),
    .cfg_resp_data  (core_cfg_resp_data),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_done      (core_bist_done),
    .bist_fail      (core_bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (core_scan_out)
  );

  // Supply model
  // Outputs are unknown while VDD_RING is off, from power-on on, and after it returns until the
  // first clock edge with rst high, since the slice's reset is synchronous.
  logic reset_seen = 0;
  logic unknown;

  always @(negedge fourstate_reset_tb.vdd_ring) begin
    reset_seen = 0;
  end

  always @(posedge clk) begin
    if (fourstate_reset_tb.vdd_ring && rst === 1'b1) begin
      reset_seen <= 1;
    end
  end

  assign unknown = !fourstate_reset_tb.vdd_ring || !reset_seen;

  assign ev_ready = unknown ? 1'bx : core_ev_ready;
  assign ev_idle = unknown ? 1'bx : core_ev_idle;
  assign ret_ready = unknown ? 1'bx : core_ret_ready;
  assign fetch_valid = unknown ? 1'bx : core_fetch_valid;
  assign fetch_data = unknown ? 'x : core_fetch_data;
  assign work0_valid = unknown ? 1'bx : core_work0_valid;
  assign work0_data = unknown ? 'x : core_work0_data;
  assign work1_valid = unknown ? 1'bx : core_work1_valid;
  assign work1_data = unknown ? 'x : core_work1_data;
  assign cfg_req_ready = unknown ? 1'bx : core_cfg_req_ready;
  assign cfg_resp_valid = unknown ? 1'bx : core_cfg_resp_valid;
  assign cfg_resp_data = unknown ? 'x : core_cfg_resp_data;
  assign bist_done = unknown ? 1'bx : core_bist_done;
  assign bist_fail = unknown ? 'x : core_bist_fail;
  assign scan_out = unknown ? 'x : core_scan_out;

endmodule
