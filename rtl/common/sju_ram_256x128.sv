// 256 x 128 single-port RAM with its BIST multiplexer
module sju_ram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data
);

  logic         macro_enable;
  logic         macro_write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? bist_write_data : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
