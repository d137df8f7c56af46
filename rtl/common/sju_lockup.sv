// Scan lockup latch, transparent while clk is low
module sju_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_latch begin
    if (!clk) begin
      q = d;
    end
  end

endmodule
