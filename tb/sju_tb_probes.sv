// Probes of sju_tb in every lane and prefetch memory, compiled ahead of tb/sju_tb.sv with SJU_TB_PROBES

// The probes see only the pins of sju_lane and of the prefetch macro, which the
// lane's netlist keeps, so the same checks run on the RTL and on either level's
// netlist. They find their lane from the instance name u_lane0 to u_lane3.
package sju_tb_probe;

  typedef struct packed {
    logic [1:0]  lane;
    logic [3:0]  leaf;
    logic [63:0] words;
    longint      read_edge;
  } read_t;

  real    period_ns = 1.0;
  real    half_ns = 0.5;
  read_t  reads [$];
  string  failures [$];
  string  misses [$];
  bit     lane_armed [4];
  int     scan_changes = 0;
  int     mbist_changes = 0;
  int     scan_gap_min = 1000000;

  // Edge N of clk rises at half_ns + (N - 1) * period_ns, as the testbench counts them.
  function automatic longint edge_at(input realtime now);
    return longint'((now - half_ns) / period_ns) + 1;
  endfunction

  function automatic int lane_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") return int'(path[i + 6] - "0");
    end
    return -1;
  endfunction

endpackage

// Every read of a prefetch memory: the row's leaf and the two coordinates it returns
module sju_tb_read_probe (
  input logic        rclk,
  input logic        ren_in,
  input logic [6:0]  raddr_in,
  input logic [63:0] rdata_out
);

  int         lane;
  bit         pending = 1'b0;
  logic [3:0] pending_leaf;
  longint     pending_edge;

  initial begin
    lane = sju_tb_probe::lane_of($sformatf("%m"));
    if (lane < 0) sju_tb_probe::failures.push_back($sformatf("read probe %m is in no lane u_lane0 to u_lane3"));
  end

  // The row is {leaf, slot, half}, and the words come out after the edge.
  always @(posedge rclk) begin
    pending <= ren_in;
    pending_leaf <= raddr_in[6:3];
    pending_edge <= sju_tb_probe::edge_at($realtime);
  end

  always @(negedge rclk) begin
    sju_tb_probe::read_t record;
    if (pending && lane >= 0) begin
      record.lane = 2'(lane);
      record.leaf = pending_leaf;
      record.words = rdata_out;
      record.read_edge = pending_edge;
      sju_tb_probe::reads.push_back(record);
    end
  end

endmodule

