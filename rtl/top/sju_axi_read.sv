// AXI4 read master: the AR queue and output registers, and R capture at the pins.
// Every AR pin comes straight from a flop, and the R flops take the pins with no
// gate in front. RREADY is a register that is high outside reset and BIST, which
// is safe because the fetch engine reserves return-buffer room for every read.
module sju_axi_read #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  // reads from the fetch engine
  input  logic         request_valid,
  input  logic [42:0]  request_block,
  input  logic [1:0]   request_lane,
  output logic         request_freed,

  // AR channel
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [47:0]  m_axi_araddr,
  output logic [1:0]   m_axi_arid,

  // R channel
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,

  // captured beat
  output logic         beat_valid,
  output logic [1:0]   beat_lane,
  output logic [255:0] beat_data,
  output logic         beat_error
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);

  // address queue
  logic [42:0]              queue_block [QUEUE_DEPTH];
  logic [1:0]               queue_lane [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   queue_count;
  logic                     queue_empty;

  // AR output registers
  logic                     arvalid_q;
  logic [42:0]              arblock_q;
  logic [1:0]               arid_q;
  logic                     ar_load;
  logic                     request_taken;

  assign queue_empty = (queue_count == '0);
  assign ar_load = !arvalid_q || m_axi_arready;
  assign request_taken = ar_load && !queue_empty;

  // The freed entry is reported a cycle late so that ARREADY reaches only the
  // flops of this queue. The fetch engine then counts each entry one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_freed <= 1'b0;
    end else begin
      request_freed <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_block[write_pointer] <= request_block;
      queue_lane[write_pointer] <= request_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (request_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (request_taken) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_WIDTH'(request_valid) - COUNT_WIDTH'(request_taken);
    end
  end

  // AR issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      arblock_q <= queue_block[read_pointer];
      arid_q <= queue_lane[read_pointer];
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = {arblock_q, 5'b0};
  assign m_axi_arid = arid_q;

  // R ready
  logic rready_q;
  logic rready_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      rready_seen_q <= 1'b0;
    end else begin
      rready_q <= !bist_mode;
      rready_seen_q <= rready_q;
    end
  end

  assign m_axi_rready = rready_q;

  // R capture at the pins
  // These flops take the pins with no reset and no enable to keep the input path
  // gate-free. The beat counts only when RREADY was high in the same cycle.
  logic         rvalid_pin_q;
  logic [255:0] rdata_pin_q;
  logic [1:0]   rid_pin_q;
  logic         rerror_pin_q;

  // RRESP bit 0 only tells EXOKAY from OKAY and SLVERR from DECERR, which are alike here
  /* verilator lint_off UNUSEDSIGNAL */
  logic         rresp_unused;
  assign rresp_unused = m_axi_rresp[0];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    rvalid_pin_q <= m_axi_rvalid;
    rdata_pin_q <= m_axi_rdata;
    rid_pin_q <= m_axi_rid;
    rerror_pin_q <= m_axi_rresp[1];
  end

  assign beat_valid = rvalid_pin_q && rready_seen_q;
  assign beat_lane = rid_pin_q;
  assign beat_data = rdata_pin_q;
  assign beat_error = rerror_pin_q;

endmodule
