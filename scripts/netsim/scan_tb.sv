// Scan shift through every chain, driven as a tester would; netsim.py judges the log
`timescale 1ns/1ps

module netsim_scan_tb;

  `include "sju_bench.svh"

  initial test_mode = 1'b1;

  localparam int ROWS = 4096;

  logic [127:0] patterns [ROWS];
  string        pattern_file;
  string        log_name;
  int           log_file;
  int           row = 0;
  int           shift = 0;
  int           frames = 0;
  int           frames_wanted [2];

  // group clocks, at the top's gate and at the lanes' pins
  always @(posedge dut.\u_test_ctrl.u_gate_top .GCLK) $fdisplay(log_file, "C shift_top %0t", $realtime);
  always @(posedge dut.u_lane0.clk) $fdisplay(log_file, "C shift_lane0 %0t", $realtime);
  always @(posedge dut.u_lane1.clk) $fdisplay(log_file, "C shift_lane1 %0t", $realtime);
  always @(posedge dut.u_lane2.clk) $fdisplay(log_file, "C shift_lane2 %0t", $realtime);
  always @(posedge dut.u_lane3.clk) $fdisplay(log_file, "C shift_lane3 %0t", $realtime);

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
    idle = 0;
    while (frames < frames_wanted[number - 1]) begin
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
        || !$value$plusargs("frames1=%d", frames_wanted[0]) || !$value$plusargs("frames2=%d", frames_wanted[1])) begin
      $display("NETSIM SCAN FAIL: +patterns, +log, +frames1 and +frames2 are required");
      $finish;
    end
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

    run_shift(1);
    run_shift(2);
    $fdisplay(log_file, "END %0t", $realtime);
    $fclose(log_file);
    $display("NETSIM SCAN RAN %0d frames", row);
    $finish;
  end

endmodule
