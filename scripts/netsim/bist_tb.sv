// Memory BIST of the netlist: reset with mbist_en high, then wait for mbist_done
`timescale 1ns/1ps

module netsim_bist_tb;

  `include "sju_bench.svh"

  initial mbist_en = 1'b1;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int     limit = 30000;
  int     errors = 0;
  longint released;
  longint done_cycle = -1;
  logic   fail_at_done;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) $display("NETSIM BIST ERROR cycle %0d: %s", cycle, message);
  endtask

  // functional ports stay idle in BIST, checked between edges
  always @(negedge clk) begin
    if (rst_n && (desc_ready || m_axi_arvalid || join0_valid || join1_valid || join2_valid || join3_valid)) begin
      error($sformatf("functional port live in BIST: desc_ready %b arvalid %b join_valid %b%b%b%b",
                      desc_ready, m_axi_arvalid, join3_valid, join2_valid, join1_valid, join0_valid));
    end
    if (done_cycle >= 0 && (!mbist_done || mbist_fail !== fail_at_done)) begin
      error($sformatf("mbist_done %b mbist_fail %b changed after done", mbist_done, mbist_fail));
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", limit));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    released = cycle;

    while (mbist_done !== 1'b1 && cycle - released < limit) @(negedge clk);
    if (mbist_done !== 1'b1) begin
      $display("NETSIM BIST FAIL: mbist_done not high %0d cycles after the reset (mbist_fail %b)", limit, mbist_fail);
      $finish;
    end
    done_cycle = cycle;
    fail_at_done = mbist_fail;
    $display("NETSIM BIST done %0d cycles after the reset, mbist_fail %b", done_cycle - released, mbist_fail);

    repeat (50) @(negedge clk);
    if (mbist_fail !== 1'b0) begin
      $display("NETSIM BIST FAIL: mbist_fail high");
    end else if (errors != 0) begin
      $display("NETSIM BIST FAIL: %0d port or output errors", errors);
    end else begin
      $display("NETSIM BIST PASS");
    end
    $finish;
  end

endmodule
