// Access counter bound into every macro model, so a run shows which macros BIST reached
module netsim_macro_probe #(
  parameter int    ROWS = 64,
  parameter string KIND = ""
) (
  input logic                    clk,
  input logic                    read_enable,
  input logic [$clog2(ROWS)-1:0] read_address,
  input logic                    write_enable,
  input logic [$clog2(ROWS)-1:0] write_address
);

  longint         reads = 0;
  longint         writes = 0;
  bit [ROWS-1:0]  rows_read = '0;
  bit [ROWS-1:0]  rows_written = '0;

  always @(posedge clk) begin
    if (read_enable === 1'b1) begin
      reads <= reads + 1;
      rows_read[read_address] <= 1'b1;
    end
    if (write_enable === 1'b1) begin
      writes <= writes + 1;
      rows_written[write_address] <= 1'b1;
    end
  end

  final begin
    $display("NETSIM MACRO %s %m reads %0d writes %0d rows_read %0d rows_written %0d rows %0d",
             KIND, reads, writes, $countones(rows_read), $countones(rows_written), ROWS);
  end

endmodule

bind fakeregfile_128x64 netsim_macro_probe #(
  .ROWS (128),
  .KIND ("fakeregfile_128x64")
) u_netsim_probe (
  .clk           (wclk),
  .read_enable   (ren_in),
  .read_address  (raddr_in),
  .write_enable  (wen_in),
  .write_address (waddr_in)
);

bind fakeram7_64x256 netsim_macro_probe #(
  .ROWS (64),
  .KIND ("fakeram7_64x256")
) u_netsim_probe (
  .clk           (clk),
  .read_enable   (ce_in && !we_in),
  .read_address  (addr_in),
  .write_enable  (ce_in && we_in),
  .write_address (addr_in)
);

bind fakeram_256x128 netsim_macro_probe #(
  .ROWS (256),
  .KIND ("fakeram_256x128")
) u_netsim_probe (
  .clk           (clk),
  .read_enable   (ce_in && !we_in),
  .read_address  (addr_in),
  .write_enable  (ce_in && we_in),
  .write_address (addr_in)
);
