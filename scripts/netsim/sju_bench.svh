// Ports of sju, driven idle, the instance and its two clocks; included by every bench

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data = '0;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  wire  [47:0]  m_axi_araddr;
  wire  [1:0]   m_axi_arid;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  wire          join0_valid;
  wire          join1_valid;
  wire          join2_valid;
  wire          join3_valid;
  logic         join0_ready = 1'b1;
  logic         join1_ready = 1'b1;
  logic         join2_ready = 1'b1;
  logic         join3_ready = 1'b1;
  wire  [303:0] join0_data;
  wire  [303:0] join1_data;
  wire  [303:0] join2_data;
  wire  [303:0] join3_data;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] scan_in = '0;
  wire  [127:0] scan_out;
  wire          scan_frame;
  logic         mbist_en = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  sju dut (.*);

  // lite_clk rises on every other rising edge of clk
  always begin
    #0.5 clk = 1'b1;
    lite_clk = ~lite_clk;
    #0.5 clk = 1'b0;
  end
