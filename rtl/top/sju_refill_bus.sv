// Refill bus of one side, carrying drained beats to a pair of lanes.
// The two lanes share the data and error wires and each has its own valid. A lane
// is drained when its ring holds a beat and it has a refill credit, and the two take
// turns when both can go. The beat is registered at the spine and again in the south
// channel before it reaches the lanes.
module sju_refill_bus (
  input  logic              clk,
  input  logic              rst_n,

  // drain of the pair's rings
  input  logic [1:0]        drain_ready,
  output logic [1:0]        drain_grant,
  input  logic [1:0][255:0] drain_data,
  input  logic [1:0]        drain_error,

  // lane ports
  input  logic [1:0]        rf_credit,
  output logic [1:0]        rf_valid,
  output logic [255:0]      rf_data,
  output logic              rf_error
);

  import sju_pkg::*;

  localparam int CREDIT_WIDTH = $clog2(RF_CREDITS + 1);

  // refill credits
  logic [1:0]              rf_credit_q;
  logic [CREDIT_WIDTH-1:0] credit [2];
  logic [1:0]              eligible;
  logic                    last_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_credit_q <= '0;
    end else begin
      rf_credit_q <= rf_credit;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      eligible[lane] = drain_ready[lane] && (credit[lane] != '0);
    end
  end

  // alternate when both lanes may go
  assign drain_grant[0] = eligible[0] && (!eligible[1] || last_granted);
  assign drain_grant[1] = eligible[1] && (!eligible[0] || !last_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        credit[lane] <= CREDIT_WIDTH'(RF_CREDITS);
      end
    end else begin
      if (drain_grant != 2'b00) begin
        last_granted <= drain_grant[1];
      end
      for (int lane = 0; lane < 2; lane++) begin
        credit[lane] <= credit[lane] - CREDIT_WIDTH'(drain_grant[lane]) + CREDIT_WIDTH'(rf_credit_q[lane]);
      end
    end
  end

  // macro read in flight
  logic [1:0] read_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane <= '0;
    end else begin
      read_lane <= drain_grant;
    end
  end

  // spine stage
  logic [1:0]   spine_valid;
  logic [255:0] spine_data;
  logic         spine_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= read_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lane != 2'b00) begin
      spine_data <= read_lane[1] ? drain_data[1] : drain_data[0];
      spine_error <= read_lane[1] ? drain_error[1] : drain_error[0];
    end
  end

  // channel stage, drives the lane ports
  logic [1:0]   channel_valid;
  logic [255:0] channel_data;
  logic         channel_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_valid != 2'b00) begin
      channel_data <= spine_data;
      channel_error <= spine_error;
    end
  end

  assign rf_valid = channel_valid;
  assign rf_data = channel_data;
  assign rf_error = channel_error;

endmodule
