// Lane partition: fetch side, merge tree, group stage, output buffer and job control
module sju_lane #(
  parameter int LEAF_DEPTH = sju_pkg::LEAF_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            js_valid,
  input  logic [sju_pkg::JS_WIDTH-1:0]    js_data,
  output logic                            job_done,

  output logic                            rq_valid,
  output logic [sju_pkg::RQ_WIDTH-1:0]    rq_data,
  input  logic                            rq_credit,

  input  logic                            rf_valid,
  input  logic [sju_pkg::RF_WIDTH-1:0]    rf_data,
  input  logic                            rf_error,
  output logic                            rf_credit,

  output logic                            join_valid,
  input  logic                            join_ready,
  output logic [sju_pkg::JOIN_WIDTH-1:0]  join_data,

  output logic [4:0]                      st_elements,
  output logic                            st_read_error,
  output logic                            st_order_error,
  output logic                            st_range_error,
  output logic                            st_busy,

  // Scan cells and chains are inserted by the flow, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  input  logic [sju_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [sju_pkg::SCAN_CHAINS-1:0] scan_out,

  input  logic                            mbist_en,
  output logic                            mbist_done,
  output logic                            mbist_fail
);

  localparam int LEAVES = sju_pkg::LEAVES;
  localparam int JOIN_WIDTH = sju_pkg::JOIN_WIDTH;

  // job setup
  logic                  setup_valid;
  logic [3:0]            setup_leaf;
  logic [15:0]           setup_length;
  logic [13:0]           setup_blocks;
  logic [2:0]            setup_offset;
  logic [1:0]            setup_slot;
  logic                  job_clear;
  logic                  job_run;
  logic                  requests_idle;
  logic                  read_error;
  logic                  order_error;

  // leaf heads
  logic [LEAVES-1:0]     head_valid;
  logic [LEAVES-1:0]     head_end;
  logic [LEAVES*32-1:0]  head_coord;
  logic [LEAVES-1:0]     head_pop;

  // root of the tree
  logic                  root_valid;
  logic                  root_end;
  logic [31:0]           root_coord;
  logic [LEAVES-1:0]     root_mask;
  logic                  root_pop;

  // group stage and control
  logic                  merge_enable;
  logic                  intersection;
  logic [LEAVES-1:0]     active_mask;
  logic                  groups_done;
  logic                  control_valid;
  logic [JOIN_WIDTH-1:0] control_beat;
  logic                  control_taken;
  logic                  beat_valid;
  logic [JOIN_WIDTH-1:0] beat_data;
  logic                  beat_ready;
  logic                  output_empty;

  assign scan_out = '0;

  sju_lane_fetch #(
    .LEAF_DEPTH(LEAF_DEPTH)
  ) u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .setup_valid   (setup_valid),
    .setup_leaf    (setup_leaf),
    .setup_length  (setup_length),
    .setup_blocks  (setup_blocks),
    .setup_offset  (setup_offset),
    .setup_slot    (setup_slot),
    .job_clear     (job_clear),
    .job_run       (job_run),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_credit     (rq_credit),
    .rf_valid      (rf_valid),
    .rf_data       (rf_data),
    .rf_error      (rf_error),
    .rf_credit     (rf_credit),
    .head_valid    (head_valid),
    .head_end      (head_end),
    .head_coord    (head_coord),
    .head_pop      (head_pop),
    .requests_idle (requests_idle),
    .read_error    (read_error),
    .order_error   (order_error),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  sju_tree u_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_clear  (job_clear),
    .leaf_valid (head_valid),
    .leaf_end   (head_end),
    .leaf_coord (head_coord),
    .leaf_pop   (head_pop),
    .root_valid (root_valid),
    .root_end   (root_end),
    .root_coord (root_coord),
    .root_mask  (root_mask),
    .root_pop   (root_pop)
  );

  sju_group_stage u_group (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_clear     (job_clear),
    .root_valid    (root_valid),
    .root_end      (root_end),
    .root_coord    (root_coord),
    .root_mask     (root_mask),
    .root_pop      (root_pop),
    .merge_enable  (merge_enable),
    .intersection  (intersection),
    .active_mask   (active_mask),
    .groups_done   (groups_done),
    .control_valid (control_valid),
    .control_beat  (control_beat),
    .control_taken (control_taken),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .st_elements   (st_elements)
  );

  sju_lane_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (beat_valid),
    .in_data    (beat_data),
    .in_ready   (beat_ready),
    .join_valid (join_valid),
    .join_ready (join_ready),
    .join_data  (join_data),
    .empty      (output_empty)
  );

  sju_lane_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_en       (mbist_en),
    .js_valid       (js_valid),
    .js_data        (js_data),
    .job_done       (job_done),
    .setup_valid    (setup_valid),
    .setup_leaf     (setup_leaf),
    .setup_length   (setup_length),
    .setup_blocks   (setup_blocks),
    .setup_offset   (setup_offset),
    .setup_slot     (setup_slot),
    .job_clear      (job_clear),
    .job_run        (job_run),
    .requests_idle  (requests_idle),
    .read_error     (read_error),
    .order_error    (order_error),
    .merge_enable   (merge_enable),
    .intersection   (intersection),
    .active_mask    (active_mask),
    .groups_done    (groups_done),
    .control_valid  (control_valid),
    .control_beat   (control_beat),
    .control_taken  (control_taken),
    .stage_valid    (beat_valid),
    .output_empty   (output_empty),
    .st_read_error  (st_read_error),
    .st_order_error (st_order_error),
    .st_range_error (st_range_error),
    .st_busy        (st_busy)
  );

`ifndef SYNTHESIS
  // Refill input check: a beat lands in a tagged, empty entry. It starts once the lane has
  // been held in reset for four cycles, and stops with the scan enable until the next such
  // reset, because the registers then hold shifted patterns: in the first lane pulse of a
  // frame the top's registers have already shifted. Before the first reset, in a
  // gate-level run from a random start, the reset and the refill bus come from the top's
  // unreset registers for up to three cycles. It stands at the module's end, outside
  // synthesis, so that the netlist does not move.
  int unsigned check_reset_cycles = 0;
  bit check_armed = 1'b0;
  always @(posedge u_fetch.u_input.clk) begin
    if (scan_en) begin
      check_reset_cycles <= 0;
      check_armed <= 1'b0;
    end else if (!u_fetch.u_input.rst_n) begin
      check_reset_cycles <= check_reset_cycles + 1;
      if (check_reset_cycles >= 3) begin
        check_armed <= 1'b1;
      end
    end else begin
      check_reset_cycles <= 0;
    end
  end

  always @(posedge u_fetch.u_input.clk) begin
    if (check_armed && !scan_en && u_fetch.u_input.rst_n && u_fetch.u_input.rf_valid) begin
      assert (u_fetch.u_input.entry_tagged[u_fetch.u_input.write_pointer]
              && !u_fetch.u_input.entry_valid[u_fetch.u_input.write_pointer]);
    end
  end
`endif

endmodule
