// Two-entry output buffer of the join stream.
// join_valid and join_data are the first entry's registers. join_ready reaches
// only the first entry's load enable and the occupancy flops, so a beat taken in
// one cycle is replaced at the same clock edge. The upstream stage sees a free
// entry from registered state alone (in_ready), which still allows one beat a
// cycle because the second entry absorbs the cycle in which ready was low.
module sju_lane_output
  import sju_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [JOIN_WIDTH-1:0] in_data,
  output logic                  in_ready,

  output logic                  join_valid,
  input  logic                  join_ready,
  output logic [JOIN_WIDTH-1:0] join_data,

  output logic                  empty
);

  logic                  second_valid;
  logic [JOIN_WIDTH-1:0] second_data;
  logic                  push;
  logic                  take;

  assign empty = !join_valid;
  assign push = in_valid && in_ready;
  assign take = join_valid && join_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      join_valid <= push || second_valid || (join_valid && !take);
      second_valid <= join_valid && !take && (push || second_valid);
    end
  end

  // in_ready is !second_valid in a flop of its own. second_valid steers some
  // 600 data flops, and the upstream pop logic should not wait on that buffer tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= !(join_valid && !take && (push || second_valid));
    end
  end

  // The second entry loads whenever it is free, and the first whenever it is
  // free or taken. An entry loaded without a push stays marked empty.
  always_ff @(posedge clk) begin
    if (take || !join_valid) begin
      join_data <= second_valid ? second_data : in_data;
    end

    if (!second_valid) begin
      second_data <= in_data;
    end
  end

endmodule
