// Fetch engine: turns the lanes' block requests into AXI read addresses.
// Each lane's requests wait in a four-entry queue, one entry per request credit.
// Every cycle a round robin picks a lane that has a request, a free slot in its
// return-buffer ring and room in the AR queue. The pick reserves the ring slot,
// returns the credit and reads the fiber's descriptor row, and four cycles later
// the block index is added to the base from that row.
module sju_fetch_engine #(
  parameter int AR_QUEUE_DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // lane requests
  input  logic [3:0]       rq_valid,
  input  logic [3:0][19:0] rq_data,
  output logic [3:0]       rq_credit,

  // return-buffer slots freed by the drain
  input  logic [3:0]       ring_credit,

  // descriptor row reads
  output logic             fetch_read,
  output logic [7:0]       fetch_row,
  input  logic [42:0]      fetch_base,

  // AR queue
  output logic             request_valid,
  output logic [42:0]      request_block,
  output logic [1:0]       request_lane,
  input  logic             request_freed
);

  import sju_pkg::*;

  localparam int RING_ENTRIES = 64;
  localparam int PENDING_WIDTH = $clog2(AR_QUEUE_DEPTH + 1);

  // request capture
  logic [3:0]       rq_valid_q;
  logic [3:0][19:0] rq_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q <= '0;
    end else begin
      rq_valid_q <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rq_valid[lane]) begin
        rq_data_q[lane] <= rq_data[lane];
      end
    end
  end

  // request queues
  logic [19:0] queue_entry [4][RQ_CREDITS];
  logic [1:0]  queue_write_pointer [4];
  logic [1:0]  queue_read_pointer [4];
  logic [2:0]  queue_count [4];
  logic [19:0] queue_head [4];

  // ring slots and AR queue room
  logic [6:0]               ring_free [4];
  logic [PENDING_WIDTH-1:0] pending;
  logic                     ar_room;

  // round robin
  logic [3:0] eligible;
  logic [1:0] last_lane;
  logic       grant_valid;
  logic [1:0] grant_lane;
  logic [3:0] grant;
  logic [1:0] candidate;

  assign ar_room = (pending < PENDING_WIDTH'(AR_QUEUE_DEPTH));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      queue_head[lane] = queue_entry[lane][queue_read_pointer[lane]];
      eligible[lane] = (queue_count[lane] != 3'd0) && (ring_free[lane] != 7'd0) && ar_room;
    end
  end

  // The lane after the last one granted comes first.
  always_comb begin
    grant_valid = 1'b0;
    grant_lane = 2'd0;
    candidate = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_lane + 2'(step);
      if (eligible[candidate]) begin
        grant_valid = 1'b1;
        grant_lane = candidate;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[grant_lane] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (grant_valid) begin
      last_lane <= grant_lane;
    end
  end

  // queue write and pop
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rq_valid_q[lane]) begin
        queue_entry[lane][queue_write_pointer[lane]] <= rq_data_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_write_pointer[lane] <= 2'd0;
        queue_read_pointer[lane] <= 2'd0;
        queue_count[lane] <= 3'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rq_valid_q[lane]) begin
          queue_write_pointer[lane] <= queue_write_pointer[lane] + 2'd1;
        end
        if (grant[lane]) begin
          queue_read_pointer[lane] <= queue_read_pointer[lane] + 2'd1;
        end
        queue_count[lane] <= queue_count[lane] + 3'(rq_valid_q[lane]) - 3'(grant[lane]);
      end
    end
  end

  // credits back to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_credit <= '0;
    end else begin
      rq_credit <= grant;
    end
  end

  // ring slot reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        ring_free[lane] <= 7'(RING_ENTRIES);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ring_free[lane] <= ring_free[lane] - 7'(grant[lane]) + 7'(ring_credit[lane]);
      end
    end
  end

  // AR queue room, counted from the pick until the entry has left the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + PENDING_WIDTH'(grant_valid) - PENDING_WIDTH'(request_freed);
    end
  end

  // descriptor row of the picked request
  logic [19:0] picked;

  assign picked = queue_head[grant_lane];
  assign fetch_read = grant_valid;
  assign fetch_row = {picked[RQ_SLOT_MSB:RQ_SLOT_LSB], grant_lane, picked[RQ_LEAF_MSB:RQ_LEAF_LSB]};

  // block index follows the descriptor read
  // The base of a read picked in cycle t is on fetch_base in cycle t+4.
  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [13:0]       stage_block [STAGES];
  logic [1:0]        stage_lane [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      stage_block[0] <= picked[RQ_BLOCK_MSB:RQ_BLOCK_LSB];
      stage_lane[0] <= grant_lane;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_block[stage] <= stage_block[stage-1];
        stage_lane[stage] <= stage_lane[stage-1];
      end
    end
  end

  // block address
  assign request_valid = stage_valid[STAGES-1];
  assign request_block = fetch_base + 43'(stage_block[STAGES-1]);
  assign request_lane = stage_lane[STAGES-1];

endmodule
