// AXI4-Lite register file on the register clock.
// It takes one write and one read at a time. A write's address and data may arrive in
// either order, and the write is carried out once both are held. Core-domain fields are
// sampled as they stand at the register clock edge. Ready and valid outputs are gated by
// the raw reset pin so that they drop in the first cycle of a register reset.
module sju_regs
  import sju_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_rst_pin_n,

  // Address bits 1:0, data bits 31:12 and strobes 3:2 reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  input  logic [2:0]  status_jobs_held,
  input  logic [3:0]  status_lane_busy,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic [31:0] count_jobs,
  input  logic [31:0] count_elements,
  input  logic [31:0] count_beats,
  input  logic [31:0] count_busy_cycles,
  input  logic        event_job_retired,
  input  logic [3:0]  event_read_error,
  input  logic [3:0]  event_order_error,
  input  logic [3:0]  event_range_error
);

  // write channel
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_index;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid && awready;
  assign w_take = s_axil_wvalid && wready;
  assign write_go = aw_held && w_held;

  always_comb begin
    aw_held_next = (aw_held && !write_go) || aw_take;
    w_held_next = (w_held && !write_go) || w_take;
    bvalid_next = (bvalid && !s_axil_bready) || write_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid <= bvalid_next;
      awready <= !aw_held_next && !bvalid_next;
      wready <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata[11:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // write decode, per-byte strobes
  logic [11:0] write_bits;
  logic        write_error;
  logic        write_irq_enable;
  logic        write_irq_status;

  assign write_bits = write_data & {{4{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_error = write_go && (write_index == REG_ERROR);
  assign write_irq_enable = write_go && (write_index == REG_IRQ_ENABLE) && write_strobe[0];
  assign write_irq_status = write_go && (write_index == REG_IRQ_STATUS);

  // control and error registers; an event wins over a clear in the same cycle
  logic [11:0] error;
  logic [1:0]  irq_enable;
  logic        job_irq;
  logic [11:0] error_events;

  assign error_events = {event_range_error, event_order_error, event_read_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      irq_enable <= '0;
      job_irq <= 1'b0;
      irq <= 1'b0;
    end else begin
      error <= (error & ~(write_error ? write_bits : 12'd0)) | error_events;
      if (write_irq_enable) begin
        irq_enable <= write_data[1:0];
      end
      job_irq <= (job_irq && !(write_irq_status && write_bits[1])) || event_job_retired;
      irq <= ((|error) && irq_enable[0]) || (job_irq && irq_enable[1]);
    end
  end

  // read channel
  logic        arready;
  logic        rvalid;
  logic        ar_held;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        ar_take;
  logic        read_go;

  assign ar_take = s_axil_arvalid && arready;
  assign read_go = ar_held && !rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      ar_held <= (ar_held && !read_go) || ar_take;
      rvalid <= (rvalid && !s_axil_rready) || read_go;
      arready <= !((ar_held && !read_go) || ar_take) && !((rvalid && !s_axil_rready) || read_go);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_index <= s_axil_araddr[11:2];
    end
  end

  always_comb begin
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {22'd0, status_bist_fail, status_bist_done, status_lane_busy, 1'b0, status_jobs_held};
      REG_ERROR: read_value = {20'd0, error};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      REG_IRQ_STATUS: read_value = {30'd0, job_irq, |error};
      REG_JOBS: read_value = count_jobs;
      REG_ELEMENTS: read_value = count_elements;
      REG_BEATS: read_value = count_beats;
      REG_BUSY_CYCLES: read_value = count_busy_cycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s_axil_rdata <= read_value;
    end
  end

  // handshake outputs, low from the first cycle of the reset pin
  assign s_axil_awready = awready && lite_rst_pin_n;
  assign s_axil_wready = wready && lite_rst_pin_n;
  assign s_axil_bvalid = bvalid && lite_rst_pin_n;
  assign s_axil_arready = arready && lite_rst_pin_n;
  assign s_axil_rvalid = rvalid && lite_rst_pin_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
