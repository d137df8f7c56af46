// Cell-level replacement of the clock wrappers, applied after elaboration

module sju_clock_gate (input clk, input enable, input test_enable, output gated_clk);
  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule

// The mux is one AO22 on the clock path with a local inverter on the select, so the
// constraints can name its output pin and no synthesis step merges it into other logic.
module sju_clock_mux (input clk0, input clk1, input select, output clk_out);
  wire select_n;
  INVx2_ASAP7_75t_R _TECHMAP_REPLACE_.select_inverter (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_R _TECHMAP_REPLACE_ (.A1(clk1), .A2(select), .B1(clk0), .B2(select_n), .Y(clk_out));
endmodule
