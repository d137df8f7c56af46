// Reset synchronizers, group clock gates and the scan shift and capture sequence.
// In functional and BIST operation every group gate passes clk. With test_mode high, a rise
// of the synchronized scan_en starts a shift of eight settling cycles followed by frames of
// five pulses (top, lane0 to lane3, one a cycle). After the enable falls the shift ends with
// its frame, and eight idle cycles later one capture pulse reaches all five groups.
module sju_test_ctrl (
  input  logic       clk,
  input  logic       lite_clk,
  input  logic       rst_n,
  input  logic       lite_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       mbist_en,
  output logic       gated_clk_top,
  output logic [3:0] gated_clk_lane,
  output logic       lite_gated_clk,
  output logic       core_rst_n,
  output logic       lite_rst_sync_n,
  output logic       scan_enable,
  output logic       scan_frame,
  output logic       bist_mode
);

  localparam int GROUPS = 5;
  localparam logic [2:0] SETTLE_LAST = 3'd7;
  localparam logic [GROUPS-1:0] PHASE_TOP = 5'b00001;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SHIFT,
    DRAIN,
    CAPTURE
  } sequence_state_t;

  // reset synchronizers, bypassed by the pins in test mode
  logic core_rst_synchronized_n;
  logic lite_rst_synchronized_n;

  sju_sync2 u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_synchronized_n)
  );

  sju_sync2 u_lite_rst_sync (
    .clk (lite_clk),
    .d   (lite_rst_n),
    .q   (lite_rst_synchronized_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_rst_synchronized_n;
  assign lite_rst_sync_n = test_mode ? lite_rst_n : lite_rst_synchronized_n;

  // scan enable synchronizer
  logic scan_en_sync;

  sju_sync2 u_scan_en_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // sequence state
  sequence_state_t state;
  sequence_state_t state_next;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic [GROUPS-1:0] phase;
  logic [GROUPS-1:0] phase_next;
  logic              fall_seen;
  logic [GROUPS-1:0] gate_enable;

  always_comb begin
    state_next = state;
    count_next = count + 1'b1;
    phase_next = phase;
    case (state)
      IDLE: begin
        count_next = '0;
        if (scan_en_sync) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (count == SETTLE_LAST) begin
          state_next = SHIFT;
          phase_next = PHASE_TOP;
        end
      end
      SHIFT: begin
        count_next = '0;
        phase_next = {phase[GROUPS-2:0], phase[GROUPS-1]};
        if (phase[GROUPS-1] && (fall_seen || !scan_en_sync)) begin
          state_next = DRAIN;
          phase_next = '0;
        end
      end
      DRAIN: begin
        if (count == SETTLE_LAST) begin
          state_next = CAPTURE;
        end
      end
      default: begin
        count_next = '0;
        state_next = IDLE;
      end
    endcase
  end

  // The sequencer runs on the ungated clock and is never scanned, because a shift through
  // it would move the phase. Reset and functional operation keep every gate open so that
  // synchronous resets see clock edges.
  always_ff @(posedge clk) begin
    if (!test_mode || !core_rst_n) begin
      state <= IDLE;
      count <= '0;
      phase <= '0;
      fall_seen <= 1'b0;
      gate_enable <= '1;
      scan_enable <= 1'b0;
      scan_frame <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      phase <= phase_next;
      if (state == IDLE) begin
        fall_seen <= 1'b0;
      end else if (!scan_en_sync) begin
        fall_seen <= 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        gate_enable[g] <= ((state_next == SHIFT) && phase_next[g]) || (state_next == CAPTURE);
      end
      scan_enable <= (state == SETTLE) || (state == SHIFT);
      scan_frame <= (state == SHIFT) && phase[0];
    end
  end

  // group clock gates
  sju_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (gated_clk_top)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_gate
    sju_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[lane+1]),
      .test_enable (1'b0),
      .gated_clk   (gated_clk_lane[lane])
    );
  end

  // register clock, the top's shift clock in test mode
  sju_clock_mux u_lite_clock_mux (
    .clk0    (lite_clk),
    .clk1    (gated_clk_top),
    .select  (test_mode),
    .clk_out (lite_gated_clk)
  );

  // BIST mode, taken while the core is in reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_mode <= mbist_en;
    end
  end

endmodule
