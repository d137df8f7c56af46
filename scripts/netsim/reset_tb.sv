// Four-state reset run: every control output of the top must be known once its domain is out of reset
`timescale 1ns/1ps

module netsim_reset_tb;

  `include "sju_bench.svh"

  // control outputs, one bit each, with their domain and whether the reset pin forces them low
  localparam int BITS = 20;
  localparam bit CORE = 1'b0;
  localparam bit LITE = 1'b1;

  string names [BITS] = '{
    "desc_ready", "m_axi_arvalid", "m_axi_rready",
    "join0_valid", "join1_valid", "join2_valid", "join3_valid",
    "scan_frame", "mbist_done", "mbist_fail",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]", "irq"
  };
  bit domains [BITS] = '{
    CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE,
    LITE, LITE, LITE, LITE, LITE, LITE, LITE, LITE, LITE, LITE
  };
  bit forced [BITS] = '{
    1, 1, 1, 1, 1, 1, 1, 0, 0, 0,
    1, 1, 1, 0, 0, 1, 1, 0, 0, 0
  };

  // domain states
  localparam int HELD = 0;
  localparam int UP = 1;
  localparam int LEAVING = 2;

  // bit i is names[i]
  wire [BITS-1:0] values = {
    irq, s_axil_rresp, s_axil_rvalid, s_axil_arready, s_axil_bresp, s_axil_bvalid, s_axil_wready,
    s_axil_awready, mbist_fail, mbist_done, scan_frame, join3_valid, join2_valid, join1_valid,
    join0_valid, m_axi_rready, m_axi_arvalid, desc_ready
  };

  int samples [BITS];
  int unknown [BITS];
  int forced_high [BITS];
  int errors = 0;

  function automatic bit is_unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // A domain out of reset must give known bits, and one whose pin is low must hold its
  // handshake bits low. The cycles in which a domain leaves reset are not checked.
  task automatic check(input string phase, input int core_state, input int lite_state);
    for (int i = 0; i < BITS; i++) begin
      int state;
      state = domains[i] == CORE ? core_state : lite_state;
      if (state == HELD && forced[i]) begin
        samples[i]++;
        if (values[i] !== 1'b0) begin
          forced_high[i]++;
          errors++;
          if (errors <= 20) $display("NETSIM RESET ERROR %0t %s: %s is %b in reset, expected 0", $realtime, phase, names[i], values[i]);
        end
      end else if (state == UP) begin
        samples[i]++;
        if (is_unknown(values[i])) begin
          unknown[i]++;
          errors++;
          if (errors <= 20) $display("NETSIM RESET ERROR %0t %s: %s is %b", $realtime, phase, names[i], values[i]);
        end
      end
    end
  endtask

  // Samples fall a quarter period before each rising edge of clk.
  task automatic watch(input string phase, input int cycles, input int core_state, input int lite_state);
    repeat (cycles) begin
      @(posedge clk);
      #0.75;
      check(phase, core_state, lite_state);
    end
  endtask

  // A negative run holds one reset pin at x after its release.
  string held = "";

  function automatic logic released(input string pin);
    return held == pin ? 1'bx : 1'b1;
  endfunction

  // One domain's reset alone: its handshake bits low from the same cycle, the other's known
  task automatic reset_alone(input bit domain);
    string name;
    int    core_up;
    int    lite_up;

    name = domain == CORE ? "core" : "lite";
    @(negedge clk);
    if (domain == CORE) rst_n = 1'b0;
    else lite_rst_n = 1'b0;
    #0.1;
    core_up = domain == CORE ? HELD : UP;
    lite_up = domain == LITE ? HELD : UP;
    check({name, " reset, same cycle"}, core_up, lite_up);
    watch({name, " reset"}, 10, core_up, lite_up);

    @(negedge clk);
    if (domain == CORE) rst_n = released("rst_n");
    else lite_rst_n = released("lite_rst_n");
    core_up = domain == CORE ? LEAVING : UP;
    lite_up = domain == LITE ? LEAVING : UP;
    watch({name, " release"}, 8, core_up, lite_up);
    watch({"after the ", name, " reset"}, 40, UP, UP);
  endtask

  initial begin
    if ($value$plusargs("netsim_unknown_reset=%s", held)) begin
      $display("NETSIM RESET holding %s at x after its release", held);
    end

    // both resets from time zero, outputs low before any clock edge
    #0.25;
    check("reset, before the first edge", HELD, HELD);
    watch("both resets", 12, HELD, HELD);

    // The core logic leaves reset on the third edge, the lanes on the fourth and the
    // register logic on the third edge of lite_clk.
    @(negedge clk);
    rst_n = released("rst_n");
    lite_rst_n = released("lite_rst_n");
    watch("release", 8, LEAVING, LEAVING);
    watch("after both resets", 60, UP, UP);

    reset_alone(CORE);
    reset_alone(LITE);

    for (int i = 0; i < BITS; i++) begin
      $display("NETSIM RESET BIT %s samples %0d unknown %0d high_in_reset %0d last %b",
               names[i], samples[i], unknown[i], forced_high[i], values[i]);
    end
    if (errors == 0) $display("NETSIM RESET PASS");
    else $display("NETSIM RESET FAIL: %0d check(s) failed", errors);
    $finish;
  end

endmodule
