// The lane's 16 leaf heads and the order check of arriving pairs.
// Each memory delivers at most one pair a cycle, so the order check runs once
// per memory: the first word against the leaf's previous coordinate and the
// second against the first. The compare is too slow to follow the macro output
// into every leaf's occupancy, so a pair is stored on its word flags alone and
// the check result is registered. A failed check hides the leaf's head for a
// cycle, removes the offending word and those after it, and closes the leaf,
// which ends the fiber just before that word.
module sju_leaf_heads
  import sju_pkg::LEAVES, sju_pkg::COORD_WIDTH;
#(
  parameter int LEAF_DEPTH = sju_pkg::LEAF_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         setup_valid,
  input  logic [3:0]                   setup_leaf,
  input  logic [1:0]                   setup_offset,
  input  logic                         setup_empty,
  input  logic                         job_clear,
  input  logic                         job_run,

  // reads from the prefetch memories
  input  logic [LEAVES-1:0]            read_grant,
  input  logic [LEAVES-1:0]            read_end,
  input  logic [LEAVES-1:0]            pair_a_leaf,
  input  logic                         pair_a_first,
  input  logic                         pair_a_last,
  input  logic [1:0]                   pair_a_use,
  input  logic [63:0]                  read_data_a,
  input  logic [LEAVES-1:0]            pair_b_leaf,
  input  logic                         pair_b_first,
  input  logic                         pair_b_last,
  input  logic [1:0]                   pair_b_use,
  input  logic [63:0]                  read_data_b,

  // heads to the tree
  output logic [LEAVES-1:0]            head_valid,
  output logic [LEAVES-1:0]            head_end,
  output logic [LEAVES*COORD_WIDTH-1:0] head_coord,
  input  logic [LEAVES-1:0]            head_pop,

  output logic [LEAVES-1:0]            room_a,
  output logic [LEAVES-1:0]            room_b,
  output logic [LEAVES-1:0]            leaf_closed,
  output logic                         order_error
);

  // a > b from one log-depth tree of (greater, equal) pairs
  function automatic logic greater(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] more;
    logic [31:0] same;
    more = a & ~b;
    same = ~(a ^ b);
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        more[i] = more[2*i+1] | (same[2*i+1] & more[2*i]);
        same[i] = same[2*i+1] & same[2*i];
      end
    end
    return more[0];
  endfunction

  // memory 0 is A and memory 1 is B
  logic [LEAVES-1:0] pair_leaf [2];
  logic [1:0]        pair_first;
  logic [1:0]        pair_last;
  logic [1:0]        pair_use [2];
  logic [63:0]       pair_data [2];
  logic [31:0]       previous [2][LEAVES];

  assign pair_leaf[0] = pair_a_leaf;
  assign pair_leaf[1] = pair_b_leaf;
  assign pair_first = {pair_b_first, pair_a_first};
  assign pair_last = {pair_b_last, pair_a_last};
  assign pair_use[0] = pair_a_use;
  assign pair_use[1] = pair_b_use;
  assign pair_data[0] = read_data_a;
  assign pair_data[1] = read_data_b;

  // order check, one per memory
  logic [31:0]      previous_word [2];
  logic [1:0]       target_closed;
  logic [1:0]       target_rejected;
  logic [1:0]       accept;
  logic [1:0]       first_rises;
  logic [1:0]       second_rises;
  logic [1:0]       pair_fill [2];
  logic [1:0]       pair_close;
  logic [1:0]       first_bad;
  logic [1:0]       pair_bad;

  // pairs checked in the previous cycle
  logic [LEAVES-1:0] checked_leaf [2];
  logic [1:0]        checked_bad;
  logic [1:0]        checked_first_bad;
  logic [LEAVES-1:0] reject [2];

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      previous_word[memory] = '0;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        previous_word[memory] = previous_word[memory] | ({32{pair_leaf[memory][leaf]}} & previous[memory][leaf]);
      end
      target_closed[memory] = |(pair_leaf[memory] & leaf_closed);
      target_rejected[memory] = |(pair_leaf[memory] & (reject[0] | reject[1]));
      accept[memory] = (pair_leaf[memory] != '0) && !target_closed[memory] && !target_rejected[memory];
      pair_fill[memory] = {2{accept[memory]}} & pair_use[memory];
      pair_close[memory] = accept[memory] && pair_last[memory];

      // The fiber's first coordinate has nothing to be checked against.
      first_rises[memory] = pair_first[memory] || greater(pair_data[memory][31:0], previous_word[memory]);
      second_rises[memory] = greater(pair_data[memory][63:32], pair_data[memory][31:0]);
      first_bad[memory] = pair_use[memory][0] && !first_rises[memory];
      pair_bad[memory] = accept[memory] && (first_bad[memory] || (pair_use[memory][0] && pair_use[memory][1] && !second_rises[memory]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      checked_leaf[0] <= '0;
      checked_leaf[1] <= '0;
      checked_bad <= '0;
      order_error <= 1'b0;
    end else begin
      checked_leaf[0] <= pair_leaf[0];
      checked_leaf[1] <= pair_leaf[1];
      checked_bad <= pair_bad;
      order_error <= (pair_bad != '0);
    end
  end

  always_ff @(posedge clk) begin
    checked_first_bad <= first_bad;
  end

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      reject[memory] = checked_leaf[memory] & {LEAVES{checked_bad[memory]}};
    end
  end

  // leaf heads
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    sju_leaf_head #(
      .DEPTH(LEAF_DEPTH)
    ) u_head (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (job_clear),
      .setup        (setup_valid && (setup_leaf == 4'(leaf))),
      .setup_offset (setup_offset),
      .setup_empty  (setup_empty),
      .run          (job_run),
      .grant        (read_grant[leaf]),
      .arrive_a     (pair_leaf[0][leaf]),
      .fill_a       (pair_fill[0]),
      .close_a      (pair_close[0]),
      .data_a       (read_data_a),
      .reject_a     (reject[0][leaf]),
      .reject_a_all (checked_first_bad[0]),
      .arrive_b     (pair_leaf[1][leaf]),
      .fill_b       (pair_fill[1]),
      .close_b      (pair_close[1]),
      .data_b       (read_data_b),
      .reject_b     (reject[1][leaf]),
      .reject_b_all (checked_first_bad[1]),
      .read_end     (read_end[leaf]),
      .pop          (head_pop[leaf]),
      .head_valid   (head_valid[leaf]),
      .head_end     (head_end[leaf]),
      .head_coord   (head_coord[COORD_WIDTH*leaf +: COORD_WIDTH]),
      .room_a       (room_a[leaf]),
      .room_b       (room_b[leaf]),
      .closed       (leaf_closed[leaf]),
      .previous_a   (previous[0][leaf]),
      .previous_b   (previous[1][leaf])
    );
  end

endmodule
