// Job control of the lane.
// The 16 setup beats of a job pass two registers on their way to the fetch
// side, so job_clear reaches it one cycle ahead of leaf 0's setup. After leaf
// 15 we raise job_run, send the header, let the group stage merge, and send the
// terminator once the root shows its end entry and every requested block has
// returned, so the terminator's error flags are final. job_done follows when
// the terminator has left the output buffer.
module sju_lane_control
  import sju_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_en,

  input  logic                  js_valid,
  input  logic [JS_WIDTH-1:0]   js_data,
  output logic                  job_done,

  output logic                  setup_valid,
  output logic [3:0]            setup_leaf,
  output logic [15:0]           setup_length,
  output logic [13:0]           setup_blocks,
  output logic [2:0]            setup_offset,
  output logic [1:0]            setup_slot,
  output logic                  job_clear,
  output logic                  job_run,
  input  logic                  requests_idle,
  input  logic                  read_error,
  input  logic                  order_error,

  output logic                  merge_enable,
  output logic                  intersection,
  output logic [LEAVES-1:0]     active_mask,
  input  logic                  groups_done,
  output logic                  control_valid,
  output logic [JOIN_WIDTH-1:0] control_beat,
  input  logic                  control_taken,
  input  logic                  stage_valid,
  input  logic                  output_empty,

  output logic                  st_read_error,
  output logic                  st_order_error,
  output logic                  st_range_error,
  output logic                  st_busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    HEADER,
    MERGE,
    DRAIN
  } state_t;

  state_t              state;
  logic                capture_valid;
  logic [JS_WIDTH-1:0] capture_beat;
  logic [JS_WIDTH-1:0] setup_beat;
  logic [1:0]          slot;
  logic                read_flag;
  logic                order_flag;
  logic                range_flag;
  logic                last_setup;
  logic                idle;

  // setup beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      setup_valid <= 1'b0;
    end else begin
      capture_valid <= js_valid && !mbist_en;
      setup_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (js_valid) begin
      capture_beat <= js_data;
    end
    if (capture_valid) begin
      setup_beat <= capture_beat;
    end
  end

  assign setup_leaf = setup_beat[JS_LEAF_MSB:JS_LEAF_LSB];
  assign setup_length = setup_beat[JS_LENGTH_MSB:JS_LENGTH_LSB];
  assign setup_blocks = setup_beat[JS_BLOCKS_MSB:JS_BLOCKS_LSB];
  assign setup_offset = setup_beat[JS_OFFSET_MSB:JS_OFFSET_LSB];
  assign setup_slot = setup_beat[JS_SLOT_MSB:JS_SLOT_LSB];
  assign last_setup = setup_valid && (setup_leaf == 4'd15);

  // job fields
  always_ff @(posedge clk) begin
    if (setup_valid) begin
      active_mask[setup_leaf] <= setup_beat[JS_ACTIVE];
      intersection <= setup_beat[JS_OP];
      slot <= setup_slot;
    end
  end

  // requests_idle is taken through a flop, because control_valid steers all
  // 304 bits of the group stage's input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= requests_idle;
    end
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      job_clear <= 1'b0;
      job_run <= 1'b0;
      job_done <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      job_clear <= 1'b0;
      job_done <= 1'b0;
      case (state)
        IDLE: begin
          if (js_valid && !mbist_en) begin
            state <= SETUP;
            job_clear <= 1'b1;
            st_busy <= 1'b1;
          end
        end
        SETUP: begin
          if (last_setup) begin
            state <= HEADER;
            job_run <= 1'b1;
          end
        end
        HEADER: begin
          if (control_taken) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (control_taken) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!stage_valid && output_empty && idle) begin
            state <= IDLE;
            job_run <= 1'b0;
            job_done <= 1'b1;
            st_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The only control beat sent while merging is the terminator.
  assign merge_enable = (state == MERGE);
  assign control_valid = (state == HEADER) || (merge_enable && groups_done && idle);

  // error flags
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      read_flag <= 1'b0;
      order_flag <= 1'b0;
      range_flag <= 1'b0;
      st_read_error <= 1'b0;
      st_order_error <= 1'b0;
      st_range_error <= 1'b0;
    end else begin
      st_read_error <= read_error && !read_flag;
      st_order_error <= order_error && !order_flag;
      st_range_error <= setup_valid && setup_beat[JS_RANGE_ERROR] && !range_flag;
      if (read_error) begin
        read_flag <= 1'b1;
      end
      if (order_error) begin
        order_flag <= 1'b1;
      end
      if (setup_valid && setup_beat[JS_RANGE_ERROR]) begin
        range_flag <= 1'b1;
      end
    end
  end

  // Header and terminator share one format. A flag raised in the cycle the
  // terminator is taken still goes into it.
  always_comb begin
    control_beat = '0;
    control_beat[JOIN_KIND] = merge_enable ? JOIN_KIND_TERMINATOR : JOIN_KIND_HEADER;
    control_beat[JOIN_OP] = intersection;
    control_beat[JOIN_ACTIVE_MSB:JOIN_ACTIVE_LSB] = active_mask;
    control_beat[JOIN_READ_ERROR] = merge_enable && (read_flag || read_error);
    control_beat[JOIN_ORDER_ERROR] = merge_enable && (order_flag || order_error);
    control_beat[JOIN_RANGE_ERROR] = range_flag;
    control_beat[JOIN_SLOT_MSB:JOIN_SLOT_LSB] = slot;
  end

endmodule
