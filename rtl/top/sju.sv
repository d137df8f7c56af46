// Linden-SJU sparse-fiber join unit, top level.
// Four lanes merge the fibers of each job. The top holds the descriptor queue, the
// fetch engine with its AXI4 read master, the return buffer with the west and east
// refill buses, and the registers, counters, test control and BIST. Handshake
// outputs are forced low by their domain's raw reset pin in the same cycle.
module sju
  import sju_pkg::*;
(
  input  logic                   clk,
  input  logic                   lite_clk,
  input  logic                   rst_n,
  input  logic                   lite_rst_n,

  // descriptors
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [127:0]           desc_data,

  // AXI4 read master
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [47:0]            m_axi_araddr,
  output logic [1:0]             m_axi_arid,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rid,
  input  logic [1:0]             m_axi_rresp,

  // join streams
  output logic                   join0_valid,
  input  logic                   join0_ready,
  output logic [JOIN_WIDTH-1:0]  join0_data,
  output logic                   join1_valid,
  input  logic                   join1_ready,
  output logic [JOIN_WIDTH-1:0]  join1_data,
  output logic                   join2_valid,
  input  logic                   join2_ready,
  output logic [JOIN_WIDTH-1:0]  join2_data,
  output logic                   join3_valid,
  input  logic                   join3_ready,
  output logic [JOIN_WIDTH-1:0]  join3_data,

  // AXI4-Lite slave
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   scan_frame,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  localparam int AR_QUEUE_DEPTH = 6;

  // clocks and resets
  logic       gated_clk_top;
  logic [3:0] gated_clk_lane;
  logic       lite_gated_clk;
  logic       core_rst_n;
  logic       lite_rst_sync_n;
  logic       scan_enable;
  logic       bist_mode;

  sju_test_ctrl u_test_ctrl (
    .clk             (clk),
    .lite_clk        (lite_clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mbist_en        (mbist_en),
    .gated_clk_top   (gated_clk_top),
    .gated_clk_lane  (gated_clk_lane),
    .lite_gated_clk  (lite_gated_clk),
    .core_rst_n      (core_rst_n),
    .lite_rst_sync_n (lite_rst_sync_n),
    .scan_enable     (scan_enable),
    .scan_frame      (scan_frame),
    .bist_mode       (bist_mode)
  );

  // lane resets
  logic [3:0] lane_rst_n;

  always_ff @(posedge gated_clk_top) begin
    lane_rst_n <= {4{core_rst_n}};
  end

  // lane ports
  logic [3:0]                 lane_js_valid;
  logic [3:0][JS_WIDTH-1:0]   lane_js_data;
  logic [3:0]                 lane_job_done;
  logic [3:0]                 lane_rq_valid;
  logic [3:0][RQ_WIDTH-1:0]   lane_rq_data;
  logic [3:0]                 lane_rq_credit;
  logic [3:0]                 lane_rf_valid;
  logic [1:0][RF_WIDTH-1:0]   side_rf_data;
  logic [1:0]                 side_rf_error;
  logic [3:0]                 lane_rf_credit;
  logic [3:0]                 lane_join_valid;
  logic [3:0]                 lane_join_ready;
  logic [3:0][JOIN_WIDTH-1:0] lane_join_data;
  logic [3:0][4:0]            lane_st_elements;
  logic [3:0]                 lane_st_read_error;
  logic [3:0]                 lane_st_order_error;
  logic [3:0]                 lane_st_range_error;
  logic [3:0]                 lane_st_busy;
  logic                       lane_mbist_en;
  logic [3:0]                 lane_mbist_done;
  logic [3:0]                 lane_mbist_fail;

  // Chains enter at lane 3 and leave at the top. The flow stitches the top's own
  // segment and the lockup latches, so lane 0's segment end is left open here.
  logic [SCAN_CHAINS-1:0] lane3_scan_out;
  logic [SCAN_CHAINS-1:0] lane2_scan_out;
  logic [SCAN_CHAINS-1:0] lane1_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] lane0_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  sju_lane u_lane0 (
    .clk            (gated_clk_lane[0]),
    .rst_n          (lane_rst_n[0]),
    .js_valid       (lane_js_valid[0]),
    .js_data        (lane_js_data[0]),
    .job_done       (lane_job_done[0]),
    .rq_valid       (lane_rq_valid[0]),
    .rq_data        (lane_rq_data[0]),
    .rq_credit      (lane_rq_credit[0]),
    .rf_valid       (lane_rf_valid[0]),
    .rf_data        (side_rf_data[0]),
    .rf_error       (side_rf_error[0]),
    .rf_credit      (lane_rf_credit[0]),
    .join_valid     (lane_join_valid[0]),
    .join_ready     (lane_join_ready[0]),
    .join_data      (lane_join_data[0]),
    .st_elements    (lane_st_elements[0]),
    .st_read_error  (lane_st_read_error[0]),
    .st_order_error (lane_st_order_error[0]),
    .st_range_error (lane_st_range_error[0]),
    .st_busy        (lane_st_busy[0]),
    .scan_en        (scan_enable),
    .scan_in        (lane1_scan_out),
    .scan_out       (lane0_scan_out),
    .mbist_en       (lane_mbist_en),
    .mbist_done     (lane_mbist_done[0]),
    .mbist_fail     (lane_mbist_fail[0])
  );

  sju_lane u_lane1 (
    .clk            (gated_clk_lane[1]),
    .rst_n          (lane_rst_n[1]),
    .js_valid       (lane_js_valid[1]),
    .js_data        (lane_js_data[1]),
    .job_done       (lane_job_done[1]),
    .rq_valid       (lane_rq_valid[1]),
    .rq_data        (lane_rq_data[1]),
    .rq_credit      (lane_rq_credit[1]),
    .rf_valid       (lane_rf_valid[1]),
    .rf_data        (side_rf_data[0]),
    .rf_error       (side_rf_error[0]),
    .rf_credit      (lane_rf_credit[1]),
    .join_valid     (lane_join_valid[1]),
    .join_ready     (lane_join_ready[1]),
    .join_data      (lane_join_data[1]),
    .st_elements    (lane_st_elements[1]),
    .st_read_error  (lane_st_read_error[1]),
    .st_order_error (lane_st_order_error[1]),
    .st_range_error (lane_st_range_error[1]),
    .st_busy        (lane_st_busy[1]),
    .scan_en        (scan_enable),
    .scan_in        (lane2_scan_out),
    .scan_out       (lane1_scan_out),
    .mbist_en       (lane_mbist_en),
    .mbist_done     (lane_mbist_done[1]),
    .mbist_fail     (lane_mbist_fail[1])
  );

  sju_lane u_lane2 (
    .clk            (gated_clk_lane[2]),
    .rst_n          (lane_rst_n[2]),
    .js_valid       (lane_js_valid[2]),
    .js_data        (lane_js_data[2]),
    .job_done       (lane_job_done[2]),
    .rq_valid       (lane_rq_valid[2]),
    .rq_data        (lane_rq_data[2]),
    .rq_credit      (lane_rq_credit[2]),
    .rf_valid       (lane_rf_valid[2]),
    .rf_data        (side_rf_data[1]),
    .rf_error       (side_rf_error[1]),
    .rf_credit      (lane_rf_credit[2]),
    .join_valid     (lane_join_valid[2]),
    .join_ready     (lane_join_ready[2]),
    .join_data      (lane_join_data[2]),
    .st_elements    (lane_st_elements[2]),
    .st_read_error  (lane_st_read_error[2]),
    .st_order_error (lane_st_order_error[2]),
    .st_range_error (lane_st_range_error[2]),
    .st_busy        (lane_st_busy[2]),
    .scan_en        (scan_enable),
    .scan_in        (lane3_scan_out),
    .scan_out       (lane2_scan_out),
    .mbist_en       (lane_mbist_en),
    .mbist_done     (lane_mbist_done[2]),
    .mbist_fail     (lane_mbist_fail[2])
  );

  sju_lane u_lane3 (
    .clk            (gated_clk_lane[3]),
    .rst_n          (lane_rst_n[3]),
    .js_valid       (lane_js_valid[3]),
    .js_data        (lane_js_data[3]),
    .job_done       (lane_job_done[3]),
    .rq_valid       (lane_rq_valid[3]),
    .rq_data        (lane_rq_data[3]),
    .rq_credit      (lane_rq_credit[3]),
    .rf_valid       (lane_rf_valid[3]),
    .rf_data        (side_rf_data[1]),
    .rf_error       (side_rf_error[1]),
    .rf_credit      (lane_rf_credit[3]),
    .join_valid     (lane_join_valid[3]),
    .join_ready     (lane_join_ready[3]),
    .join_data      (lane_join_data[3]),
    .st_elements    (lane_st_elements[3]),
    .st_read_error  (lane_st_read_error[3]),
    .st_order_error (lane_st_order_error[3]),
    .st_range_error (lane_st_range_error[3]),
    .st_busy        (lane_st_busy[3]),
    .scan_en        (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (lane3_scan_out),
    .mbist_en       (lane_mbist_en),
    .mbist_done     (lane_mbist_done[3]),
    .mbist_fail     (lane_mbist_fail[3])
  );

  // join streams, wired straight through
  logic [3:0] join_valid;
  logic [3:0] join_ready;

  assign join_valid = lane_join_valid & {4{rst_n}};
  assign join_ready = {join3_ready, join2_ready, join1_ready, join0_ready};
  assign lane_join_ready = join_ready;

  assign join0_valid = join_valid[0];
  assign join1_valid = join_valid[1];
  assign join2_valid = join_valid[2];
  assign join3_valid = join_valid[3];
  assign join0_data = lane_join_data[0];
  assign join1_data = lane_join_data[1];
  assign join2_data = lane_join_data[2];
  assign join3_data = lane_join_data[3];

  // descriptor queue
  logic         fetch_read;
  logic [7:0]   fetch_row;
  logic [42:0]  fetch_base;
  logic         desc_ready_q;
  logic [2:0]   jobs_held;
  logic         job_retired;
  logic         desc_bist_select;
  logic         desc_bist_enable;
  logic         desc_bist_write_enable;
  logic [7:0]   desc_bist_address;
  logic [127:0] desc_bist_write_data;
  logic [127:0] desc_read_data;

  sju_desc_queue u_desc_queue (
    .clk               (gated_clk_top),
    .rst_n             (core_rst_n),
    .bist_mode         (bist_mode),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready_q),
    .desc_data         (desc_data),
    .fetch_read        (fetch_read),
    .fetch_row         (fetch_row),
    .fetch_base        (fetch_base),
    .js_valid          (lane_js_valid),
    .js_data           (lane_js_data),
    .job_done          (lane_job_done),
    .jobs_held         (jobs_held),
    .job_retired       (job_retired),
    .bist_select       (desc_bist_select),
    .bist_enable       (desc_bist_enable),
    .bist_write_enable (desc_bist_write_enable),
    .bist_address      (desc_bist_address),
    .bist_write_data   (desc_bist_write_data),
    .bist_read_data    (desc_read_data)
  );

  assign desc_ready = desc_ready_q && rst_n;

  // fetch engine and AXI4 read master
  logic        read_valid;
  logic [42:0] read_block;
  logic [1:0]  read_lane;
  logic        read_freed;
  logic [3:0]  ring_credit;
  logic        arvalid_q;
  logic        rready_q;

  sju_fetch_engine #(
    .AR_QUEUE_DEPTH (AR_QUEUE_DEPTH)
  ) u_fetch_engine (
    .clk           (gated_clk_top),
    .rst_n         (core_rst_n),
    .rq_valid      (lane_rq_valid),
    .rq_data       (lane_rq_data),
    .rq_credit     (lane_rq_credit),
    .ring_credit   (ring_credit),
    .fetch_read    (fetch_read),
    .fetch_row     (fetch_row),
    .fetch_base    (fetch_base),
    .request_valid (read_valid),
    .request_block (read_block),
    .request_lane  (read_lane),
    .request_freed (read_freed)
  );

  logic         beat_valid;
  logic [1:0]   beat_lane;
  logic [255:0] beat_data;
  logic         beat_error;

  sju_axi_read #(
    .QUEUE_DEPTH (AR_QUEUE_DEPTH)
  ) u_axi_read (
    .clk           (gated_clk_top),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .request_valid (read_valid),
    .request_block (read_block),
    .request_lane  (read_lane),
    .request_freed (read_freed),
    .m_axi_arvalid (arvalid_q),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (rready_q),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .beat_valid    (beat_valid),
    .beat_lane     (beat_lane),
    .beat_data     (beat_data),
    .beat_error    (beat_error)
  );

  assign m_axi_arvalid = arvalid_q && rst_n;
  assign m_axi_rready = rready_q && rst_n;

  // return buffer
  logic [3:0]          drain_ready;
  logic [3:0]          drain_grant;
  logic [3:0][255:0]   drain_data;
  logic [3:0]          drain_error;
  logic                return_bist_select;
  logic                return_bist_enable;
  logic                return_bist_write_enable;
  logic [5:0]          return_bist_address;
  logic [255:0]        return_bist_write_data;

  sju_return_buffer u_return_buffer (
    .clk               (gated_clk_top),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid),
    .beat_lane         (beat_lane),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .drain_ready       (drain_ready),
    .drain_grant       (drain_grant),
    .drain_data        (drain_data),
    .drain_error       (drain_error),
    .ring_credit       (ring_credit),
    .bist_select       (return_bist_select),
    .bist_enable       (return_bist_enable),
    .bist_write_enable (return_bist_write_enable),
    .bist_address      (return_bist_address),
    .bist_write_data   (return_bist_write_data)
  );

  // refill buses, west for lanes 0 and 1, east for lanes 2 and 3
  sju_refill_bus u_refill_west (
    .clk         (gated_clk_top),
    .rst_n       (core_rst_n),
    .drain_ready (drain_ready[1:0]),
    .drain_grant (drain_grant[1:0]),
    .drain_data  (drain_data[1:0]),
    .drain_error (drain_error[1:0]),
    .rf_credit   (lane_rf_credit[1:0]),
    .rf_valid    (lane_rf_valid[1:0]),
    .rf_data     (side_rf_data[0]),
    .rf_error    (side_rf_error[0])
  );

  sju_refill_bus u_refill_east (
    .clk         (gated_clk_top),
    .rst_n       (core_rst_n),
    .drain_ready (drain_ready[3:2]),
    .drain_grant (drain_grant[3:2]),
    .drain_data  (drain_data[3:2]),
    .drain_error (drain_error[3:2]),
    .rf_credit   (lane_rf_credit[3:2]),
    .rf_valid    (lane_rf_valid[3:2]),
    .rf_data     (side_rf_data[1]),
    .rf_error    (side_rf_error[1])
  );

  // memory BIST
  sju_top_bist u_top_bist (
    .clk                      (gated_clk_top),
    .rst_n                    (core_rst_n),
    .bist_mode                (bist_mode),
    .lane_mbist_en            (lane_mbist_en),
    .lane_mbist_done          (lane_mbist_done),
    .lane_mbist_fail          (lane_mbist_fail),
    .return_bist_select       (return_bist_select),
    .return_bist_enable       (return_bist_enable),
    .return_bist_write_enable (return_bist_write_enable),
    .return_bist_address      (return_bist_address),
    .return_bist_write_data   (return_bist_write_data),
    .return_read_data         (drain_data),
    .desc_bist_select         (desc_bist_select),
    .desc_bist_enable         (desc_bist_enable),
    .desc_bist_write_enable   (desc_bist_write_enable),
    .desc_bist_address        (desc_bist_address),
    .desc_bist_write_data     (desc_bist_write_data),
    .desc_read_data           (desc_read_data),
    .mbist_done               (mbist_done),
    .mbist_fail               (mbist_fail)
  );

  // lane status and counters
  logic [3:0]  lane_busy;
  logic [3:0]  group_beat;
  logic [31:0] count_jobs;
  logic [31:0] count_elements;
  logic [31:0] count_beats;
  logic [31:0] count_busy_cycles;
  logic        event_job_retired;
  logic [3:0]  event_read_error;
  logic [3:0]  event_order_error;
  logic [3:0]  event_range_error;

  always_ff @(posedge gated_clk_top) begin
    if (!core_rst_n) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= lane_st_busy;
    end
  end

  // A beat counts from the lane's own valid, not the pin's, which the raw reset gates:
  // the counter registers would otherwise take the asynchronous reset pin as data. The
  // two differ only between the reset pin falling and the synchronized reset clearing
  // the counters.
  for (genvar lane = 0; lane < 4; lane++) begin : g_group_beat
    assign group_beat[lane] = lane_join_valid[lane] && join_ready[lane]
                              && (lane_join_data[lane][JOIN_MASK_MSB:JOIN_MASK_LSB] != '0);
  end

  sju_counters u_counters (
    .clk               (gated_clk_top),
    .rst_n             (core_rst_n),
    .lane_elements     (lane_st_elements),
    .lane_busy         (lane_busy),
    .group_beat        (group_beat),
    .job_retired       (job_retired),
    .lane_read_error   (lane_st_read_error),
    .lane_order_error  (lane_st_order_error),
    .lane_range_error  (lane_st_range_error),
    .count_jobs        (count_jobs),
    .count_elements    (count_elements),
    .count_beats       (count_beats),
    .count_busy_cycles (count_busy_cycles),
    .event_job_retired (event_job_retired),
    .event_read_error  (event_read_error),
    .event_order_error (event_order_error),
    .event_range_error (event_range_error)
  );

  // registers, whose ready and valid outputs are gated by the raw lite reset inside
  sju_regs u_regs (
    .clk               (lite_gated_clk),
    .rst_n             (lite_rst_sync_n),
    .lite_rst_pin_n    (lite_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .irq               (irq),
    .status_jobs_held  (jobs_held),
    .status_lane_busy  (lane_busy),
    .status_bist_done  (mbist_done),
    .status_bist_fail  (mbist_fail),
    .count_jobs        (count_jobs),
    .count_elements    (count_elements),
    .count_beats       (count_beats),
    .count_busy_cycles (count_busy_cycles),
    .event_job_retired (event_job_retired),
    .event_read_error  (event_read_error),
    .event_order_error (event_order_error),
    .event_range_error (event_range_error)
  );

endmodule
