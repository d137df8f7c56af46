// March C- engine for one memory or several identical ones tested together.
// It issues one operation a cycle from registers, through the elements up(w0), up(r0,w1),
// up(r1,w0), down(r0,w1), down(r1,w0) and up(r0). The expected word of a read comes with
// expect_valid in the cycle after the read, when the macro output holds the data. The user
// returns the compare result MISMATCH_DELAY cycles later, and done waits for the last one.
module sju_mbist_march #(
  parameter int ADDR_WIDTH = 6,
  parameter int DATA_WIDTH = 256,
  parameter int MISMATCH_DELAY = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  mem_read,
  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_address,
  output logic [DATA_WIDTH-1:0] mem_write_data,
  input  logic                  mismatch,
  output logic                  expect_valid,
  output logic [DATA_WIDTH-1:0] expect_data
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = {ADDR_WIDTH{1'b1}};
  localparam logic [3:0] DRAIN_LAST = 4'(MISMATCH_DELAY + 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  running;
  logic                  draining;
  logic [3:0]            drain_count;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  second_step;
  logic                  write_value;
  logic                  expect_value;

  // operation at the cursor
  logic step_is_read;
  logic step_value;
  logic element_down;
  logic element_two_steps;
  logic last_step_of_row;
  logic last_row;
  logic next_element_down;

  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    next_element_down = (element == 3'd2) || (element == 3'd3);
    element_two_steps = (element != 3'd0) && (element != LAST_ELEMENT);
    step_is_read = (element != 3'd0) && !second_step;
    last_step_of_row = !element_two_steps || second_step;
    last_row = element_down ? (address == '0) : (address == LAST_ADDRESS);
    case (element)
      3'd1: step_value = second_step;
      3'd2: step_value = !second_step;
      3'd3: step_value = second_step;
      3'd4: step_value = !second_step;
      default: step_value = 1'b0;
    endcase
  end

  // cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second_step <= 1'b0;
    end else if (!running) begin
      if (start && !done && !draining) begin
        running <= 1'b1;
        element <= '0;
        address <= '0;
        second_step <= 1'b0;
      end
    end else if (!last_step_of_row) begin
      second_step <= 1'b1;
    end else begin
      second_step <= 1'b0;
      if (!last_row) begin
        address <= element_down ? address - 1'b1 : address + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        running <= 1'b0;
      end else begin
        element <= element + 1'b1;
        address <= next_element_down ? LAST_ADDRESS : '0;
      end
    end
  end

  // memory operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_address <= '0;
      write_value <= 1'b0;
    end else begin
      mem_read <= running && step_is_read;
      mem_write <= running && !step_is_read;
      mem_address <= address;
      write_value <= step_value;
    end
  end

  assign mem_write_data = {DATA_WIDTH{write_value}};

  // expected word, aligned with the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      expect_valid <= mem_read;
      expect_value <= write_value;
    end
  end

  assign expect_data = {DATA_WIDTH{expect_value}};

  // Hold done back until the last read's mismatch has come through the user's compare stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (running && last_step_of_row && last_row && (element == LAST_ELEMENT)) begin
        draining <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == DRAIN_LAST) begin
          draining <= 1'b0;
          done <= 1'b1;
        end
      end
      if (busy && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  assign busy = running || draining;

endmodule
