// One node of the lane's merge tree.
// The node compares its children's heads as 33-bit keys {end, coord} and moves
// the smaller one into its two-entry output buffer, or both when they are equal
// with their leaf masks ORed, so a group of any size climbs one level a cycle.
// It pops only while its buffer had a free entry at the start of the cycle,
// which keeps the compare-and-pop loop within the node and its two children.
// When both children show end entries, the node pushes one end entry of its own
// and holds it until job_clear.
module sju_tree_node #(
  parameter int MASK_WIDTH = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    job_clear,

  input  logic                    left_valid,
  input  logic                    left_end,
  input  logic [31:0]             left_coord,
  input  logic [MASK_WIDTH/2-1:0] left_mask,
  output logic                    left_pop,

  input  logic                    right_valid,
  input  logic                    right_end,
  input  logic [31:0]             right_coord,
  input  logic [MASK_WIDTH/2-1:0] right_mask,
  output logic                    right_pop,

  output logic                    head_valid,
  output logic                    head_end,
  output logic [31:0]             head_coord,
  output logic [MASK_WIDTH-1:0]   head_mask,
  input  logic                    head_pop
);

  localparam int CHILD_WIDTH = MASK_WIDTH / 2;

  // Less-than and equal come out of one log-depth tree of (less, equal) pairs,
  // so the equal term is shared rather than built by a second comparator.
  function automatic logic [1:0] compare_coords(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return {less[0], equal[0]};
  endfunction

  logic                  second_valid;
  logic                  second_end;
  logic [31:0]           second_coord;
  logic [MASK_WIDTH-1:0] second_mask;
  logic                  ended;

  logic                  coord_less;
  logic                  coord_equal;
  logic                  left_wins;
  logic                  right_wins;
  logic                  fire;
  logic                  new_end;
  logic [31:0]           new_coord;
  logic [MASK_WIDTH-1:0] new_mask;

  // compare and pop
  assign {coord_less, coord_equal} = compare_coords(left_coord, right_coord);

  // An end entry compares above every coordinate, so it is never the winner.
  assign left_wins = !left_end && (right_end || coord_less || coord_equal);
  assign right_wins = !right_end && (left_end || !coord_less);
  assign fire = left_valid && right_valid && !second_valid && !ended;
  assign left_pop = fire && left_wins;
  assign right_pop = fire && right_wins;

  // entry to push
  assign new_end = left_end && right_end;
  assign new_coord = left_wins ? left_coord : right_coord;
  assign new_mask = {right_wins ? right_mask : {CHILD_WIDTH{1'b0}},
                     left_wins ? left_mask : {CHILD_WIDTH{1'b0}}};

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      ended <= 1'b0;
    end else begin
      head_valid <= fire || second_valid || (head_valid && !head_pop);
      second_valid <= head_valid && !head_pop && (fire || second_valid);
      if (fire && new_end) begin
        ended <= 1'b1;
      end
    end
  end

  // Both entries load without looking at fire, because an entry loaded while
  // nothing was pushed stays marked empty.
  always_ff @(posedge clk) begin
    if (head_pop || !head_valid) begin
      if (second_valid) begin
        head_end <= second_end;
        head_coord <= second_coord;
        head_mask <= second_mask;
      end else begin
        head_end <= new_end;
        head_coord <= new_coord;
        head_mask <= new_mask;
      end
    end

    if (!second_valid) begin
      second_end <= new_end;
      second_coord <= new_coord;
      second_mask <= new_mask;
    end
  end

endmodule
