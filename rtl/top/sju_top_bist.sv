// Memory BIST of the top's macros and sequencing of the lanes' BIST.
// In BIST mode one March C- engine drives the four return-buffer macros with identical
// operations and a second one drives the descriptor macro. Each macro's read word is
// checked on its own and its mismatch registered before the four are combined. The lanes
// run their own engines, and the outputs gather every result once all have finished.
module sju_top_bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bist_mode,

  output logic          lane_mbist_en,
  input  logic [3:0]    lane_mbist_done,
  input  logic [3:0]    lane_mbist_fail,

  output logic          return_bist_select,
  output logic          return_bist_enable,
  output logic          return_bist_write_enable,
  output logic [5:0]    return_bist_address,
  output logic [255:0]  return_bist_write_data,
  input  logic [1023:0] return_read_data,

  output logic          desc_bist_select,
  output logic          desc_bist_enable,
  output logic          desc_bist_write_enable,
  output logic [7:0]    desc_bist_address,
  output logic [127:0]  desc_bist_write_data,
  input  logic [127:0]  desc_read_data,

  output logic          mbist_done,
  output logic          mbist_fail
);

  // mode registers
  logic bist_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      lane_mbist_en <= 1'b0;
    end else begin
      bist_run <= bist_mode;
      lane_mbist_en <= bist_mode;
    end
  end

  assign return_bist_select = bist_run;
  assign desc_bist_select = bist_run;

  // return-buffer engine
  logic         return_done;
  logic         return_fail;
  logic         return_read;
  logic         return_write;
  logic         return_expect_valid;
  // Only bit 0 of an expected word is read, because all its bits are equal.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] return_expect_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   return_mismatch;

  sju_mbist_march #(
    .ADDR_WIDTH     (6),
    .DATA_WIDTH     (256),
    .MISMATCH_DELAY (1)
  ) u_return_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_run),
    // busy is not needed at the top
    /* verilator lint_off PINCONNECTEMPTY */
    .busy           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done           (return_done),
    .fail           (return_fail),
    .mem_read       (return_read),
    .mem_write      (return_write),
    .mem_address    (return_bist_address),
    .mem_write_data (return_bist_write_data),
    .mismatch       (|return_mismatch),
    .expect_valid   (return_expect_valid),
    .expect_data    (return_expect_data)
  );

  assign return_bist_enable = return_read || return_write;
  assign return_bist_write_enable = return_write;

  // A read matches when its word is all ones or all zeros as the expected bit says.
  // Reduction trees avoid a 1,024-way fan-out of that bit into comparators.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_mismatch <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        return_mismatch[m] <= return_expect_valid && (return_expect_data[0] ? !(&return_read_data[256*m +: 256]) : (|return_read_data[256*m +: 256]));
      end
    end
  end

  // descriptor engine
  logic         desc_done;
  logic         desc_fail;
  logic         desc_read;
  logic         desc_write;
  logic         desc_expect_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] desc_expect_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         desc_mismatch;

  sju_mbist_march #(
    .ADDR_WIDTH     (8),
    .DATA_WIDTH     (128),
    .MISMATCH_DELAY (1)
  ) u_desc_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_run),
    // busy is not needed at the top
    /* verilator lint_off PINCONNECTEMPTY */
    .busy           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done           (desc_done),
    .fail           (desc_fail),
    .mem_read       (desc_read),
    .mem_write      (desc_write),
    .mem_address    (desc_bist_address),
    .mem_write_data (desc_bist_write_data),
    .mismatch       (desc_mismatch),
    .expect_valid   (desc_expect_valid),
    .expect_data    (desc_expect_data)
  );

  assign desc_bist_enable = desc_read || desc_write;
  assign desc_bist_write_enable = desc_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_mismatch <= 1'b0;
    end else begin
      desc_mismatch <= desc_expect_valid && (desc_expect_data[0] ? !(&desc_read_data) : (|desc_read_data));
    end
  end

  // gathered result
  logic [3:0] lane_done_in;
  logic [3:0] lane_fail_in;
  logic       all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_in <= '0;
      lane_fail_in <= '0;
    end else begin
      lane_done_in <= lane_mbist_done;
      lane_fail_in <= lane_mbist_fail;
    end
  end

  assign all_done = bist_run && return_done && desc_done && (&lane_done_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= all_done;
      mbist_fail <= all_done && (return_fail || desc_fail || (|lane_fail_in));
    end
  end

endmodule
