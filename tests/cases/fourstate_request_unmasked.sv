// Bad case of the four-state bench: rtl/top/rcm_power_seq.sv with n_pwr_req from the request flop alone
// Power sequencer for VDD_RING, with a four-phase handshake on n_pwr_req and n_pwr_good.
// Power-up requests the supply, waits for good, clocks the slices in reset, lifts isolation and then
// releases reset. Power-down closes the event ports a cycle before DRAIN, since the port registers
// follow their controls a cycle late, and DRAIN refuses new context accesses, so that it ends once the
// slices, the spine, the outstanding fetches and the access under way are done. SLEEP then isolates
// and stops the slices and drops the request, and it ends only when good is seen low, which is also
// where reset leaves us.

module rcm_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset,
  input  logic       scan_mode,
  input  logic       slices_on,
  input  logic       event_enable,
  input  logic       n_pwr_good,
  input  logic       slices_idle,
  input  logic       spine_idle,
  input  logic       fetch_none_outstanding,
  input  logic       context_serving,

  output logic [2:0] state,
  output logic       n_pwr_req,
  output logic       iso_n,
  output logic       slice_clock_enable,
  output logic       slice_reset,
  output logic       fetch_enable,
  output logic       slices_released,
  output logic       accesses_open,
  output logic       db_open,
  output logic       events_open,
  output logic       cpl_forward,
  output logic       cpl_discard,
  output logic       ret_forward,
  output logic       ret_discard,
  output logic       power_down_start
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAKE = 3'd1;
  localparam logic [2:0] CLOCK = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] ON = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] SLEEP = 3'd6;

  // cycles in CLOCK and RELEASE, quiet cycles in DRAIN, and the SLEEP steps
  localparam logic [3:0] CLOCK_LAST = 4'd7;
  localparam logic [3:0] RELEASE_LAST = 4'd3;
  localparam logic [3:0] DRAIN_LAST = 4'd7;
  localparam logic [3:0] SLEEP_CLOCK_OFF = 4'd4;
  localparam logic [3:0] SLEEP_REQUEST_OFF = 4'd8;
  localparam logic [3:0] STEP_LAST = 4'd15;

  logic       power_good;
  logic [2:0] state_next;
  logic [3:0] step;
  logic [3:0] step_next;
  logic       drained;
  logic       closing;
  logic       events_on;
  logic       request;
  logic       down_pulse;
  logic       down_pulse_late;

  rcm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_good_sync (
    .clk      (clk),
    .async_in (n_pwr_good),
    .sync_out (power_good)
  );

  assign drained = slices_idle && spine_idle && fetch_none_outstanding && !context_serving;

  // next state
  always_comb begin
    state_next = state;
    step_next = (step == STEP_LAST) ? step : step + 1'b1;
    case (state)
      OFF: begin
        if (slices_on) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        step_next = '0;
        if (power_good) begin
          state_next = CLOCK;
        end
      end
      CLOCK: begin
        if (step == CLOCK_LAST) begin
          state_next = RELEASE;
          step_next = '0;
        end
      end
      RELEASE: begin
        if (step == RELEASE_LAST) begin
          state_next = ON;
        end
      end
      ON: begin
        if (slices_on) begin
          step_next = '0;
        end else if (step != '0) begin
          state_next = DRAIN;
          step_next = '0;
        end
      end
      DRAIN: begin
        if (!drained) begin
          step_next = '0;
        end else if (step == DRAIN_LAST) begin
          state_next = SLEEP;
          step_next = '0;
        end
      end
      default: begin
        if (step >= SLEEP_REQUEST_OFF && !power_good) begin
          state_next = OFF;
        end
      end
    endcase
  end

  // ports as in DRAIN from the cycle before it
  assign closing = state_next == DRAIN || (state_next == ON && !slices_on);
  assign events_on = state_next == ON && slices_on && event_enable;

  // state and registered outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SLEEP;
      step <= STEP_LAST;
      request <= 1'b0;
      iso_n <= 1'b0;
      slice_clock_enable <= 1'b0;
      slice_reset <= 1'b1;
      fetch_enable <= 1'b0;
      slices_released <= 1'b0;
      accesses_open <= 1'b0;
      db_open <= 1'b0;
      events_open <= 1'b0;
      cpl_forward <= 1'b0;
      cpl_discard <= 1'b0;
      ret_forward <= 1'b0;
      ret_discard <= 1'b0;
      down_pulse <= 1'b0;
      down_pulse_late <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      request <= state_next != OFF && !(state_next == SLEEP && step_next >= SLEEP_REQUEST_OFF);
      iso_n <= state_next == RELEASE || state_next == ON || state_next == DRAIN;
      slice_clock_enable <= state_next != OFF && state_next != WAKE && !(state_next == SLEEP && step_next >= SLEEP_CLOCK_OFF);
      slice_reset <= state_next != ON && state_next != DRAIN;
      fetch_enable <= state_next == ON;
      slices_released <= state_next == ON || state_next == DRAIN;
      accesses_open <= state_next == ON;
      db_open <= events_on;
      events_open <= db_open;
      cpl_forward <= events_on;
      cpl_discard <= !events_on && !closing;
      ret_forward <= events_on || (closing && !fetch_none_outstanding);
      ret_discard <= !events_on && !closing;
      down_pulse <= state == ON && state_next == DRAIN;
      down_pulse_late <= down_pulse;
    end
  end

  // Held for two cycles so that the register file on the half-rate clock sees it once.
  assign power_down_start = down_pulse || down_pulse_late;

  // The regulator stays on through scan shift and capture.
  assign n_pwr_req = request || scan_mode;

endmodule