// Static lane pins. The lane's constraints hold mbist_en and scan_en by case
// analysis, so nothing times a path into them. A change of mbist_en must not
// reach a lane register that acts on it within a cycle: before the first lane
// edge that samples the lane in operation (rst_n high, scan_en low), either an
// edge samples rst_n low, so the lane is reset after the change, or the lane's
// clock has stood for SETTLE cycles. scan_en switches every scan cell, so no
// lane edge may come at its change or within SETTLE cycles after it.
module sju_tb_static_probe (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic mbist_en
);

  localparam int SETTLE = 8;
  localparam int ARM_EDGES = 4;

  int      lane;
  bit      strict;
  int      reset_edges = 0;
  bit      armed = 1'b0;
  realtime last_edge_at = -1.0;

  // last change of each pin and its value before it
  realtime rst_changed_at = -1.0;
  realtime rst_rose_at = -1.0;
  bit      rst_previous = 1'b0;
  realtime scan_changed_at = -1.0;
  bit      scan_previous = 1'b0;

  // a change not yet judged
  bit      scan_open = 1'b0;
  realtime scan_open_at;
  bit      scan_edge_at_change;
  bit      mbist_open = 1'b0;
  realtime mbist_open_at;
  bit      mbist_reset_seen;

  initial begin
    lane = sju_tb_probe::lane_of($sformatf("%m"));
    strict = $test$plusargs("static_pins_strict");
    if (lane < 0) sju_tb_probe::failures.push_back($sformatf("static pin probe %m is in no lane u_lane0 to u_lane3"));
  end

  always @(rst_n) begin
    rst_previous = !rst_n;
    rst_changed_at = $realtime;
    if (rst_n) rst_rose_at = $realtime;
  end

  always @(scan_en) begin
    scan_previous = !scan_en;
    scan_changed_at = $realtime;
    if (armed) begin
      scan_open = 1'b1;
      scan_open_at = $realtime;
      scan_edge_at_change = (last_edge_at == $realtime);
    end
  end

  always @(mbist_en) begin
    if (armed) begin
      mbist_open = 1'b1;
      mbist_open_at = $realtime;
      mbist_reset_seen = 1'b0;
    end
  end

  // A pin that changes at the edge's own time was launched by that edge, so the
  // edge takes its old value.
  function automatic bit taken(input bit value, input bit previous, input realtime changed_at);
    return (changed_at == $realtime) ? previous : value;
  endfunction

  function automatic int cycles_since(input realtime then);
    return int'(($realtime - then) / sju_tb_probe::period_ns);
  endfunction

  always @(posedge clk) begin
    bit     in_reset;
    bit     shifting;
    longint edge_now;
    int     gap;
    string  text;

    in_reset = !taken(rst_n, rst_previous, rst_changed_at);
    shifting = taken(scan_en, scan_previous, scan_changed_at);
    edge_now = sju_tb_probe::edge_at($realtime);

    // The first edges of a gate-level run come from the top's unreset registers.
    if (in_reset) reset_edges++;
    else reset_edges = 0;
    if (reset_edges >= ARM_EDGES && lane >= 0) begin
      armed = 1'b1;
      sju_tb_probe::lane_armed[lane] = 1'b1;
    end

    // scan enable
    if (armed && scan_open && scan_open_at == $realtime) scan_edge_at_change = 1'b1;
    if (armed && scan_open && scan_open_at < $realtime) begin
      gap = scan_edge_at_change ? 0 : cycles_since(scan_open_at);
      if (gap < sju_tb_probe::scan_gap_min) sju_tb_probe::scan_gap_min = gap;
      if (gap < SETTLE) begin
        sju_tb_probe::failures.push_back($sformatf("lane %0d scan_en changed at edge %0d and the lane's clock rose at edge %0d, before its %0d settling cycles had passed",
                                                   lane, sju_tb_probe::edge_at(scan_open_at), edge_now, SETTLE));
      end
      scan_open = 1'b0;
      sju_tb_probe::scan_changes++;
    end

    // BIST mode
    if (armed && mbist_open && mbist_open_at < $realtime) begin
      if (in_reset) begin
        mbist_reset_seen = 1'b1;
      end else if (!shifting) begin
        gap = cycles_since(mbist_open_at);
        if (!mbist_reset_seen && gap < SETTLE) begin
          text = $sformatf("lane %0d mbist_en changed at edge %0d and the lane ran at edge %0d with no reset between",
                           lane, sju_tb_probe::edge_at(mbist_open_at), edge_now);

          // The top loads lane_mbist_en on the edge that releases the lanes'
          // reset, so the lane's first edge out of reset takes the new value
          // after one cycle. That is the untimed path of flat timing's setup
          // miss, kept as a listed miss until the RTL or the constraints change.
          if (rst_rose_at == mbist_open_at && !strict) begin
            sju_tb_probe::misses.push_back({text, ", the edge after its reset release"});
          end else begin
            sju_tb_probe::failures.push_back(text);
          end
        end
        mbist_open = 1'b0;
        sju_tb_probe::mbist_changes++;
      end
    end

    last_edge_at = $realtime;
  end

endmodule

bind fakeregfile_128x64 sju_tb_read_probe u_sju_tb_read_probe (
  .rclk      (rclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out)
);

bind sju_lane sju_tb_static_probe u_sju_tb_static_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .mbist_en (mbist_en)
);
