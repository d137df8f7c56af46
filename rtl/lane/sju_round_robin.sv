// Round-robin arbiter, one grant a cycle, priority starting above the last grant
module sju_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // Bit i is the OR of bits below i, built as a log-depth prefix rather than a chain.
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] span;
    span = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             use_masked;

  // lowest request above the last grant, else the lowest request
  assign masked = request & above_last;
  assign masked_below = any_below(masked);
  assign plain_below = any_below(request);
  assign use_masked = (masked != '0);
  assign grant = use_masked ? (masked & ~masked_below) : (request & ~plain_below);

  // The bits above the lowest set bit of a vector are its own any_below, so
  // the new mask reuses the prefix of the grant instead of a third one.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      above_last <= '1;
    end else if (request != '0) begin
      above_last <= use_masked ? masked_below : plain_below;
    end
  end

endmodule
