// Performance counters and event stretching in the core domain.
// Every input is registered on entry, so it may come straight from lane ports or
// from a handshake at the pins. Events leave as two-cycle pulses because lite_clk
// samples only every other clk edge.
module sju_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] lane_elements,
  input  logic [3:0]  lane_busy,
  input  logic [3:0]  group_beat,
  input  logic        job_retired,
  input  logic [3:0]  lane_read_error,
  input  logic [3:0]  lane_order_error,
  input  logic [3:0]  lane_range_error,
  output logic [31:0] count_jobs,
  output logic [31:0] count_elements,
  output logic [31:0] count_beats,
  output logic [31:0] count_busy_cycles,
  output logic        event_job_retired,
  output logic [3:0]  event_read_error,
  output logic [3:0]  event_order_error,
  output logic [3:0]  event_range_error
);

  // input registers
  logic [19:0] elements_in;
  logic [3:0]  busy_in;
  logic [3:0]  beat_in;
  logic        retired_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elements_in <= '0;
      busy_in <= '0;
      beat_in <= '0;
      retired_in <= 1'b0;
    end else begin
      elements_in <= lane_elements;
      busy_in <= lane_busy;
      beat_in <= group_beat;
      retired_in <= job_retired;
    end
  end

  // per-cycle increments
  logic [6:0] elements_step;
  logic [2:0] beats_step;
  logic       busy_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elements_step <= '0;
      beats_step <= '0;
      busy_step <= 1'b0;
    end else begin
      elements_step <= 7'(elements_in[4:0]) + 7'(elements_in[9:5]) + 7'(elements_in[14:10]) + 7'(elements_in[19:15]);
      beats_step <= 3'(beat_in[0]) + 3'(beat_in[1]) + 3'(beat_in[2]) + 3'(beat_in[3]);
      busy_step <= |busy_in;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_jobs <= '0;
      count_elements <= '0;
      count_beats <= '0;
      count_busy_cycles <= '0;
    end else begin
      count_jobs <= count_jobs + 32'(retired_in);
      count_elements <= count_elements + 32'(elements_step);
      count_beats <= count_beats + 32'(beats_step);
      count_busy_cycles <= count_busy_cycles + 32'(busy_step);
    end
  end

  // two-cycle event pulses
  logic [12:0] event_in;
  logic [12:0] event_previous;
  logic [12:0] event_stretched;

  assign event_in = {job_retired, lane_range_error, lane_order_error, lane_read_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_previous <= '0;
      event_stretched <= '0;
    end else begin
      event_previous <= event_in;
      event_stretched <= event_in | event_previous;
    end
  end

  assign event_read_error = event_stretched[3:0];
  assign event_order_error = event_stretched[7:4];
  assign event_range_error = event_stretched[11:8];
  assign event_job_retired = event_stretched[12];

endmodule
