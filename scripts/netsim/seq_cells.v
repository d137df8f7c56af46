// Sequential ASAP7 cells for netlist simulation, one drive strength of each kind in RVT names
// (cells.py adds the other drive strengths and flavours)
//
// The kit's own models are built on UDP tables, which Verilator does not read, and their
// outputs change in the active region, so a zero-delay clock tree of buffers races them
// in Icarus. These models store on a nonblocking assignment and keep the kit's handling
// of unknown clocks and enables: a store under an unknown clock or enable leaves the
// output unless it would change, and makes it x otherwise.

module netsim_flop (
  output reg q,
  input      d,
  input      clk
);

`ifdef VERILATOR
  always @(posedge clk) q <= d;
`else
  reg clock_last;

  always @(clk or d) begin
    if (clk === clock_last) begin
      if (clk !== 1'b0 && clk !== 1'b1 && q !== d) q <= 1'bx;
    end else if (clock_last === 1'b0 && clk === 1'b1) begin
      q <= d;
    end else if (clk !== 1'b0 && q !== d) begin
      q <= 1'bx;
    end
    clock_last = clk;
  end

  // A clock that settles at time zero can do so before the block above waits on it.
  initial #0 clock_last = clk;
`endif

endmodule

module netsim_latch (
  output reg q,
  input      d,
  input      enable
);

`ifdef VERILATOR
  always_latch if (enable) q = d;
`else
  always @(d or enable) begin
    if (enable === 1'b1) q <= d;
    else if (enable !== 1'b0 && q !== d) q <= 1'bx;
  end

  // Inputs that settle at time zero can do so before the block above waits on them.
  initial #0 if (enable === 1'b1) q <= d;
`endif

endmodule

// scan data, inverted, as the kit writes it
module netsim_scan_mux (
  output d_n,
  input  D,
  input  SE,
  input  SI
);
  assign d_n = (!D && !SE) || (!D && !SI) || (SE && !SI);
endmodule

// flip-flops
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  netsim_flop u_flop (.q(QN), .d(~D), .clk(CLK));
endmodule
module DFFHQx4_ASAP7_75t_R (output Q, input D, input CLK);
  netsim_flop u_flop (.q(Q), .d(D), .clk(CLK));
endmodule
module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  netsim_flop u_flop (.q(QN), .d(~D), .clk(~CLK));
endmodule
module DFFLQx4_ASAP7_75t_R (output Q, input D, input CLK);
  netsim_flop u_flop (.q(Q), .d(D), .clk(~CLK));
endmodule

// scan flip-flops
module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire d_n;
  netsim_scan_mux u_mux (.d_n(d_n), .D(D), .SE(SE), .SI(SI));
  netsim_flop u_flop (.q(QN), .d(d_n), .clk(CLK));
endmodule
module SDFLx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire d_n;
  netsim_scan_mux u_mux (.d_n(d_n), .D(D), .SE(SE), .SI(SI));
  netsim_flop u_flop (.q(QN), .d(d_n), .clk(~CLK));
endmodule

// latches
module DHLx1_ASAP7_75t_R (output Q, input D, input CLK);
  netsim_latch u_latch (.q(Q), .d(D), .enable(CLK));
endmodule
module DLLx1_ASAP7_75t_R (output Q, input D, input CLK);
  netsim_latch u_latch (.q(Q), .d(D), .enable(~CLK));
endmodule

// clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  wire gate_open;
  netsim_latch u_latch (.q(gate_open), .d(ENA | SE), .enable(~CLK));
  assign GCLK = CLK & gate_open;
endmodule
