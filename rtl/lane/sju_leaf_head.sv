// Head FIFO of one leaf.
// Coordinates sit in a ring of DEPTH entries in fiber order, written straight
// from the memory output, so a coordinate reaches the head in the cycle after
// its read even when the ring is empty. At depth 4 the ring index is the
// word's index in its block modulo 4, so memory A's pairs always land in
// entries 0 and 1 and memory B's in entries 2 and 3. A pair that fails the
// order check hides the head for one cycle and is removed, and once the leaf
// is closed and the ring has drained, the head shows the end entry until the
// next job.
module sju_leaf_head #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        setup,
  input  logic        setup_empty,
  input  logic        run,

  // The depth-4 ring places a pair by its memory and has no use for the grant,
  // and the depth-5 ring starts from the offset's lowest bit alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  setup_offset,
  input  logic        grant,
  /* verilator lint_on UNUSEDSIGNAL */

  // pair arriving from either memory, and the order check of the last one
  input  logic        arrive_a,
  input  logic [1:0]  fill_a,
  input  logic        close_a,
  input  logic [63:0] data_a,
  input  logic        reject_a,
  input  logic        reject_a_all,
  input  logic        arrive_b,
  input  logic [1:0]  fill_b,
  input  logic        close_b,
  input  logic [63:0] data_b,
  input  logic        reject_b,
  input  logic        reject_b_all,
  input  logic        read_end,

  // head
  input  logic        pop,
  output logic        head_valid,
  output logic        head_end,
  output logic [31:0] head_coord,

  output logic        room_a,
  output logic        room_b,
  output logic        closed,
  output logic [31:0] previous_a,
  output logic [31:0] previous_b
);

  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] first_pointer;
  logic [DEPTH-1:0] head_select;
  logic             empty_fiber;

  // ring writes, and entries of a rejected pair
  logic [DEPTH-1:0] load;
  logic [31:0]      load_word [DEPTH];
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] drop;
  logic             rejected;

  if (DEPTH == 4) begin : g_aligned

    assign load = {arrive_b, arrive_b, arrive_a, arrive_a};
    assign load_word[0] = data_a[31:0];
    assign load_word[1] = data_a[63:32];
    assign load_word[2] = data_b[31:0];
    assign load_word[3] = data_b[63:32];
    assign fill = {arrive_b && fill_b[1], arrive_b && fill_b[0], arrive_a && fill_a[1], arrive_a && fill_a[0]};
    assign drop = {reject_b, reject_b && reject_b_all, reject_a, reject_a && reject_a_all};

    assign room_a = !full[0] && !full[1];
    assign room_b = !full[2] && !full[3];
    assign previous_a = entry[3];
    assign previous_b = entry[1];
    assign first_pointer = 4'b0001 << setup_offset;

  end else begin : g_rotating

    // The grant pointer marks the entry of the next pair's first word. A pair
    // arriving now was granted in the previous cycle, two entries back. A pair
    // rejected now arrived a cycle ago, two entries further back if another
    // pair was granted since, which is the case exactly when one arrives now.
    logic [DEPTH-1:0] grant_pointer;
    logic [DEPTH-1:0] pair_first;
    logic [DEPTH-1:0] pair_second;
    logic [DEPTH-1:0] pair_previous;
    logic [DEPTH-1:0] next_second;
    logic [DEPTH-1:0] older_first;
    logic [DEPTH-1:0] older_second;
    logic [DEPTH-1:0] checked_first;
    logic [DEPTH-1:0] checked_second;
    logic             arrive;
    logic [63:0]      pair_data;
    logic [1:0]       pair_fill;
    logic             reject_all;
    logic             room;
    logic [31:0]      previous;

    always_ff @(posedge clk) begin
      if (setup) begin
        grant_pointer <= DEPTH'(1);
      end else if (grant) begin
        grant_pointer <= {grant_pointer[DEPTH-3:0], grant_pointer[DEPTH-1:DEPTH-2]};
      end
    end

    assign pair_first = {grant_pointer[1:0], grant_pointer[DEPTH-1:2]};
    assign pair_second = {grant_pointer[0], grant_pointer[DEPTH-1:1]};
    assign pair_previous = {grant_pointer[2:0], grant_pointer[DEPTH-1:3]};
    assign next_second = {grant_pointer[DEPTH-2:0], grant_pointer[DEPTH-1]};
    assign older_first = {grant_pointer[3:0], grant_pointer[DEPTH-1:4]};
    assign older_second = {grant_pointer[2:0], grant_pointer[DEPTH-1:3]};

    assign arrive = arrive_a || arrive_b;
    assign pair_data = arrive_a ? data_a : data_b;
    assign pair_fill = arrive_a ? fill_a : fill_b;
    assign checked_first = arrive ? older_first : pair_first;
    assign checked_second = arrive ? older_second : pair_second;
    assign reject_all = reject_a ? reject_a_all : reject_b_all;
    assign drop = {DEPTH{rejected}} & (checked_second | ({DEPTH{reject_all}} & checked_first));

    always_comb begin
      previous = '0;
      for (int index = 0; index < DEPTH; index++) begin
        load[index] = arrive && (pair_first[index] || pair_second[index]);
        load_word[index] = pair_first[index] ? pair_data[31:0] : pair_data[63:32];
        fill[index] = arrive && ((pair_first[index] && pair_fill[0]) || (pair_second[index] && pair_fill[1]));
        previous = previous | ({32{pair_previous[index]}} & entry[index]);
      end
    end

    assign room = ((full & grant_pointer) == '0) && ((full & next_second) == '0);
    assign room_a = room;
    assign room_b = room;
    assign previous_a = previous;
    assign previous_b = previous;
    assign first_pointer = DEPTH'(1) << setup_offset[0];

  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (load[index]) begin
        entry[index] <= load_word[index];
      end
    end
  end

  // Occupancy and read pointer, with the late pop in the last gates. No pop
  // comes while a pair is rejected, because the head is hidden then.
  assign rejected = reject_a || reject_b;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      full <= '0;
    end else begin
      full <= fill | (full & ~drop & ~({DEPTH{pop}} & read_pointer));
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      read_pointer <= first_pointer;
    end else if (pop) begin
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  // end of the fiber
  always_ff @(posedge clk) begin
    if (setup) begin
      empty_fiber <= setup_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      closed <= 1'b0;
    end else if ((run && empty_fiber) || (arrive_a && close_a) || (arrive_b && close_b) || read_end || rejected) begin
      closed <= 1'b1;
    end
  end

  // head entry
  always_comb begin
    head_select = read_pointer & full;
    head_coord = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_coord = head_coord | ({32{head_select[index]}} & entry[index]);
    end
  end

  assign head_valid = ((head_select != '0) || closed) && !rejected;
  assign head_end = (head_select == '0) && closed && !rejected;

endmodule
