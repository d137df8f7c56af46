// March C- on the lane's two prefetch memories at once, through their BIST ports
module sju_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,

  output logic        bist_select,
  output logic        bist_read_enable,
  output logic [6:0]  bist_read_address,
  output logic        bist_write_enable,
  output logic [6:0]  bist_write_address,
  output logic [63:0] bist_write_data,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,

  output logic        mbist_done,
  output logic        mbist_fail
);

  logic        engine_done;
  logic        engine_fail;
  logic        expect_valid;
  logic [63:0] expect_data;
  logic        mismatch;
  logic [6:0]  address;

  // The compare is registered, so that only the XOR and OR tree follow the
  // macro outputs, and the engine takes the mismatch a cycle later. The engine
  // starts from bist_select, the registered mbist_en, to keep the port one gate
  // from a flop. Busy is left open because the lane reports only done and fail.
  /* verilator lint_off PINCONNECTEMPTY */
  sju_mbist_march #(
    .ADDR_WIDTH     (7),
    .DATA_WIDTH     (64),
    .MISMATCH_DELAY (1)
  ) u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_select),
    .busy           (),
    .done           (engine_done),
    .fail           (engine_fail),
    .mem_read       (bist_read_enable),
    .mem_write      (bist_write_enable),
    .mem_address    (address),
    .mem_write_data (bist_write_data),
    .mismatch       (mismatch),
    .expect_valid   (expect_valid),
    .expect_data    (expect_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign bist_read_address = address;
  assign bist_write_address = address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      mismatch <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_select <= mbist_en;
      mismatch <= expect_valid && ((read_data_a != expect_data) || (read_data_b != expect_data));
      mbist_done <= engine_done;
      mbist_fail <= engine_fail;
    end
  end

endmodule
