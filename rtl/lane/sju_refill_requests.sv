// Block requests of the lane's 16 leaves.
// A leaf asks for its next block while it has a free prefetch slot, blocks
// remain and no error has ended it. One leaf a cycle is picked round robin
// while a request credit is left, and its request is registered in the next
// cycle. Beats come back in request order, so a tag FIFO of leaf numbers tells
// which leaf each beat belongs to, and a count of tags handed out per leaf
// gives the slot, because a leaf fills its four slots in turn.
module sju_refill_requests
  import sju_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              setup_valid,
  input  logic [3:0]                        setup_leaf,
  input  logic [BLOCK_WIDTH-1:0]            setup_blocks,
  input  logic [1:0]                        setup_slot,
  input  logic                              job_clear,
  input  logic                              job_run,

  output logic                              rq_valid,
  output logic [RQ_WIDTH-1:0]               rq_data,
  input  logic                              rq_credit,

  input  logic [LEAVES-1:0]                 leaf_stopped,
  input  logic [LEAVES-1:0]                 slot_release,
  output logic [LEAVES-1:0]                 final_valid,
  output logic [LEAVES-1:0][1:0]            final_slot,

  output logic                              tag_valid,
  input  logic                              tag_pop,
  output logic [3:0]                        tag_leaf,
  output logic [1:0]                        tag_slot,
  output logic                              requests_empty
);

  localparam int SLOTS = 4;
  localparam int TAG_DEPTH = LEAVES * SLOTS;
  localparam int TAG_POINTER_WIDTH = $clog2(TAG_DEPTH) + 1;
  localparam int CREDIT_WIDTH = $clog2(RQ_CREDITS + 1);

  // per-leaf state
  logic [LEAVES-1:0]                  pending;
  logic [BLOCK_WIDTH-1:0]             remaining [LEAVES];
  logic [BLOCK_WIDTH-1:0]             block_index [LEAVES];
  logic [2:0]                         slots_used [LEAVES];
  logic [1:0]                         next_slot [LEAVES];
  logic [1:0]                         job_slot;

  // credits
  logic                               credit_returned;
  logic [CREDIT_WIDTH-1:0]            credits;

  // arbitration, then issue a cycle later
  logic [LEAVES-1:0]                  eligible;
  logic [LEAVES-1:0]                  grant;
  logic [LEAVES-1:0]                  chosen;
  logic                               issue;
  logic [3:0]                         granted_leaf;
  logic [BLOCK_WIDTH-1:0]             granted_index;
  logic [BLOCK_WIDTH-1:0]             granted_remaining;
  logic [1:0]                         granted_slot;
  logic                               granted_last;

  // tag FIFO
  logic [3:0]                         tag_memory [TAG_DEPTH];
  logic [1:0]                         returned_slot [LEAVES];
  logic [TAG_POINTER_WIDTH-1:0]       tag_write_pointer;
  logic [TAG_POINTER_WIDTH-1:0]       tag_read_pointer;

  // Leaf choice. Bit 2 of slots_used is set only with all four slots in use.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      eligible[leaf] = job_run && pending[leaf] && !slots_used[leaf][2] && !leaf_stopped[leaf] && !chosen[leaf] && (credits != '0);
    end
  end

  sju_round_robin #(
    .WIDTH(LEAVES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (job_clear),
    .request (eligible),
    .grant   (grant)
  );

  // The chosen leaf sits out one cycle, until its counters have moved on.
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      chosen <= '0;
    end else begin
      chosen <= grant;
    end
  end

  assign issue = (chosen != '0);

  always_comb begin
    granted_leaf = '0;
    granted_index = '0;
    granted_remaining = '0;
    granted_slot = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      granted_leaf = granted_leaf | ({4{chosen[leaf]}} & 4'(leaf));
      granted_index = granted_index | ({BLOCK_WIDTH{chosen[leaf]}} & block_index[leaf]);
      granted_remaining = granted_remaining | ({BLOCK_WIDTH{chosen[leaf]}} & remaining[leaf]);
      granted_slot = granted_slot | ({2{chosen[leaf]}} & next_slot[leaf]);
    end
    granted_last = (granted_remaining == BLOCK_WIDTH'(1));
  end

  // per-leaf block counters and slots
  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (!rst_n || job_clear) begin
        pending[leaf] <= 1'b0;
        final_valid[leaf] <= 1'b0;
        slots_used[leaf] <= '0;
        next_slot[leaf] <= '0;
      end else if (setup_valid && (setup_leaf == 4'(leaf))) begin
        pending[leaf] <= (setup_blocks != '0);
      end else begin
        if (chosen[leaf]) begin
          pending[leaf] <= !granted_last;
          final_valid[leaf] <= granted_last;
          next_slot[leaf] <= next_slot[leaf] + 2'd1;
        end
        case ({grant[leaf], slot_release[leaf]})
          2'b10: slots_used[leaf] <= slots_used[leaf] + 3'd1;
          2'b01: slots_used[leaf] <= slots_used[leaf] - 3'd1;
          default: slots_used[leaf] <= slots_used[leaf];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (setup_valid && (setup_leaf == 4'(leaf))) begin
        remaining[leaf] <= setup_blocks;
        block_index[leaf] <= '0;
      end else if (chosen[leaf]) begin
        remaining[leaf] <= granted_remaining - BLOCK_WIDTH'(1);
        block_index[leaf] <= granted_index + BLOCK_WIDTH'(1);
        final_slot[leaf] <= granted_slot;
      end
    end
    if (setup_valid) begin
      job_slot <= setup_slot;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rq_data[RQ_BLOCK_MSB:RQ_BLOCK_LSB] <= granted_index;
      rq_data[RQ_LEAF_MSB:RQ_LEAF_LSB] <= granted_leaf;
      rq_data[RQ_SLOT_MSB:RQ_SLOT_LSB] <= job_slot;
    end
  end

  // Request credits. Some leaf is granted exactly when any is eligible, and
  // the count follows the earlier signal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_WIDTH'(RQ_CREDITS);
    end else begin
      credit_returned <= rq_credit;
      credits <= credits - CREDIT_WIDTH'(eligible != '0) + CREDIT_WIDTH'(credit_returned);
    end
  end

  // tag FIFO, one entry per block in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      if (issue) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_memory[tag_write_pointer[TAG_POINTER_WIDTH-2:0]] <= granted_leaf;
    end
  end

  assign tag_valid = (tag_write_pointer != tag_read_pointer);
  assign tag_leaf = tag_memory[tag_read_pointer[TAG_POINTER_WIDTH-2:0]];
  assign requests_empty = !tag_valid && !issue;

  // slot of the next tag of each leaf
  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (!rst_n || job_clear) begin
        returned_slot[leaf] <= '0;
      end else if (tag_pop && (tag_leaf == 4'(leaf))) begin
        returned_slot[leaf] <= returned_slot[leaf] + 2'd1;
      end
    end
  end

  assign tag_slot = returned_slot[tag_leaf];

endmodule
