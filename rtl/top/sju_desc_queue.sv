// Descriptor queue: four job slots in the 256x128 macro, job setup and retirement.
// Slot j holds its 64 descriptor beats in rows 64j to 64j+63 and becomes runnable
// with its last beat. A lane gets the 16 setup beats of its next job once it has
// reported job_done for the previous one, and a slot is freed when all four lanes
// are done with it. The single macro port serves fetch reads first, then setup
// reads, then descriptor writes, and a read claims the port a cycle early so that
// desc_ready drops in time.
module sju_desc_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  // descriptor port
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [127:0]     desc_data,

  // fetch engine reads
  input  logic             fetch_read,
  input  logic [7:0]       fetch_row,
  output logic [42:0]      fetch_base,

  // lanes
  output logic [3:0]       js_valid,
  output logic [3:0][41:0] js_data,
  input  logic [3:0]       job_done,

  // status
  output logic [2:0]       jobs_held,
  output logic             job_retired,

  // BIST access
  input  logic             bist_select,
  input  logic             bist_enable,
  input  logic             bist_write_enable,
  input  logic [7:0]       bist_address,
  input  logic [127:0]     bist_write_data,
  output logic [127:0]     bist_read_data
);

  import sju_pkg::*;

  // job slots
  // desc_valid reaches only the macro enables and desc_ready. The slot bookkeeping
  // counts a beat in the cycle of its macro write, one cycle after it was accepted.
  logic        desc_ready_q;
  logic        accept;
  logic        mem_write_q;
  logic [65:2] mem_write_data_q;
  logic [7:0]  written_row;
  logic [7:0]  next_row;
  logic [1:0]  oldest_slot;
  logic [2:0]  held;
  logic [3:0]  slot_full;
  logic [3:0]  slot_op;
  logic [3:0]  slot_done [4];
  logic        job_complete;
  logic        retire;

  assign accept = desc_valid && desc_ready_q;
  assign next_row = written_row + 8'(mem_write_q);
  assign job_complete = mem_write_q && (written_row[5:0] == 6'd63);
  assign retire = slot_full[oldest_slot] && (slot_done[oldest_slot] == 4'b1111);

  // lane progress
  logic [3:0] job_done_q;
  logic [3:0] lane_free;
  logic [1:0] lane_next_slot [4];
  logic [1:0] lane_job_slot [4];
  logic [3:0] lane_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done_q <= '0;
    end else begin
      job_done_q <= job_done;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_waiting[lane] = lane_free[lane] && slot_full[lane_next_slot[lane]]
                           && !slot_done[lane_next_slot[lane]][lane];
    end
  end

  // setup engine, one lane at a time
  logic       setup_busy;
  logic [1:0] setup_lane;
  logic [1:0] setup_slot;
  logic [3:0] setup_leaf;
  logic [1:0] setup_last_lane;
  logic       setup_grant;
  logic       setup_start;
  logic [1:0] setup_pick;
  logic [1:0] candidate;

  assign setup_grant = setup_busy && !fetch_read;

  // The lane after the last one served comes first.
  always_comb begin
    setup_start = 1'b0;
    setup_pick = 2'd0;
    candidate = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      candidate = setup_last_lane + 2'(step);
      if (lane_waiting[candidate] && !setup_busy) begin
        setup_start = 1'b1;
        setup_pick = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_lane <= 2'd0;
      setup_slot <= 2'd0;
      setup_leaf <= 4'd0;
      setup_last_lane <= 2'd3;
    end else if (setup_start) begin
      setup_busy <= 1'b1;
      setup_lane <= setup_pick;
      setup_slot <= lane_next_slot[setup_pick];
      setup_leaf <= 4'd0;
      setup_last_lane <= setup_pick;
    end else if (setup_grant) begin
      setup_leaf <= setup_leaf + 4'd1;
      if (setup_leaf == 4'd15) begin
        setup_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_free <= 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        lane_next_slot[lane] <= 2'd0;
        lane_job_slot[lane] <= 2'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (setup_start && (setup_pick == 2'(lane))) begin
          lane_free[lane] <= 1'b0;
          lane_next_slot[lane] <= lane_next_slot[lane] + 2'd1;
          lane_job_slot[lane] <= lane_next_slot[lane];
        end else if (job_done_q[lane]) begin
          lane_free[lane] <= 1'b1;
        end
      end
    end
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_row <= 8'd0;
      oldest_slot <= 2'd0;
      held <= 3'd0;
      slot_full <= '0;
      job_retired <= 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        slot_done[slot] <= '0;
      end
    end else begin
      written_row <= next_row;
      if (job_complete) begin
        slot_full[written_row[7:6]] <= 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (job_done_q[lane]) begin
          slot_done[lane_job_slot[lane]][lane] <= 1'b1;
        end
      end
      if (retire) begin
        slot_full[oldest_slot] <= 1'b0;
        slot_done[oldest_slot] <= '0;
        oldest_slot <= oldest_slot + 2'd1;
      end
      held <= held + 3'(job_complete) - 3'(retire);
      job_retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_write_q && (written_row[5:0] == 6'd0)) begin
      slot_op[written_row[7:6]] <= mem_write_data_q[DESC_OP];
    end
  end

  assign jobs_held = held;

  // next desc_ready
  // The job count is corrected for the beat in the macro stage and for a retirement
  // now, and the accept of a job's last beat in this cycle is added at the end.
  logic [2:0] held_soon;
  logic       ready_unless_last;
  logic       full_after_last;

  assign held_soon = held + 3'(job_complete) - 3'(retire);
  assign ready_unless_last = !bist_mode && !fetch_read && !setup_busy && (held_soon != 3'd4);
  assign full_after_last = (held_soon == 3'd3) && (next_row[5:0] == 6'd63);

  // port claim, a cycle ahead of the macro access
  logic       read_valid_q;
  logic       read_setup_q;
  logic [7:0] read_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_setup_q <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      read_valid_q <= fetch_read || setup_busy;
      read_setup_q <= setup_grant;
      desc_ready_q <= ready_unless_last && !(accept && full_after_last);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_row_q <= fetch_row;
    end else if (setup_busy) begin
      read_row_q <= {setup_slot, setup_lane, setup_leaf};
    end
  end

  assign desc_ready = desc_ready_q;

  // macro inputs
  // A claimed read and an accepted beat never meet here, because desc_ready was low
  // in every cycle with a claim.
  logic         mem_enable_q;
  logic         mem_setup_q;
  logic [7:0]   mem_address_q;
  logic [127:0] mem_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_setup_q <= 1'b0;
    end else begin
      mem_enable_q <= read_valid_q || accept;
      mem_write_q <= accept;
      mem_setup_q <= read_setup_q;
    end
  end

  always_ff @(posedge clk) begin
    mem_address_q <= read_valid_q ? read_row_q : next_row;
  end

  // Only base[47:2], length and active are stored. The op is kept per slot and
  // the other bits are ignored, so they are written as zero. The data flops take
  // the pins in every cycle, so no gate sits in front of them.
  always_ff @(posedge clk) begin
    mem_write_data_q <= desc_data[DESC_OP:2];
  end

  // reserved bits and base[1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] desc_data_unused;
  assign desc_data_unused = {desc_data[127:66], desc_data[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  sju_ram_256x128 u_ram (
    .clk               (clk),
    .enable            (mem_enable_q),
    .write_enable      (mem_write_q),
    .address           (mem_address_q),
    .write_data        ({63'd0, mem_write_data_q[DESC_ACTIVE:2], 2'd0}),
    .read_data         (mem_read_data),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  assign bist_read_data = mem_read_data;

  // read data capture
  logic        macro_valid_q;
  logic        macro_setup_q;
  logic [7:0]  macro_row_q;
  logic        data_setup_q;
  logic [7:0]  data_row_q;
  logic [64:2] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid_q <= 1'b0;
      macro_setup_q <= 1'b0;
      data_setup_q <= 1'b0;
    end else begin
      macro_valid_q <= mem_enable_q && !mem_write_q;
      macro_setup_q <= mem_setup_q;
      data_setup_q <= macro_setup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_enable_q && !mem_write_q) begin
      macro_row_q <= mem_address_q;
    end
    if (macro_valid_q) begin
      data_q <= mem_read_data[DESC_ACTIVE:2];
      data_row_q <= macro_row_q;
    end
  end

  assign fetch_base = data_q[DESC_BASE_MSB:5];

  // setup stage 1: partial sums
  // The range check base + 4n - 1 > 2^48 - 1 reduces to base[47:2] + n > 2^46. With
  // the low 16 bits summed here, it holds exactly when the sum carries out, base[47:18]
  // is all ones and the low sum is not zero, which stage 2 tests.
  logic [15:0] fiber_length;
  logic        fiber_active;

  assign fiber_length = data_q[DESC_LENGTH_MSB:DESC_LENGTH_LSB];
  assign fiber_active = data_q[DESC_ACTIVE];

  logic        sum_valid;
  logic [16:0] sum_low;
  logic        sum_upper_ones;
  logic [16:0] sum_span;
  logic [15:0] sum_length;
  logic [2:0]  sum_offset;
  logic        sum_active;
  logic [7:0]  sum_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_setup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_setup_q) begin
      sum_low <= {1'b0, data_q[17:2]} + {1'b0, fiber_length};
      sum_upper_ones <= &data_q[47:18];
      sum_span <= {14'd0, data_q[4:2]} + {1'b0, fiber_length};
      sum_length <= fiber_length;
      sum_offset <= data_q[4:2];
      sum_active <= fiber_active;
      sum_row <= data_row_q;
    end
  end

  // setup stage 2: range error, block count, setup beat
  logic        range_error;
  logic        usable;
  logic [13:0] span_blocks;
  logic [1:0]  beat_slot;
  logic [1:0]  beat_lane;
  logic [3:0]  beat_leaf;
  logic [41:0] beat;

  assign beat_slot = sum_row[7:6];
  assign beat_lane = sum_row[5:4];
  assign beat_leaf = sum_row[3:0];
  assign range_error = sum_active && sum_low[16] && sum_upper_ones && (sum_low[15:0] != 16'd0);
  assign usable = sum_active && !range_error;
  assign span_blocks = sum_span[16:3] + 14'(sum_span[2:0] != 3'd0);

  always_comb begin
    beat = '0;
    beat[JS_LENGTH_MSB:JS_LENGTH_LSB] = usable ? sum_length : 16'd0;
    beat[JS_BLOCKS_MSB:JS_BLOCKS_LSB] = (usable && (sum_length != 16'd0)) ? span_blocks : 14'd0;
    beat[JS_OFFSET_MSB:JS_OFFSET_LSB] = sum_offset;
    beat[JS_ACTIVE] = sum_active;
    beat[JS_OP] = slot_op[beat_slot];
    beat[JS_RANGE_ERROR] = range_error;
    beat[JS_SLOT_MSB:JS_SLOT_LSB] = beat_slot;
    beat[JS_LEAF_MSB:JS_LEAF_LSB] = beat_leaf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      js_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        js_valid[lane] <= sum_valid && (beat_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sum_valid && (beat_lane == 2'(lane))) begin
        js_data[lane] <= beat;
      end
    end
  end

endmodule
