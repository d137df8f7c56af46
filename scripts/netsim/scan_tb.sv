// Scan shift, capture and unload through every chain, driven as a tester would; netsim.py judges the log
`timescale 1ns/1ps

module netsim_scan_tb;

  `include "sju_bench.svh"
  `include "netsim_probes.svh"

  initial test_mode = 1'b1;

  localparam int ROWS = 8192;
  localparam int SETTLE_CYCLES = 8;

  logic [127:0] patterns [ROWS];
  string        pattern_file;
  string        log_name;
  int           log_file;
  int           row = 0;
  int           shift = 0;
  int           frames = 0;
  int           frames_first;
  int           frames_next;
  int           captures;
  int           enable_late = 0;

  // internal scan enable against the group clocks
  bit      enable_armed = 1'b0;
  bit      enable_pending = 1'b0;
  longint  enable_change_ps;
  longint  last_pulse_ps = -1000000;
  int      idle_before;
  string   enable_edge;

  // state of every register, sampled on each falling clk edge before a capture
  bit                    sampling = 1'b0;
  int                    sampled_shift = 0;
  logic [STATE_BITS-1:0] state_before;

  // $realtime loses its fraction in this cast under Verilator, so it goes through a variable.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // whole clk cycles from one time to a later one, counting a part cycle as whole
  function automatic int cycles(input longint from_ps, input longint to_ps);
    return int'((to_ps - from_ps + 999) / 1000);
  endfunction

  function automatic void group_pulse(input string group);
    $fdisplay(log_file, "C %s %0t", group, $realtime);
    if (enable_pending) begin
      $display("NETSIM SCAN ENABLE %s at %.3f ns: %0d idle cycles before, %0d after", enable_edge,
               enable_change_ps / 1000.0, idle_before, cycles(enable_change_ps, now_ps()));
      if (cycles(enable_change_ps, now_ps()) < SETTLE_CYCLES) begin
        $display("NETSIM SCAN ERROR: internal scan enable %s at %.3f ns and %s pulsed %0d clk cycles later, at %.3f ns, expected at least %0d",
                 enable_edge, enable_change_ps / 1000.0, group, cycles(enable_change_ps, now_ps()), $realtime,
                 SETTLE_CYCLES);
      end
      enable_pending = 1'b0;
    end
    last_pulse_ps = now_ps();
    if (sampling && group == "shift_top") begin
      // bit by bit, because Verilator prints at most 8192 bits in one call
      $fwrite(log_file, "S %0d %0t ", shift, $realtime);
      for (int i = STATE_BITS - 1; i >= 0; i--) $fwrite(log_file, "%b", state_before[i]);
      $fwrite(log_file, "\n");
      sampling = 1'b0;
      sampled_shift = shift;
    end
  endfunction

  // group clocks, at the top's gate and at the lanes' pins
  always @(posedge dut.\u_test_ctrl.u_gate_top .GCLK) group_pulse("shift_top");
  always @(posedge dut.u_lane0.clk) group_pulse("shift_lane0");
  always @(posedge dut.u_lane1.clk) group_pulse("shift_lane1");
  always @(posedge dut.u_lane2.clk) group_pulse("shift_lane2");
  always @(posedge dut.u_lane3.clk) group_pulse("shift_lane3");

  // Every change must be followed by eight clk cycles without a group clock pulse, which
  // let the enable settle at every scan cell, and must not come in the cycle of a pulse.
  always @(scan_enable_internal) begin
    if (enable_armed) begin
      if (enable_pending) begin
        $display("NETSIM SCAN ERROR: internal scan enable %s at %.3f ns and changed again at %.3f ns with no group clock pulse between",
                 enable_edge, enable_change_ps / 1000.0, $realtime);
      end
      enable_edge = scan_enable_internal ? "rose" : "fell";
      enable_change_ps = now_ps();
      idle_before = cycles(last_pulse_ps, enable_change_ps);
      enable_pending = 1'b1;
      if (idle_before < 1) begin
        $display("NETSIM SCAN ERROR: internal scan enable %s at %.3f ns in the clk cycle of a group clock pulse",
                 enable_edge, $realtime);
      end
      if (!scan_enable_internal && shift <= captures && sampled_shift != shift) sampling = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (sampling) read_state(state_before);
  end

  // The tester follows scan_frame. In the cycle of a shift_top pulse it takes scan_out,
  // which the top has just shifted, and gives the scan_in bit that lane 3 takes four
  // cycles later.
  always @(negedge clk) begin
    if (scan_frame === 1'b1) begin
      if (row >= ROWS) begin
        $display("NETSIM SCAN FAIL: more than %0d frames", ROWS);
        $finish;
      end
      $fdisplay(log_file, "F %0d %0t %h %h", shift, $realtime, patterns[row], scan_out);
      scan_in = patterns[row];
      row++;
      frames++;
    end
  end

  task automatic run_shift(input int number);
    int idle;
    int seen;

    shift = number;
    frames = 0;
    @(posedge clk);
    #0.3;
    scan_en = 1'b1;
    $fdisplay(log_file, "E %0d 1 %0t", number, $realtime);

    // negative run: the internal enable held low too long, as by a late sequencer
    if (number == 1 && enable_late > 0) begin
      fork
        hold_scan_enable_low(enable_late);
      join_none
    end

    idle = 0;
    while (frames < (number == 1 ? frames_first : frames_next)) begin
      seen = frames;
      @(negedge clk);
      idle = frames == seen ? idle + 1 : 0;
      if (idle > 20) begin
        $display("NETSIM SCAN FAIL: no scan_frame for 20 cycles after frame %0d of shift %0d", frames, number);
        $finish;
      end
    end
    @(posedge clk);
    #0.3;
    scan_en = 1'b0;
    $fdisplay(log_file, "E %0d 0 %0t", number, $realtime);

    // the last frame, eight idle cycles and the capture pulse
    repeat (40) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("log=%s", log_name)
        || !$value$plusargs("frames_first=%d", frames_first) || !$value$plusargs("frames_next=%d", frames_next)
        || !$value$plusargs("captures=%d", captures)) begin
      $display("NETSIM SCAN FAIL: +patterns, +log, +frames_first, +frames_next and +captures are required");
      $finish;
    end
    void'($value$plusargs("enable_late=%d", enable_late));
    $readmemh(pattern_file, patterns);
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("NETSIM SCAN FAIL: cannot write %s", log_name);
      $finish;
    end

    // test-mode reset through the pins, then held off
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    enable_armed = 1'b1;

    // Each shift after the first unloads the last capture while it loads the next pattern,
    // and the last one only unloads. The last cell of each chain shows its captured bit
    // before the shift moves it out.
    for (int number = 1; number <= captures; number++) begin
      run_shift(number);
      $fdisplay(log_file, "U %0d %0t %h", number, $realtime, scan_out);
    end
    run_shift(captures + 1);

    if (enable_pending) begin
      $display("NETSIM SCAN ENABLE %s at %.3f ns: %0d idle cycles before, no pulse after", enable_edge,
               enable_change_ps / 1000.0, idle_before);
    end
    $fdisplay(log_file, "END %0t", $realtime);
    $fclose(log_file);
    $display("NETSIM SCAN RAN %0d frames", row);
    $finish;
  end

endmodule

// Capture of the synthesized netlists from each loaded state, the reference for the unloads
module netsim_capture_tb;

  `include "sju_bench.svh"
  `include "netsim_probes.svh"

  localparam int MAX_CAPTURES = 16;

  logic [STATE_BITS-1:0] loaded [MAX_CAPTURES];
  logic [127:0]          scan_in_rows [MAX_CAPTURES];
  logic [STATE_BITS-1:0] state;
  string                 state_file;
  string                 scan_in_file;
  string                 captured_name;
  int                    captured_file;
  int                    captures;
  int                    pulses [5];
  int                    differ;

  always @(posedge dut.\u_test_ctrl.u_gate_top .GCLK) pulses[0]++;
  always @(posedge dut.u_lane0.clk) pulses[1]++;
  always @(posedge dut.u_lane1.clk) pulses[2]++;
  always @(posedge dut.u_lane2.clk) pulses[3]++;
  always @(posedge dut.u_lane3.clk) pulses[4]++;

  initial begin
    test_mode = 1'b1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    if (!$value$plusargs("state=%s", state_file) || !$value$plusargs("captured=%s", captured_name)
        || !$value$plusargs("scan_in=%s", scan_in_file) || !$value$plusargs("captures=%d", captures)
        || captures < 1 || captures > MAX_CAPTURES) begin
      $display("NETSIM CAPTURE FAIL: +state, +scan_in, +captured and +captures of 1 to %0d are required", MAX_CAPTURES);
      $finish;
    end
    $readmemb(state_file, loaded, 0, captures - 1);
    $readmemh(scan_in_file, scan_in_rows, 0, captures - 1);
    captured_file = $fopen(captured_name, "w");

    // Each state is loaded while clk is low, and the next rising edge is its capture.
    for (int number = 1; number <= captures; number++) begin
      if (number > 1) @(negedge clk);
      #0.1;
      scan_in = scan_in_rows[number - 1];
      write_state(loaded[number - 1]);
      #0.1;
      read_state(state);
      differ = 0;
      for (int i = 0; i < STATE_BITS; i++) begin
        if (state[i] !== loaded[number - 1][i]) differ++;
      end
      $display("NETSIM CAPTURE %0d LOADED %0d bits, %0d differ", number, STATE_BITS, differ);
      for (int group = 0; group < 5; group++) pulses[group] = 0;
      @(posedge clk);
      #0.2;
      read_state(state);
      $display("NETSIM CAPTURE %0d PULSES %0d %0d %0d %0d %0d", number, pulses[0], pulses[1], pulses[2], pulses[3],
               pulses[4]);
      $fdisplay(captured_file, "%b", state);
    end
    $fclose(captured_file);
    $finish;
  end

endmodule
