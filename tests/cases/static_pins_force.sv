// Forced change of a lane's static pin in mid-traffic, for the static pin probes' negative run
module sju_tb_static_force;

  string pin = "";
  int    at_edge = 2000;

  initial begin
    void'($value$plusargs("force_static=%s", pin));
    void'($value$plusargs("force_edge=%d", at_edge));
    if (pin != "") begin
      wait (sju_tb.cycle == longint'(at_edge));
      #(sju_tb.quarter_ns);
      $display("forcing lane 1 %s high for three cycles at edge %0d", pin, at_edge);
      case (pin)
        "mbist_en": force sju_tb.dut.u_lane1.mbist_en = 1'b1;
        "scan_en":  force sju_tb.dut.u_lane1.scan_en = 1'b1;
        default:    $fatal(1, "no static pin %s", pin);
      endcase
      repeat (3) @(posedge sju_tb.clk);
      #(sju_tb.quarter_ns);
      case (pin)
        "mbist_en": release sju_tb.dut.u_lane1.mbist_en;
        default:    release sju_tb.dut.u_lane1.scan_en;
      endcase
    end
  end

endmodule

bind sju_tb sju_tb_static_force u_static_force ();
