// Fetch side of the lane: block requests, refill input, prefetch memories, leaf heads and memory BIST
module sju_lane_fetch
  import sju_pkg::BLOCK_WIDTH, sju_pkg::RQ_WIDTH, sju_pkg::RF_WIDTH, sju_pkg::LEAVES, sju_pkg::COORD_WIDTH;
#(
  parameter int LEAF_DEPTH = sju_pkg::LEAF_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // job setup
  input  logic                          setup_valid,
  input  logic [3:0]                    setup_leaf,
  // Blocks give the fiber's extent, so only the length's word within the last block is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   setup_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BLOCK_WIDTH-1:0]        setup_blocks,
  input  logic [2:0]                    setup_offset,
  input  logic [1:0]                    setup_slot,
  input  logic                          job_clear,
  input  logic                          job_run,

  // lane ports
  output logic                          rq_valid,
  output logic [RQ_WIDTH-1:0]           rq_data,
  input  logic                          rq_credit,
  input  logic                          rf_valid,
  input  logic [RF_WIDTH-1:0]           rf_data,
  input  logic                          rf_error,
  output logic                          rf_credit,

  // leaf heads
  output logic [LEAVES-1:0]             head_valid,
  output logic [LEAVES-1:0]             head_end,
  output logic [LEAVES*COORD_WIDTH-1:0] head_coord,
  input  logic [LEAVES-1:0]             head_pop,

  output logic                          requests_idle,
  output logic                          read_error,
  output logic                          order_error,

  input  logic                          mbist_en,
  output logic                          mbist_done,
  output logic                          mbist_fail
);

  logic                     setup_empty;

  // requests
  logic [LEAVES-1:0]        leaf_stopped;
  logic [LEAVES-1:0]        slot_release;
  logic [LEAVES-1:0]        final_valid;
  logic [LEAVES-1:0][1:0]   final_slot;
  logic                     tag_valid;
  logic                     tag_pop;
  logic [3:0]               tag_leaf;
  logic [1:0]               tag_slot;
  logic                     requests_empty;

  // refill input
  logic [LEAVES-1:0]        read_ended;
  logic                     write_enable;
  logic [6:0]               write_address;
  logic [63:0]              write_data_a;
  logic [63:0]              write_data_b;
  logic                     fill_valid;
  logic [3:0]               fill_leaf;
  logic [1:0]               fill_slot;
  logic                     fill_error;
  logic                     input_empty;

  // prefetch reads
  logic [LEAVES-1:0]        room_a;
  logic [LEAVES-1:0]        room_b;
  logic [LEAVES-1:0]        leaf_closed;
  logic [LEAVES-1:0]        read_grant;
  logic [LEAVES-1:0]        read_end;
  logic [LEAVES-1:0]        pair_a_leaf;
  logic                     pair_a_first;
  logic                     pair_a_last;
  logic [1:0]               pair_a_use;
  logic [63:0]              read_data_a;
  logic [LEAVES-1:0]        pair_b_leaf;
  logic                     pair_b_first;
  logic                     pair_b_last;
  logic [1:0]               pair_b_use;
  logic [63:0]              read_data_b;

  // memory BIST
  logic                     bist_select;
  logic                     bist_read_enable;
  logic [6:0]               bist_read_address;
  logic                     bist_write_enable;
  logic [6:0]               bist_write_address;
  logic [63:0]              bist_write_data;

  assign setup_empty = (setup_blocks == '0);
  assign leaf_stopped = leaf_closed | read_ended;
  assign requests_idle = requests_empty && input_empty;

  sju_refill_requests u_requests (
    .clk          (clk),
    .rst_n        (rst_n),
    .setup_valid  (setup_valid),
    .setup_leaf   (setup_leaf),
    .setup_blocks (setup_blocks),
    .setup_slot   (setup_slot),
    .job_clear    (job_clear),
    .job_run      (job_run),
    .rq_valid     (rq_valid),
    .rq_data      (rq_data),
    .rq_credit    (rq_credit),
    .leaf_stopped (leaf_stopped),
    .slot_release (slot_release),
    .final_valid  (final_valid),
    .final_slot   (final_slot),
    .tag_valid    (tag_valid),
    .tag_pop      (tag_pop),
    .tag_leaf     (tag_leaf),
    .tag_slot     (tag_slot),
    .requests_empty (requests_empty)
  );

  sju_refill_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_clear     (job_clear),
    .rf_valid      (rf_valid),
    .rf_data       (rf_data),
    .rf_error      (rf_error),
    .rf_credit     (rf_credit),
    .tag_valid     (tag_valid),
    .tag_leaf      (tag_leaf),
    .tag_slot      (tag_slot),
    .tag_pop       (tag_pop),
    .leaf_closed   (leaf_closed),
    .read_ended    (read_ended),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b),
    .fill_valid    (fill_valid),
    .fill_leaf     (fill_leaf),
    .fill_slot     (fill_slot),
    .fill_error    (fill_error),
    .read_error    (read_error),
    .input_empty   (input_empty)
  );

  sju_prefetch u_prefetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .setup_valid        (setup_valid),
    .setup_leaf         (setup_leaf),
    .setup_length_low   (setup_length[2:0]),
    .setup_offset       (setup_offset),
    .setup_empty        (setup_empty),
    .job_clear          (job_clear),
    .fill_valid         (fill_valid),
    .fill_leaf          (fill_leaf),
    .fill_slot          (fill_slot),
    .fill_error         (fill_error),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data_a       (write_data_a),
    .write_data_b       (write_data_b),
    .final_valid        (final_valid),
    .final_slot         (final_slot),
    .slot_release       (slot_release),
    .room_a             (room_a),
    .room_b             (room_b),
    .leaf_closed        (leaf_closed),
    .read_grant         (read_grant),
    .read_end           (read_end),
    .pair_a_leaf        (pair_a_leaf),
    .pair_a_first       (pair_a_first),
    .pair_a_last        (pair_a_last),
    .pair_a_use         (pair_a_use),
    .read_data_a        (read_data_a),
    .pair_b_leaf        (pair_b_leaf),
    .pair_b_first       (pair_b_first),
    .pair_b_last        (pair_b_last),
    .pair_b_use         (pair_b_use),
    .read_data_b        (read_data_b),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  sju_leaf_heads #(
    .LEAF_DEPTH(LEAF_DEPTH)
  ) u_heads (
    .clk          (clk),
    .rst_n        (rst_n),
    .setup_valid  (setup_valid),
    .setup_leaf   (setup_leaf),
    .setup_offset (setup_offset[1:0]),
    .setup_empty  (setup_empty),
    .job_clear    (job_clear),
    .job_run      (job_run),
    .read_grant   (read_grant),
    .read_end     (read_end),
    .pair_a_leaf  (pair_a_leaf),
    .pair_a_first (pair_a_first),
    .pair_a_last  (pair_a_last),
    .pair_a_use   (pair_a_use),
    .read_data_a  (read_data_a),
    .pair_b_leaf  (pair_b_leaf),
    .pair_b_first (pair_b_first),
    .pair_b_last  (pair_b_last),
    .pair_b_use   (pair_b_use),
    .read_data_b  (read_data_b),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_coord   (head_coord),
    .head_pop     (head_pop),
    .room_a       (room_a),
    .room_b       (room_b),
    .leaf_closed  (leaf_closed),
    .order_error  (order_error)
  );

  sju_lane_bist u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .mbist_en           (mbist_en),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .read_data_a        (read_data_a),
    .read_data_b        (read_data_b),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

endmodule
