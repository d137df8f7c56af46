`timescale 1ns/1ps

// Self-checking top-level testbench of sju, one run per +test=NAME
module sju_tb;

  // case file sizes
  localparam int MAX_DESC = 4096;
  localparam int MAX_MEM = 16384;
  localparam int MAX_EXP = 65536;
  localparam int MAX_READS = 16384;
  localparam int MAX_JOBS = MAX_DESC / 64;

  // bounds of the specification
  localparam int GROUP_LATENCY = 24;
  localparam int PREFETCH_PIPELINE = 8;
  localparam int PREFETCH_LATENCY = 11;
  localparam int LITE_TIMEOUT = 64;
  localparam int AR_PEAK = 6;
  localparam int AR_PEAK_WINDOW = 7;
  localparam int SETUP_WAIT = 3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_JOBS = 12'h014;
  localparam logic [11:0] REG_ELEMENTS = 12'h018;
  localparam logic [11:0] REG_BEATS = 12'h01C;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h534A_0100;

  // join_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_NEVER = 4;

  // ports
  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic         desc_valid;
  wire          desc_ready;
  logic [127:0] desc_data;
  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [47:0]  m_axi_araddr;
  wire  [1:0]   m_axi_arid;
  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  wire  [3:0]   join_valid;
  logic [3:0]   join_ready;
  wire  [303:0] join_data [4];
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;
  logic         test_mode;
  logic         scan_en;
  logic [127:0] scan_in;
  wire  [127:0] scan_out;
  wire          scan_frame;
  logic         mbist_en;
  wire          mbist_done;
  wire          mbist_fail;

  sju dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .join0_valid    (join_valid[0]),
    .join0_ready    (join_ready[0]),
    .join0_data     (join_data[0]),
    .join1_valid    (join_valid[1]),
    .join1_ready    (join_ready[1]),
    .join1_data     (join_data[1]),
    .join2_valid    (join_valid[2]),
    .join2_ready    (join_ready[2]),
    .join2_data     (join_data[2]),
    .join3_valid    (join_valid[3]),
    .join3_ready    (join_ready[3]),
    .join3_data     (join_data[3]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_frame     (scan_frame),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // run state

  string  test_name = "workload";
  real    period_ns = 1.0;
  real    half_ns = 0.5;
  real    quarter_ns = 0.25;
  bit     clocks_on = 1'b0;
  longint cycle = 0;
  int     core_up = 0;
  int     lite_up;
  int     test_low = 1000;
  longint max_cycles = 20000;
  int     stall_limit = 3000;
  longint last_progress = 0;

  int     failures = 0;
  string  first_failure = "";
  bit     finished = 1'b0;
  longint min_beats = 0;
  longint beats_checked = 0;
  longint ar_count = 0;
  longint r_count = 0;

  function automatic void fail(input string message);
    if (finished) return;
    failures++;
    if (first_failure == "") first_failure = message;
    if (failures <= 40) $display("[cycle %0d] check failed: %s", cycle, message);
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // case data

  string        case_name = "";
  bit           case_loaded = 1'b0;
  int           desc_total = 0;
  int           mem_total = 0;
  int           exp_total = 0;
  int           read_total = 0;
  int           job_count = 0;
  logic [127:0] desc_words [0:MAX_DESC];
  logic [319:0] mem_words [0:MAX_MEM];
  logic [319:0] exp_words [0:MAX_EXP];
  logic [63:0]  read_words [0:MAX_READS];
  int           mem_index [logic [47:0]];
  int           listed_reads [logic [49:0]];
  int           issued_reads [logic [49:0]];

  // fibers, indexed job * 64 + fiber
  logic [47:0]  fiber_first [0:MAX_DESC-1];
  int           fiber_offset [0:MAX_DESC-1];
  int           fiber_length [0:MAX_DESC-1];
  int           fiber_blocks [0:MAX_DESC-1];
  int           fiber_required [0:MAX_DESC-1];
  int           fiber_next [0:MAX_DESC-1];
  bit           fiber_clean [0:MAX_DESC-1];
  int           lane_required_left [0:MAX_JOBS-1][4];
  int           required_left = 0;
  int           current_job [4];

  // what the case must show
  int           expected [4][$];
  int           expected_next [4];
  int           stream_job [4];
  longint       expected_beats = 0;
  bit           job_spaced [0:MAX_JOBS-1];
  logic [11:0]  case_error_bits = '0;
  longint       case_elements = 0;
  longint       case_groups = 0;
  int           case_idle_lanes = 0;
  int           case_empty_intersections = 0;
  int           case_empty_fibers = 0;
  int           case_range_fibers = 0;
  int           case_error_blocks [4];
  int           delayed_reads = 0;
  longint       busy_floor = 0;
  longint       case_start = 0;
  longint       header_edge [4];

  // memory model and stream state

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] fiber;
    logic [31:0] block;
    logic [63:0] due;
  } read_t;

  read_t  outstanding [4][$];
  int     base_latency = 40;
  int     jitter = 16;
  int     ar_gap = 0;
  int     r_gap = 0;
  int     desc_gap = 0;
  int     exokay = 0;
  bit     desc_noise = 1'b0;
  longint desc_waits = 0;
  int     r_spacing = 0;
  bit     ar_enable = 1'b1;
  longint last_r_cycle = -1000;
  longint last_spaced_r_cycle = -1000;
  int     r_lane = 0;
  bit     r_taken = 1'b0;
  longint r_edge [longint];

  bit          ar_waiting = 1'b0;
  logic [47:0] ar_last_address = '0;
  logic [1:0]  ar_last_id = '0;

  bit     desc_run = 1'b0;
  bit     desc_dummy = 1'b0;
  bit     desc_took = 1'b0;
  int     desc_next = 0;
  int     desc_limit = 0;
  longint desc_first_offer = -1;
  longint desc_first_take = -1;

  int           ready_mode [4];
  int           burst_left [4];
  bit           burst_ready [4];
  bit           join_seen [4];
  bit           join_took [4];
  logic [303:0] join_last [4];
  longint       join_since [4];
  longint       join_last_take [4];
  longint       group_edge [4][$];
  int           group_size [4][$];
  int           group_job [4][$];
  longint       run_edge [4][$];
  bit           run_group [4][$];

  // The prefetch latency and the lanes' static pins are seen only through the
  // probes of tb/sju_tb_probes.sv, which bind into the design. Sign-off's bench
  // may not reach inside the design, so only the project's own runs compile them.
`ifdef SJU_TB_PROBES
  localparam bit PROBES = 1'b1;
`else
  localparam bit PROBES = 1'b0;
`endif

  // For each leaf of a lane's current job: its fiber's coordinates, the read
  // edge of each as the probes saw it, the next one a read may fetch, and the
  // next one the pipeline model takes
  logic [31:0]  leaf_coord [4][16][$];
  longint       leaf_read [4][16][$];
  int           leaf_fetched [4][16];
  int           leaf_merged [4][16];
  bit           lane_timed [4];
  longint       lane_next_start [4];

  // prefetch latency and static pin results
  int           prefetch_timed = 0;
  int           prefetch_full_groups = 0;
  int           prefetch_contended = 0;
  int           prefetch_untimed_jobs = 0;
  int           prefetch_error_jobs = 0;
  longint       prefetch_fastest = 0;
  longint       prefetch_slowest = 0;
  longint       prefetch_contended_worst = 0;
  int           prefetch_required = 1;
  int           prefetch_full_required = 0;
  int           static_misses = 0;

  bit     verbose = 1'b0;
  bit     traffic_checks = 1'b1;
  bit     check_latency = 1'b0;
  bit     check_runs = 1'b0;
  longint run_from = 0;
  int     latency_checks = 0;
  longint latency_worst = 0;
  longint run_beats = 0;
  int     run_jobs = 0;

  // AR rate and job setup turns
  longint ar_edges [$];
  int     ar_peak = 0;
  longint job_held_edge [0:MAX_JOBS-1];
  longint terminator_edge [4];
  longint header_seen_edge [$];
  int     header_seen_lane [$];
  int     setup_wait_worst = 0;

  bit     bist_watch = 1'b0;
  bit     bist_done_seen = 1'b0;
  longint bist_done_cycle = -1;
  longint frame_cycle [$];

  // clocks: lite_clk rises on every other rising edge of clk

  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.0;
    end
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
`ifdef SJU_TB_PROBES
    sju_tb_probe::period_ns = period_ns;
    sju_tb_probe::half_ns = half_ns;
`endif
    clocks_on = 1'b1;
    forever begin
      #(half_ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  always @(posedge lite_clk) begin
    if (!lite_rst_n) lite_up <= 0;
    else if (lite_up < 1000000) lite_up <= lite_up + 1;
  end

  // Inputs change a quarter period after a rising edge of clk and outputs
  // are sampled a quarter period before the next one, so the testbench never
  // races the design's own edges.
  initial begin : core_loop
    wait (clocks_on);
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      if (!rst_n) core_up = 0;
      else if (core_up < 1000000) core_up = core_up + 1;
      if (test_mode) test_low = 0;
      else if (test_low < 1000) test_low = test_low + 1;
      #(quarter_ns);
      drive_core();
      #(half_ns);
      sample_core();
    end
  end

  // beat decoding for messages

  function automatic string describe(input logic [303:0] beat);
    if (beat[47:32] != 16'h0) begin
      return $sformatf("group coord %0d mask %04h", beat[31:0], beat[47:32]);
    end
    return $sformatf("%s op %0d active %04h read %0d order %0d range %0d slot %0d%s",
                     beat[48] ? "terminator" : "header", beat[49], beat[65:50], beat[66],
                     beat[67], beat[68], beat[70:69],
                     (beat[303:71] != '0 || beat[31:0] != '0) ? " with non-zero reserved bits" : "");
  endfunction

  // case loading

  function automatic bit file_missing(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b1;
    $fclose(handle);
    return 1'b0;
  endfunction

  // Walks one fiber's coordinates through the memory words. Blocks up to the
  // first error response or the first coordinate that does not increase must
  // be read; later blocks of the fiber may be read.
  function automatic void scan_fiber(input int fiber);
    int          block;
    int          word;
    int          current;
    int          index;
    logic [47:0] address;
    logic [31:0] coord;
    logic [31:0] previous;
    logic [255:0] data;

    current = -1;
    previous = '0;
    data = '0;
    fiber_required[fiber] = fiber_blocks[fiber];
    fiber_clean[fiber] = 1'b0;
    for (index = 0; index < fiber_length[fiber]; index++) begin
      word = fiber_offset[fiber] + index;
      block = word / 8;
      if (block != current) begin
        current = block;
        address = fiber_first[fiber] + 48'(32 * block);
        if (!mem_index.exists(address)) begin
          fail($sformatf("case %s: block %h of fiber %0d is not in the memory file", case_name, address, fiber));
          return;
        end
        if (mem_words[mem_index[address]][305]) begin
          fiber_required[fiber] = block + 1;
          case_error_blocks[mem_words[mem_index[address]][305:304]]++;
          return;
        end
        data = mem_words[mem_index[address]][255:0];
      end
      coord = data[32 * (word % 8) +: 32];
      if (index > 0 && coord <= previous) begin
        fiber_required[fiber] = block + 1;
        return;
      end
      previous = coord;
      case_elements++;
    end
    fiber_clean[fiber] = 1'b1;
  endfunction

  function automatic void reset_case_state();
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      expected_next[k] = 0;
      stream_job[k] = 0;
      current_job[k] = 0;
      outstanding[k].delete();
      group_edge[k].delete();
      group_size[k].delete();
      group_job[k].delete();
      run_edge[k].delete();
      run_group[k].delete();
      join_last_take[k] = -1;
      header_edge[k] = 0;
      case_error_blocks[k] = 0;
      terminator_edge[k] = -1;
    end
    header_seen_edge.delete();
    header_seen_lane.delete();
    for (int j = 0; j < MAX_JOBS; j++) begin
      job_spaced[j] = 1'b0;
      job_held_edge[j] = -1;
      for (int k = 0; k < 4; k++) begin
        lane_required_left[j][k] = 0;
      end
    end
    mem_index.delete();
    listed_reads.delete();
    issued_reads.delete();
    r_edge.delete();
    required_left = 0;
    case_error_bits = '0;
    case_elements = 0;
    case_groups = 0;
    case_idle_lanes = 0;
    case_empty_intersections = 0;
    case_empty_fibers = 0;
    case_range_fibers = 0;
    delayed_reads = 0;
    busy_floor = 0;
    case_start = cycle;
    desc_next = 0;
    desc_first_offer = -1;
    desc_first_take = -1;
  endfunction

  task automatic load_case(input string name);
    string        prefix;
    logic [127:0] descriptor;
    logic [63:0]  top;
    logic [47:0]  base;
    logic [49:0]  key;
    logic [303:0] beat;
    int           need [logic [49:0]];
    int           may [logic [49:0]];
    int           job;
    int           groups;

    case_loaded = 1'b0;
    desc_run = 1'b0;
    case_name = name;
    reset_case_state();
    prefix = {"tests/cases/", name};
    if (file_missing({prefix, ".desc.hex"}) || file_missing({prefix, ".mem.hex"})
        || file_missing({prefix, ".exp.hex"}) || file_missing({prefix, ".reads.hex"})) begin
      fail($sformatf("case %s: a file is missing", name));
      finish_run();
    end
    $readmemh({prefix, ".desc.hex"}, desc_words);
    $readmemh({prefix, ".mem.hex"}, mem_words);
    $readmemh({prefix, ".exp.hex"}, exp_words);
    $readmemh({prefix, ".reads.hex"}, read_words);
    desc_total = int'(desc_words[0][31:0]);
    mem_total = int'(mem_words[0][31:0]);
    exp_total = int'(exp_words[0][31:0]);
    read_total = int'(read_words[0][31:0]);
    if (desc_total <= 0 || desc_total > MAX_DESC || desc_total % 64 != 0 || mem_total > MAX_MEM
        || exp_total <= 0 || exp_total > MAX_EXP || read_total > MAX_READS) begin
      fail($sformatf("case %s: bad entry counts (desc %0d mem %0d exp %0d reads %0d)",
                     name, desc_total, mem_total, exp_total, read_total));
      finish_run();
    end
    job_count = desc_total / 64;

    // memory blocks
    for (int i = 1; i <= mem_total; i++) begin
      base = mem_words[i][303:256];
      if (base[4:0] != 5'b0 || mem_index.exists(base)) begin
        fail($sformatf("case %s: memory word %0d has a bad or repeated address %h", name, i, base));
      end
      mem_index[base] = i;
    end

    // fibers
    for (int i = 0; i < desc_total; i++) begin
      descriptor = desc_words[1 + i];
      base = {descriptor[47:2], 2'b00};
      top = {16'b0, base} + 64'(descriptor[63:48]) * 64'd4;
      fiber_first[i] = {base[47:5], 5'b0};
      fiber_offset[i] = int'(base[4:2]);
      fiber_length[i] = int'(descriptor[63:48]);
      fiber_next[i] = 0;
      fiber_blocks[i] = 0;
      fiber_required[i] = 0;
      fiber_clean[i] = 1'b1;
      if (descriptor[64] && top > 64'h1_0000_0000_0000) begin
        case_range_fibers++;
        fiber_length[i] = 0;
      end else if (descriptor[64] && descriptor[63:48] == 16'h0) begin
        case_empty_fibers++;
      end else if (descriptor[64]) begin
        fiber_blocks[i] = (fiber_offset[i] + fiber_length[i] + 7) / 8;
        scan_fiber(i);
      end else begin
        fiber_length[i] = 0;
      end
      lane_required_left[i / 64][(i % 64) / 16] += fiber_required[i];
      required_left += fiber_required[i];
      for (int b = 0; b < fiber_blocks[i]; b++) begin
        key = {2'((i % 64) / 16), fiber_first[i] + 48'(32 * b)};
        if (b < fiber_required[i]) need[key] = need.exists(key) ? need[key] + 1 : 1;
        else may[key] = may.exists(key) ? may[key] + 1 : 1;
      end
    end

    // the reads file against the descriptors
    for (int i = 1; i <= read_total; i++) begin
      key = read_words[i][49:0];
      listed_reads[key] = listed_reads.exists(key) ? listed_reads[key] + 1 : 1;
    end
    foreach (need[k]) begin
      if (!listed_reads.exists(k) || listed_reads[k] < need[k]) begin
        fail($sformatf("case %s: block %h of lane %0d must be read but the reads file lacks it", name, k[47:0], k[49:48]));
      end
    end
    foreach (listed_reads[k]) begin
      if (listed_reads[k] > (need.exists(k) ? need[k] : 0) + (may.exists(k) ? may[k] : 0)) begin
        fail($sformatf("case %s: the reads file lists block %h of lane %0d, which no fiber reads", name, k[47:0], k[49:48]));
      end
    end

    // expected streams
    for (int i = 1; i <= exp_total; i++) begin
      expected[exp_words[i][313:312]].push_back(i);
    end
    expected_beats = longint'(exp_total);
    for (int k = 0; k < 4; k++) begin
      job = 0;
      groups = 0;
      foreach (expected[k][i]) begin
        beat = exp_words[expected[k][i]][303:0];
        if (beat[47:32] != 16'h0) begin
          groups++;
          case_groups++;
          if (beat[47:32] == 16'hFFFF && job < MAX_JOBS) job_spaced[job] = 1'b1;
        end else if (beat[48]) begin
          if (beat[65:50] == 16'h0) case_idle_lanes++;
          if (beat[49] && beat[65:50] != 16'h0 && groups == 0) case_empty_intersections++;
          case_error_bits[k] |= beat[66];
          case_error_bits[4 + k] |= beat[67];
          case_error_bits[8 + k] |= beat[68];
          job++;
          groups = 0;
        end else begin
          case_error_bits[8 + k] |= beat[68];
        end
      end
      if (job != job_count) begin
        fail($sformatf("case %s: lane %0d expects %0d terminators for %0d jobs", name, k, job, job_count));
      end
    end

    $display("case %s: %0d jobs, %0d memory blocks, %0d reads listed, %0d beats expected",
             name, job_count, mem_total, read_total, exp_total);
    desc_limit = desc_total;
    for (int k = 0; k < 4; k++) prefetch_job_start(k, 0);
    case_loaded = 1'b1;
  endtask

  // core-domain drivers

  function automatic void pick_response();
    int    lane;
    int    start;
    read_t entry;
    bit    spaced;

    if (chance(r_gap)) return;
    start = $urandom_range(3);
    for (int i = 0; i < 4; i++) begin
      lane = (start + i) % 4;
      if (outstanding[lane].size() == 0) continue;
      entry = outstanding[lane][0];
      if (longint'(entry.due) > cycle) continue;
      spaced = entry.word != 0 && job_spaced[entry.fiber / 64];
      if (r_spacing > 0 && spaced && cycle - last_r_cycle < longint'(r_spacing)) continue;
      if (r_spacing > 0 && cycle - last_spaced_r_cycle < longint'(r_spacing)) continue;
      m_axi_rvalid = 1'b1;
      m_axi_rid = 2'(lane);
      m_axi_rdata = entry.word != 0 ? mem_words[entry.word][255:0] : '0;
      m_axi_rresp = entry.word != 0 ? mem_words[entry.word][305:304] : 2'b00;
      if (m_axi_rresp == 2'b00 && chance(exokay)) m_axi_rresp = 2'b01;
      r_lane = lane;
      return;
    end
  endfunction

  function automatic void drive_core();
    // descriptors
    if (!rst_n) begin
      desc_valid = 1'b0;
    end else if (desc_dummy) begin
      desc_valid = 1'b1;
      desc_data = {62'b0, 2'b01, 16'd8, 48'h0000_0100_0000};
    end else if (desc_valid && !desc_took && desc_run) begin
      desc_valid = 1'b1;
    end else if (desc_run && desc_next < desc_limit && !chance(desc_gap)) begin
      desc_valid = 1'b1;
      desc_data = desc_words[1 + desc_next];
      if (desc_first_offer < 0) desc_first_offer = cycle;

      // reserved bits and base[1:0] are ignored by the unit
      if (desc_noise) begin
        desc_data[127:66] = {$urandom, $urandom[29:0]};
        desc_data[1:0] = 2'($urandom_range(3));
      end
    end else begin
      desc_valid = 1'b0;
    end

    // read address
    m_axi_arready = rst_n && ar_enable && !chance(ar_gap);

    // read data, in order per ID
    if (!rst_n) begin
      m_axi_rvalid = 1'b0;
    end else if (!(m_axi_rvalid && !r_taken)) begin
      m_axi_rvalid = 1'b0;
      pick_response();
    end

    // join streams
    for (int k = 0; k < 4; k++) begin
      case (ready_mode[k])
        READY_ALWAYS: join_ready[k] = 1'b1;
        READY_TOGGLE: join_ready[k] = cycle[0] ^ k[0];
        READY_RANDOM: join_ready[k] = 1'($urandom_range(1));
        READY_BURSTS: begin
          if (burst_left[k] == 0) begin
            burst_ready[k] = !burst_ready[k];
            burst_left[k] = $urandom_range(1, 9);
          end
          burst_left[k]--;
          join_ready[k] = burst_ready[k];
        end
        default: join_ready[k] = 1'b0;
      endcase
    end
  endfunction

  // core-domain monitors

  // The fetch engine issues up to six reads in seven cycles. The AR port
  // shows that rate only while ARREADY stays high, because a stalled AR queue
  // drains one read a cycle.
  function automatic void note_ar_rate(input longint edge_next);
    ar_edges.push_back(edge_next);
    while (ar_edges[0] <= edge_next - longint'(AR_PEAK_WINDOW)) void'(ar_edges.pop_front());
    if (ar_edges.size() > ar_peak) ar_peak = ar_edges.size();
    if (ar_gap == 0 && ar_edges.size() > AR_PEAK) begin
      fail($sformatf("%0d AR handshakes in the %0d cycles up to edge %0d, at most %0d are allowed",
                     ar_edges.size(), AR_PEAK_WINDOW, edge_next, AR_PEAK));
    end
  endfunction

  function automatic void handle_ar(input longint edge_next);
    logic [47:0] address;
    logic [49:0] key;
    int          lane;
    int          found;
    int          job;
    int          block;
    int          listed;
    int          issued;
    read_t       entry;

    address = m_axi_araddr;
    lane = int'(m_axi_arid);
    found = -1;
    ar_count++;
    note_ar_rate(edge_next);
    last_progress = cycle;
    entry = '0;
    entry.due = 64'(cycle + longint'(base_latency) + longint'($urandom_range(jitter)));
    if (address[4:0] != 5'b0) fail($sformatf("AR address %h is not block aligned", address));

    if (!case_loaded) begin
      fail($sformatf("AR lane %0d address %h with no job running", lane, address));
    end else begin
      // the next block of one of the lane's fibers, in the lane's job order
      for (job = current_job[lane]; job < job_count; job++) begin
        for (int leaf = 0; leaf < 16; leaf++) begin
          int fiber;
          fiber = job * 64 + lane * 16 + leaf;
          if (fiber_next[fiber] < fiber_blocks[fiber]
              && fiber_first[fiber] + 48'(32 * fiber_next[fiber]) == address) begin
            found = fiber;
            break;
          end
        end
        if (found >= 0 || lane_required_left[job][lane] > 0) break;
      end
      if (found < 0) begin
        fail($sformatf("AR lane %0d address %h at edge %0d is not the next block of any fiber of the lane",
                       lane, address, edge_next));
      end else begin
        job = found / 64;
        current_job[lane] = job;
        block = fiber_next[found];
        fiber_next[found]++;
        if (block < fiber_required[found]) begin
          lane_required_left[job][lane]--;
          required_left--;
        end
        key = {2'(lane), address};
        listed = listed_reads.exists(key) ? listed_reads[key] : 0;
        issued = issued_reads.exists(key) ? issued_reads[key] : 0;
        if (issued >= listed) begin
          fail($sformatf("AR lane %0d address %h (block %0d of fiber %0d, job %0d) is outside the case's read set",
                         lane, address, block, found % 64, job));
        end
        issued_reads[key] = issued + 1;
        entry.fiber = 32'(found);
        entry.block = 32'(block);
      end
      if (mem_index.exists(address)) begin
        entry.word = 32'(mem_index[address]);
        entry.due = entry.due + 64'(mem_words[mem_index[address]][319:312]);
        if (mem_words[mem_index[address]][319:312] >= 8'd50) delayed_reads++;
      end
    end
    outstanding[lane].push_back(entry);
    if (verbose) $display("edge %0d AR lane %0d %h fiber %0d block %0d", edge_next, lane, address, entry.fiber % 64, entry.block);
  endfunction

  function automatic void handle_r(input longint edge_next);
    read_t entry;
    int    job;

    r_count++;
    last_progress = cycle;
    last_r_cycle = cycle;
    if (verbose) $display("edge %0d R lane %0d resp %0d", edge_next, r_lane, m_axi_rresp);
    if (outstanding[r_lane].size() == 0) return;
    entry = outstanding[r_lane].pop_front();
    if (entry.word == 0) return;
    job = int'(entry.fiber) / 64;
    if (job_spaced[job]) last_spaced_r_cycle = cycle;
    r_edge[longint'(entry.fiber) * 16384 + longint'(entry.block)] = edge_next;
  endfunction

  // Port latency of a group of all 16 leaves, from the R handshake of the
  // last block it needs. Only groups that waited for that block count, as the
  // bound holds when no other beat of the lane is in flight.
  function automatic void check_group_latency(input int lane, input logic [303:0] beat, input int job);
    longint latest;
    longint latency;
    longint key;
    int     fiber;
    int     block;

    latest = -1;
    for (int leaf = 0; leaf < 16; leaf++) begin
      fiber = job * 64 + lane * 16 + leaf;
      block = (fiber_offset[fiber] + int'(beat[48 + 16 * leaf +: 16])) / 8;
      key = longint'(fiber) * 16384 + longint'(block);
      if (!r_edge.exists(key)) begin
        fail($sformatf("join%0d: group %0d needs block %0d of leaf %0d, which was never returned",
                       lane, beat[31:0], block, leaf));
        return;
      end
      if (r_edge[key] > latest) latest = r_edge[key];
    end
    if (join_last_take[lane] > latest) return;
    latency = join_since[lane] - latest;
    latency_checks++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > longint'(GROUP_LATENCY)) begin
      fail($sformatf("join%0d: group %0d of all 16 leaves appeared %0d cycles after its last R beat, the bound is %0d",
                     lane, beat[31:0], latency, GROUP_LATENCY));
    end
  endfunction

  // With every block of the job in the prefetch memory, the leaves supply
  // their runs and the lane sends one beat a cycle up to its terminator.
  function automatic void check_run(input int lane, input int job);
    longint start;
    int     first;
    int     gaps;

    start = run_from;
    first = -1;
    gaps = 0;
    foreach (run_edge[lane][i]) begin
      if (run_group[lane][i] && run_edge[lane][i] >= start) begin
        first = i;
        break;
      end
    end
    if (first < 0) return;
    for (int i = first + 1; i < run_edge[lane].size(); i++) begin
      if (run_edge[lane][i] != run_edge[lane][i - 1] + 1) begin
        if (gaps == 0) begin
          fail($sformatf("join%0d job %0d: no beat for %0d cycles after edge %0d, with every block prefetched since edge %0d",
                         lane, job, run_edge[lane][i] - run_edge[lane][i - 1] - 1, run_edge[lane][i - 1], start));
        end
        gaps++;
      end
    end
    run_beats += longint'(run_edge[lane].size()) - longint'(first);
    run_jobs++;
  endfunction

  // prefetch latency
  function automatic logic [31:0] fiber_coord(input int fiber, input int index);
    int          word;
    logic [47:0] address;
    word = fiber_offset[fiber] + index;
    address = fiber_first[fiber] + 48'(32 * (word / 8));
    if (!mem_index.exists(address)) return '0;
    return mem_words[mem_index[address]][32 * (word % 8) +: 32];
  endfunction

  function automatic void prefetch_job_start(input int lane, input longint first_start);
    int job;
    int fiber;

    job = stream_job[lane];
    lane_timed[lane] = PROBES && job < job_count;
    lane_next_start[lane] = first_start;
    for (int leaf = 0; leaf < 16; leaf++) begin
      leaf_coord[lane][leaf].delete();
      leaf_read[lane][leaf].delete();
      leaf_fetched[lane][leaf] = 0;
      leaf_merged[lane][leaf] = 0;
      if (!lane_timed[lane]) continue;
      fiber = job * 64 + lane * 16 + leaf;
      if (!fiber_clean[fiber] && lane_timed[lane]) begin
        lane_timed[lane] = 1'b0;
        prefetch_error_jobs++;
      end
      for (int index = 0; index < fiber_length[fiber]; index++) begin
        leaf_coord[lane][leaf].push_back(fiber_coord(fiber, index));
        leaf_read[lane][leaf].push_back(-1);
      end
    end
  endfunction

  // Each read returns a pair of words in fiber order, and either word may lie
  // outside the fiber (ahead of its first coordinate or past its last).
  function automatic void take_reads();
`ifdef SJU_TB_PROBES
    sju_tb_probe::read_t record;
    logic [31:0]         word;
    int                  lane;
    int                  leaf;
    int                  index;

    while (sju_tb_probe::reads.size() > 0) begin
      record = sju_tb_probe::reads.pop_front();
      if (!case_loaded || !traffic_checks) continue;
      lane = int'(record.lane);
      leaf = int'(record.leaf);
      for (int half = 0; half < 2; half++) begin
        word = record.words[32 * half +: 32];
        index = leaf_fetched[lane][leaf];
        if (index < leaf_coord[lane][leaf].size() && leaf_coord[lane][leaf][index] == word) begin
          leaf_read[lane][leaf][index] = record.read_edge;
          leaf_fetched[lane][leaf]++;
        end
      end
    end
`endif
  endfunction

  // what the tree waits for in this leaf before it takes the leaf's next coordinate
  function automatic longint leaf_known(input int lane, input int leaf);
    int length;
    length = leaf_coord[lane][leaf].size();
    if (length == 0) return 0;
    if (leaf_merged[lane][leaf] < length) return leaf_read[lane][leaf][leaf_merged[lane][leaf]];
    return leaf_read[lane][leaf][length - 1];
  endfunction

  // A group's prefetch latency runs from the read of the prefetch memories (the
  // lane pipeline's cycle 0) to the cycle in which the lane presents it. The
  // group waits for the read of its coordinate in every leaf of its mask, and
  // in every other active leaf for the read of that leaf's next larger
  // coordinate (or its last one), because the tree decides only when every
  // head is known. The latest of these reads starts the group. It is
  // uncontended when a pipeline that takes one coordinate a cycle, dropped
  // ones included, would start it at that read, and no beat ahead of it was
  // taken late. Every uncontended group must meet the bound, and the fastest
  // must show the pipeline's eight cycles.
  function automatic void prefetch_group(input int lane, input logic [303:0] beat, input longint present,
                                         input longint taken);
    logic [31:0] coord;
    logic [31:0] next;
    logic [15:0] members;
    bit          found;
    longint      known;
    longint      ready;
    longint      start;
    longint      group_ready;
    longint      group_start;
    longint      latency;

    if (!lane_timed[lane]) return;
    coord = beat[31:0];
    group_ready = -1;
    group_start = -1;
    members = '0;

    // the lane's coordinates up to this group, smallest first
    forever begin
      found = 1'b0;
      next = '0;
      for (int leaf = 0; leaf < 16; leaf++) begin
        if (leaf_merged[lane][leaf] < leaf_coord[lane][leaf].size()
            && (!found || leaf_coord[lane][leaf][leaf_merged[lane][leaf]] < next)) begin
          next = leaf_coord[lane][leaf][leaf_merged[lane][leaf]];
          found = 1'b1;
        end
      end
      if (!found || next > coord) break;
      ready = 0;
      for (int leaf = 0; leaf < 16; leaf++) begin
        known = leaf_known(lane, leaf);
        if (known < 0) begin
          lane_timed[lane] = 1'b0;
          prefetch_untimed_jobs++;
          if (verbose) $display("join%0d: coordinate %0d waits on leaf %0d, whose read was not seen", lane, next, leaf);
          return;
        end
        if (known > ready) ready = known;
      end
      start = ready > lane_next_start[lane] ? ready : lane_next_start[lane];
      lane_next_start[lane] = start + 1;
      for (int leaf = 0; leaf < 16; leaf++) begin
        if (leaf_merged[lane][leaf] < leaf_coord[lane][leaf].size() && leaf_coord[lane][leaf][leaf_merged[lane][leaf]] == next) begin
          if (next == coord) members[leaf] = 1'b1;
          leaf_merged[lane][leaf]++;
        end
      end
      if (next == coord) begin
        group_ready = ready;
        group_start = start;
        break;
      end
    end

    // a group that the leaves do not hold is reported by the beat check
    if (group_ready < 0 || members != beat[47:32]) begin
      lane_timed[lane] = 1'b0;
      prefetch_untimed_jobs++;
      return;
    end

    latency = present - group_ready + 1;
    if (group_start == group_ready) begin
      if (prefetch_timed == 0 || latency < prefetch_fastest) prefetch_fastest = latency;
      if (latency > prefetch_slowest) prefetch_slowest = latency;
      prefetch_timed++;
      if (members == 16'hFFFF) prefetch_full_groups++;
      if (latency > longint'(PREFETCH_LATENCY)) begin
        fail($sformatf("join%0d: uncontended group %0d mask %04h reached the output %0d cycles after its prefetch read at edge %0d, the bound is %0d",
                       lane, coord, members, latency, group_ready, PREFETCH_LATENCY));
      end
    end else begin
      prefetch_contended++;
      if (latency > prefetch_contended_worst) prefetch_contended_worst = latency;
    end
    prefetch_taken(lane, taken);
  endfunction

  // No later beat can be presented before the edge at which this one is taken.
  function automatic void prefetch_taken(input int lane, input longint taken);
    if (taken - longint'(PREFETCH_PIPELINE - 1) > lane_next_start[lane]) lane_next_start[lane] = taken - longint'(PREFETCH_PIPELINE - 1);
  endfunction

  function automatic void prefetch_summary();
    if (!PROBES) return;
    $display("prefetch latency: %0d uncontended groups timed (%0d of all 16 leaves), fastest %0d and slowest %0d cycles from the read, bound %0d; %0d contended groups, worst %0d; %0d lane jobs with a read or order error and %0d with an unmatched read left untimed",
             prefetch_timed, prefetch_full_groups, prefetch_fastest, prefetch_slowest, PREFETCH_LATENCY,
             prefetch_contended, prefetch_contended_worst, prefetch_error_jobs, prefetch_untimed_jobs);
    if (prefetch_timed > 0 && prefetch_fastest != longint'(PREFETCH_PIPELINE)) begin
      fail($sformatf("the fastest uncontended group took %0d cycles from its prefetch read, the lane's pipeline has %0d",
                     prefetch_fastest, PREFETCH_PIPELINE));
    end
    if (prefetch_timed < prefetch_required) begin
      fail($sformatf("only %0d uncontended groups were timed from their prefetch reads, at least %0d expected",
                     prefetch_timed, prefetch_required));
    end
    if (prefetch_full_groups < prefetch_full_required) begin
      fail($sformatf("only %0d uncontended groups of all 16 leaves were timed from their prefetch reads, at least %0d expected",
                     prefetch_full_groups, prefetch_full_required));
    end
  endfunction

  function automatic void take_probe_reports();
`ifdef SJU_TB_PROBES
    while (sju_tb_probe::failures.size() > 0) fail(sju_tb_probe::failures.pop_front());
    while (sju_tb_probe::misses.size() > 0) begin
      static_misses++;
      $display("[cycle %0d] listed miss: %s", cycle, sju_tb_probe::misses.pop_front());
    end
`endif
  endfunction

  function automatic void static_pins_summary();
`ifdef SJU_TB_PROBES
    $display("static lane pins: %0d changes of scan_en (fewest cycles to the next lane edge %0d) and %0d of mbist_en judged, %0d listed misses",
             sju_tb_probe::scan_changes, sju_tb_probe::scan_changes > 0 ? sju_tb_probe::scan_gap_min : 0,
             sju_tb_probe::mbist_changes, static_misses);
    for (int k = 0; k < 4; k++) begin
      if (!sju_tb_probe::lane_armed[k]) fail($sformatf("lane %0d never sampled its reset, so its static pins went unchecked", k));
    end
`endif
  endfunction

  function automatic void check_beat(input int lane, input logic [303:0] beat, input longint edge_next);
    logic [303:0] want;
    int           job;

    last_progress = cycle;
    if (!case_loaded || expected_next[lane] >= expected[lane].size()) begin
      fail($sformatf("join%0d: unexpected beat, %s", lane, describe(beat)));
      return;
    end
    want = exp_words[expected[lane][expected_next[lane]]][303:0];
    if (beat != want) begin
      fail($sformatf("join%0d beat %0d (job %0d): expected %s, got %s", lane, expected_next[lane],
                     stream_job[lane], describe(want), describe(beat)));
      if (beat[47:32] == want[47:32] && beat[31:0] == want[31:0]) begin
        $display("    positions differ: expected %h, got %h", want[303:48], beat[303:48]);
      end
    end
    expected_next[lane]++;
    beats_checked++;
    if (verbose) $display("edge %0d join%0d %s", edge_next, lane, describe(beat));

    job = stream_job[lane];
    if (beat[47:32] != 16'h0) begin
      group_edge[lane].push_back(edge_next);
      group_size[lane].push_back($countones(beat[47:32]));
      group_job[lane].push_back(job);
      run_edge[lane].push_back(edge_next);
      run_group[lane].push_back(1'b1);
      if (check_latency && beat[47:32] == 16'hFFFF && job < MAX_JOBS) check_group_latency(lane, beat, job);
      prefetch_group(lane, beat, join_since[lane], edge_next);
    end else if (beat[48]) begin
      if (edge_next - header_edge[lane] > busy_floor) busy_floor = edge_next - header_edge[lane];
      terminator_edge[lane] = edge_next;
      run_edge[lane].push_back(edge_next);
      run_group[lane].push_back(1'b0);
      if (check_runs) check_run(lane, job);
      run_edge[lane].delete();
      run_group[lane].delete();
      stream_job[lane]++;
      prefetch_job_start(lane, edge_next - longint'(PREFETCH_PIPELINE - 1));
    end else begin
      header_edge[lane] = join_since[lane];
      run_edge[lane].delete();
      run_group[lane].delete();
      prefetch_taken(lane, edge_next);
    end
    join_last_take[lane] = edge_next;
  endfunction

  // A lane waits for its next setup from the later of two edges: its
  // terminator taken and the job's last descriptor beat taken. While it waits,
  // at most three setups of other lanes may come first. One more header may
  // appear in that time, of a setup that ended before the lane started waiting.
  function automatic void check_setup_wait(input int lane);
    int     job;
    int     count;
    longint start;

    job = stream_job[lane];
    if (job < job_count && job_held_edge[job] >= 0) begin
      start = job_held_edge[job];
      if (job > 0 && terminator_edge[lane] > start) start = terminator_edge[lane];
      count = 0;
      foreach (header_seen_edge[i]) begin
        if (header_seen_lane[i] != lane && header_seen_edge[i] >= start) count++;
      end
      if (count > setup_wait_worst) setup_wait_worst = count;
      if (count > SETUP_WAIT + 1) begin
        fail($sformatf("join%0d: header of job %0d came after %0d headers of other lanes that appeared while the lane waited from edge %0d, at most %0d are allowed",
                       lane, job, count, start, SETUP_WAIT + 1));
      end
    end
    header_seen_edge.push_back(cycle);
    header_seen_lane.push_back(lane);
  endfunction

  function automatic void sample_join(input int lane, input longint edge_next);
    bit           valid;
    logic [303:0] data;

    valid = join_valid[lane];
    data = join_data[lane];
    if (traffic_checks && rst_n && join_seen[lane] && !join_took[lane]) begin
      if (!valid) fail($sformatf("join%0d_valid fell before its beat was taken, %s", lane, describe(join_last[lane])));
      else if (data != join_last[lane]) fail($sformatf("join%0d_data changed while valid, %s became %s",
                                                       lane, describe(join_last[lane]), describe(data)));
    end
    if (valid && (!join_seen[lane] || join_took[lane])) begin
      join_since[lane] = cycle;
      if (traffic_checks && case_loaded && data[48:32] == 17'h0) check_setup_wait(lane);
    end
    join_took[lane] = valid && join_ready[lane];
    join_seen[lane] = valid && rst_n;
    join_last[lane] = data;
    if (join_took[lane]) begin
      if (traffic_checks) check_beat(lane, data, edge_next);
      else fail($sformatf("join%0d: beat taken outside functional operation", lane));
    end
  endfunction

  function automatic void sample_core();
    longint edge_next;
    bit     core_held;
    bit     lite_held;
    int     done_jobs;

    edge_next = cycle + 1;
    take_reads();
    take_probe_reports();
    core_held = test_low > 2 && (!rst_n || core_up <= 2);
    lite_held = test_low > 2 && (!lite_rst_n || lite_up <= 2);

    // handshake outputs while a domain is in reset
    if (core_held && (desc_ready || m_axi_arvalid || m_axi_rready || join_valid != 4'b0)) begin
      fail($sformatf("core handshake output high in reset: desc_ready %b arvalid %b rready %b join_valid %b",
                     desc_ready, m_axi_arvalid, m_axi_rready, join_valid));
    end
    if (lite_held && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
      fail($sformatf("AXI4-Lite handshake output high in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
    if (mbist_en && test_low > 2 && (desc_ready || m_axi_arvalid || join_valid != 4'b0)) begin
      fail($sformatf("functional port live in BIST: desc_ready %b arvalid %b join_valid %b",
                     desc_ready, m_axi_arvalid, join_valid));
    end
    if (traffic_checks && rst_n && core_up >= 5 && !mbist_en && test_low > 2 && !m_axi_rready) begin
      fail("m_axi_rready low outside reset and BIST");
    end
    if (test_low > 2 && cycle > 2 && scan_frame) fail("scan_frame high outside test mode");
    if (test_mode && scan_frame) frame_cycle.push_back(cycle);
    if (bist_watch && rst_n && core_up >= 3) begin
      if (mbist_fail) fail("mbist_fail high with fault-free macros");
      if (bist_done_seen && !mbist_done) fail("mbist_done fell before the core reset");
      if (mbist_done && !bist_done_seen) begin
        bist_done_seen = 1'b1;
        bist_done_cycle = cycle;
      end
    end

    // descriptors
    desc_took = desc_valid && desc_ready;
    if (desc_valid && !desc_ready && rst_n && !desc_dummy) desc_waits++;
    if (desc_took) begin
      if (desc_dummy) begin
        fail("descriptor beat taken during BIST");
      end else begin
        done_jobs = stream_job[0];
        for (int k = 1; k < 4; k++) if (stream_job[k] < done_jobs) done_jobs = stream_job[k];
        if (desc_next / 64 - done_jobs >= 4) begin
          fail($sformatf("descriptor beat %0d of job %0d taken while jobs %0d to %0d were held",
                         desc_next % 64, desc_next / 64, done_jobs, desc_next / 64 - 1));
        end
        if (desc_next % 64 == 63) job_held_edge[desc_next / 64] = edge_next;
        desc_next++;
        last_progress = cycle;
        if (desc_first_take < 0) desc_first_take = edge_next;
      end
    end

    // read address, held until taken
    if (m_axi_arvalid && m_axi_arready) begin
      if (traffic_checks) handle_ar(edge_next);
      else fail("AR taken outside functional operation");
    end
    if (traffic_checks && rst_n && ar_waiting
        && (!m_axi_arvalid || m_axi_araddr != ar_last_address || m_axi_arid != ar_last_id)) begin
      fail($sformatf("AR lane %0d address %h withdrawn or changed before it was taken", ar_last_id, ar_last_address));
    end
    ar_waiting = rst_n && m_axi_arvalid && !m_axi_arready;
    ar_last_address = m_axi_araddr;
    ar_last_id = m_axi_arid;

    // read data
    r_taken = m_axi_rvalid && m_axi_rready;
    if (r_taken) handle_r(edge_next);

    // join streams
    for (int k = 0; k < 4; k++) sample_join(k, edge_next);

    // watchdog
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  // run control

  function automatic string pending_summary();
    string text;
    text = $sformatf("desc %0d/%0d, required reads left %0d", desc_next, desc_limit, required_left);
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(", lane %0d beats %0d/%0d R %0d", k, expected_next[k], expected[k].size(),
                              outstanding[k].size())};
    end
    return text;
  endfunction

  function automatic bit case_complete();
    if (!case_loaded || desc_next < desc_limit || required_left > 0 || m_axi_rvalid) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (expected_next[k] < expected[k].size() || outstanding[k].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void finish_run();
    if (finished) return;
    if (failures == 0 && (min_beats == 0 || beats_checked < min_beats)) begin
      fail($sformatf("only %0d join beats were checked, at least %0d expected", beats_checked, min_beats));
    end
    take_probe_reports();
    prefetch_summary();
    static_pins_summary();
    $display("run %s: %0d cycles, %0d join beats checked, %0d AR, %0d R, descriptor port waited %0d cycles",
             test_name, cycle, beats_checked, ar_count, r_count, desc_waits);
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed, first: %s", failures, first_failure);
    $finish;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_case(input string name);
    load_case(name);
    desc_run = 1'b1;
    last_progress = cycle;
  endtask

  task automatic wait_progress();
    @(posedge clk);
    if (cycle - last_progress > longint'(stall_limit)) begin
      fail($sformatf("no progress for %0d cycles: %s", stall_limit, pending_summary()));
      finish_run();
    end
  endtask

  task automatic wait_case();
    last_progress = cycle;
    while (!case_complete()) wait_progress();
    wait_cycles(64);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_case();
    min_beats = min_beats + expected_beats;
  endtask

  // One job at a time: the next job's descriptors are offered once every
  // stream has sent the previous job's terminator and every read is answered.
  function automatic bit job_finished(input int job);
    if (m_axi_rvalid) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (stream_job[k] < job || outstanding[k].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_case_serial(input string name);
    start_case(name);
    for (int job = 1; job <= job_count; job++) begin
      desc_limit = 64 * job;
      while (!job_finished(job)) wait_progress();
    end
    wait_case();
    min_beats = min_beats + expected_beats;
  endtask

  // The fabric shares rst_n, so its outstanding beats are lost with the
  // unit's state.
  function automatic void core_flush();
    desc_run = 1'b0;
    desc_valid = 1'b0;
    m_axi_rvalid = 1'b0;
    r_taken = 1'b0;
    ar_waiting = 1'b0;
    case_loaded = 1'b0;
    for (int k = 0; k < 4; k++) begin
      outstanding[k].delete();
      join_seen[k] = 1'b0;
      join_took[k] = 1'b0;
    end
  endfunction

  task automatic reset_both(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_flush();
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_cycles(6);
  endtask

  task automatic pulse_core_reset(input bit with_lite);
    @(negedge clk);
    rst_n = 1'b0;
    if (with_lite) lite_rst_n = 1'b0;
    core_flush();
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_cycles(6);
  endtask

  function automatic void check_core_outputs_low(input string when);
    if (desc_ready || m_axi_arvalid || m_axi_rready || join_valid != 4'b0) begin
      fail($sformatf("%s: desc_ready %b arvalid %b rready %b join_valid %b, all must be low",
                     when, desc_ready, m_axi_arvalid, m_axi_rready, join_valid));
    end
  endfunction

  function automatic void check_lite_outputs_low(input string when);
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
      fail($sformatf("%s: awready %b wready %b bvalid %b arready %b rvalid %b, all must be low", when,
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
  endfunction

  // AXI4-Lite master: drive a quarter period after a lite_clk edge, sample a
  // quarter period before the next one

  task automatic lite_drive_point();
    @(posedge lite_clk);
    #(quarter_ns);
  endtask

  task automatic lite_sample_point();
    #(period_ns * 1.5);
  endtask

  task automatic lite_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay);
    bit address_done;
    bit data_done;
    bit response_done;
    int count;

    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    count = 0;
    lite_drive_point();
    while (!response_done && count < LITE_TIMEOUT) begin
      s_axil_awvalid = !address_done && count >= address_delay;
      s_axil_awaddr = address;
      s_axil_wvalid = !data_done && count >= data_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_bready = 1'b1;
      lite_sample_point();
      if (s_axil_bvalid) begin
        if (!address_done || !data_done) fail($sformatf("write to %h answered before its address and data were taken", address));
        if (s_axil_bresp != 2'b00) fail($sformatf("write to %h answered with BRESP %0d", address, s_axil_bresp));
        response_done = 1'b1;
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      count++;
      lite_drive_point();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!response_done) fail($sformatf("write to %h got no response", address));
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    lite_write_timed(address, data, 4'hF, 0, 0);
  endtask

  task automatic lite_read_timed(input logic [11:0] address, output logic [31:0] data, input int ready_delay);
    bit          address_done;
    bit          held;
    int          count;
    int          waited;
    logic [31:0] held_data;

    address_done = 1'b0;
    held = 1'b0;
    held_data = '0;
    count = 0;
    waited = 0;
    data = 'x;
    lite_drive_point();
    while (count < LITE_TIMEOUT) begin
      s_axil_arvalid = !address_done;
      s_axil_araddr = address;
      s_axil_rready = address_done && waited >= ready_delay;
      lite_sample_point();
      if (s_axil_rvalid) begin
        if (!address_done) fail($sformatf("read of %h answered before its address was taken", address));
        if (held && s_axil_rdata != held_data) fail($sformatf("read data of %h changed while held", address));
        if (s_axil_rresp != 2'b00) fail($sformatf("read of %h answered with RRESP %0d", address, s_axil_rresp));
        held = 1'b1;
        held_data = s_axil_rdata;
        if (s_axil_rready) begin
          data = s_axil_rdata;
          break;
        end
      end else if (held) begin
        fail($sformatf("read data valid of %h fell before it was taken", address));
      end
      if (address_done) waited++;
      if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
      count++;
      lite_drive_point();
    end
    if (count < LITE_TIMEOUT) lite_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (count >= LITE_TIMEOUT) fail($sformatf("read of %h got no response", address));
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    lite_read_timed(address, data, 0);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    lite_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic lite_idle(input int count);
    repeat (count) @(posedge lite_clk);
  endtask

  // A write and a read of one register offered together. The read must
  // return the value before the write when both are taken in one cycle.
  task automatic lite_read_write_same(input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output int read_at, output int write_at,
                                      output int response_at);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_response;
    bit read_response;
    int count;

    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_response = 1'b0;
    read_response = 1'b0;
    read_at = -1;
    write_at = -1;
    response_at = -1;
    count = 0;
    read_data = 'x;
    lite_drive_point();
    while ((!write_response || !read_response) && count < LITE_TIMEOUT) begin
      s_axil_awvalid = !address_done;
      s_axil_awaddr = address;
      s_axil_wvalid = !data_done;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_arvalid = !read_done;
      s_axil_araddr = address;
      s_axil_bready = !write_response;
      s_axil_rready = !read_response;
      lite_sample_point();
      if (s_axil_bvalid && s_axil_bready) begin
        if (!address_done || !data_done) fail("write answered before its address and data were taken");
        write_response = 1'b1;
        response_at = count;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (!read_done) fail("read answered before its address was taken");
        read_response = 1'b1;
        read_data = s_axil_rdata;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_done = 1'b1;
        read_at = count;
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (address_done && data_done && write_at < 0) write_at = count;
      count++;
      lite_drive_point();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (count >= LITE_TIMEOUT) fail("simultaneous read and write got no responses");
  endtask

  // register checks shared by the runs

  task automatic check_counters(input string when);
    logic [31:0] busy;
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'(job_count), {when, ", JOBS"});
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'(case_elements), {when, ", ELEMENTS"});
    expect_reg(REG_BEATS, 32'hFFFF_FFFF, 32'(case_groups), {when, ", BEATS"});
    expect_reg(REG_STATUS, 32'h0000_00F7, 32'h0, {when, ", STATUS idle"});
    lite_read(REG_BUSY_CYCLES, busy);
    if (longint'(busy) < busy_floor || longint'(busy) > cycle - case_start) begin
      fail($sformatf("%s, BUSY_CYCLES %0d outside %0d to %0d", when, busy, busy_floor, cycle - case_start));
    end
  endtask

  // ERROR against the flags of the expected terminators, then its W1C
  // clearing by byte and the error interrupt.
  task automatic check_error_register(input string when);
    logic [31:0] data;

    lite_idle(4);
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'(case_error_bits), {when, ", ERROR"});
    if (case_error_bits == 12'h0) begin
      fail($sformatf("%s: the case sets no error bit", when));
      return;
    end
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, {when, ", IRQ_STATUS error"});
    if (!irq) fail($sformatf("%s: irq low with ERROR set and the error interrupt enabled", when));

    // the error summary is read only
    lite_write(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, {when, ", IRQ_STATUS error after W1C"});

    // zeros and a low byte strobe
    lite_write(REG_ERROR, 32'h0);
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'(case_error_bits), {when, ", ERROR after writing zeros"});
    lite_write_timed(REG_ERROR, 32'hFFFF_FFFF, 4'b0001, 0, 0);
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'(case_error_bits) & 32'hF00, {when, ", ERROR after clearing byte 0"});
    lite_write_timed(REG_ERROR, 32'hFFFF_FFFF, 4'b0010, 0, 0);
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'h0, {when, ", ERROR after clearing byte 1"});
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h0, {when, ", IRQ_STATUS error after clearing"});
    lite_idle(3);
    lite_read(REG_IRQ_ENABLE, data);
    if (irq && !data[1]) fail($sformatf("%s: irq still high after ERROR was cleared", when));
  endtask

  // throughput over the full-rate window

  function automatic void report_rate(input bit as_figure);
    longint start;
    longint stop;
    longint cycles;
    longint elements;
    longint rate;
    bit     excluded [];

    start = 0;
    stop = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      if (group_edge[k].size() == 0) begin
        fail($sformatf("lane %0d sent no groups, so the unit never ran at full width", k));
        return;
      end
      if (group_edge[k][0] > start) start = group_edge[k][0];
      if (group_edge[k][group_edge[k].size() - 1] < stop) stop = group_edge[k][group_edge[k].size() - 1];
    end
    if (stop <= start) begin
      fail("the four lanes were never sending groups at the same time");
      return;
    end

    // a lane's job transition, from its last group of a job to its first of the next
    excluded = new[int'(stop - start + 1)];
    foreach (excluded[i]) excluded[i] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 1; i < group_edge[k].size(); i++) begin
        if (group_job[k][i] != group_job[k][i - 1]) begin
          for (longint e = group_edge[k][i - 1] + 1; e < group_edge[k][i]; e++) begin
            if (e >= start && e <= stop) excluded[e - start] = 1'b1;
          end
        end
      end
    end
    cycles = 0;
    foreach (excluded[i]) if (!excluded[i]) cycles++;
    elements = 0;
    for (int k = 0; k < 4; k++) begin
      foreach (group_edge[k][i]) begin
        if (group_edge[k][i] >= start && group_edge[k][i] <= stop && !excluded[group_edge[k][i] - start]) begin
          elements += longint'(group_size[k][i]);
        end
      end
    end
    rate = cycles > 0 ? elements * 1000 / cycles : 0;
    $display("full-rate window: edges %0d to %0d, %0d cycles counted of %0d, %0d elements", start, stop, cycles,
             stop - start + 1, elements);
    if (as_figure) begin
      $display("FIGURE elements_per_kcycle %0d", rate);
      $display("FIGURE full_rate_start_ns %0d", longint'(half_ns + real'(start - 1) * period_ns));
      $display("FIGURE full_rate_end_ns %0d", longint'(half_ns + real'(stop - 1) * period_ns));
    end else begin
      $display("elements per 1000 cycles: %0d", rate);
    end
  endfunction

  // runs

  task automatic test_workload();
    base_latency = 64;
    jitter = 32;
    reset_both(8);
    run_case("workload");
    $display("memory latency %0d to %0d cycles, every stream ready", base_latency, base_latency + jitter);
    report_rate(1'b1);

    // every lane's first blocks are requested at once, with ARREADY high
    $display("AR peak: %0d reads in %0d cycles", ar_peak, AR_PEAK_WINDOW);
    if (ar_peak < AR_PEAK) fail($sformatf("the AR port never reached %0d reads in %0d cycles", AR_PEAK, AR_PEAK_WINDOW));
  endtask

  task automatic test_intersect();
    base_latency = 120;
    jitter = 120;
    prefetch_full_required = 1;
    reset_both(8);
    run_case("intersect");
    if (case_empty_intersections == 0) fail("the intersect case has no empty intersection");
    report_rate(1'b0);
    check_counters("after the intersect case");
  endtask

  task automatic test_backpressure();
    base_latency = 20;
    jitter = 150;
    ar_gap = 30;
    r_gap = 30;
    desc_gap = 20;
    exokay = 30;
    desc_noise = 1'b1;
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_TOGGLE;
    reset_both(8);
    start_case("mixed");
    while (beats_checked < expected_beats / 2 && !case_complete()) wait_progress();
    ready_mode[1] = READY_RANDOM;
    ready_mode[3] = READY_BURSTS;
    wait_case();
    min_beats = expected_beats;
    check_counters("after the mixed case with back-pressure");

    // error responses under the same pressure
    pulse_core_reset(1'b0);
    run_case("errors");
    check_counters("after the errors case with back-pressure");

    setup_turns();
  endtask

  // Four jobs are held while every stream is stopped at its first header. Lane
  // 3 then starts its long job 1, and lanes 0 to 2 finish job 0 together while
  // lane 3's block requests, slowed by AR stalls, keep taking the descriptor
  // port from the setups. Lanes 0 to 2 have nothing active in any job, so a lane
  // can finish a job and wait again before another lane's setup has ended.
  task automatic setup_turns();
    pulse_core_reset(1'b0);
    r_gap = 0;
    desc_gap = 0;
    exokay = 0;
    desc_noise = 1'b0;
    base_latency = 20;
    jitter = 10;
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_NEVER;
    start_case("setups");
    while (desc_next < desc_limit || join_valid != 4'hF) wait_progress();

    // lane 3 alone as far as its job 1 header
    ready_mode[3] = READY_ALWAYS;
    ar_gap = 70;
    while (expected_next[3] < 3) wait_progress();

    // the other three together
    for (int k = 0; k < 3; k++) ready_mode[k] = READY_ALWAYS;
    wait_case();
    min_beats = min_beats + expected_beats;
    $display("setup turns: at most %0d headers of other lanes while a lane waited for its setup", setup_wait_worst);
  endtask

  task automatic test_reset_core();
    logic [3:0] seen_before;
    longint      released;
    longint      taken_before;
    int          tries;

    base_latency = 30;
    jitter = 30;
    reset_both(8);
    lite_write(REG_IRQ_ENABLE, 32'h3);

    // mixed case, stopped in the middle of job 1's descriptors
    start_case("mixed");
    if (desc_total >= 128) desc_limit = 84;
    while (!(desc_next >= desc_limit && beats_checked >= 40 && ar_count > r_count) && !case_complete()) wait_progress();

    // reset in mid-traffic, at a moment with every handshake output high if
    // one comes, outputs low before the next edge
    tries = 0;
    do begin
      @(negedge clk);
      seen_before = {desc_ready, m_axi_arvalid, m_axi_rready, join_valid != 4'b0};
      tries++;
    end while (seen_before != 4'hF && tries < 400);
    taken_before = beats_checked;
    rst_n = 1'b0;
    core_flush();
    #(quarter_ns / 2.0);
    check_core_outputs_low("first cycle of the core reset");
    $display("core reset at cycle %0d after %0d beats; just before it desc_ready %b arvalid %b rready %b any join_valid %b",
             cycle, taken_before, seen_before[3], seen_before[2], seen_before[1], seen_before[0]);
    if (seen_before[1] == 1'b0) fail("m_axi_rready was low just before the core reset, so the reset was not in traffic");

    // registers keep their values, counters clear
    wait_cycles(4);
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'h0, "JOBS in core reset");
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'h0, "ELEMENTS in core reset");
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE in core reset");

    // a new case from the first cycle after the reset
    load_case("small");
    desc_run = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    wait_case();
    min_beats = taken_before + expected_beats;
    $display("first descriptor beat offered in cycle %0d after the release, taken at edge %0d",
             desc_first_offer - released, desc_first_take - released);
    if (desc_first_offer != released + 1) fail("the first descriptor beat was not offered in the first cycle after the reset");
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE after the core reset");
    check_counters("after the core reset and the small case");
  endtask

  task automatic test_reset_lite();
    int          count;
    bit          accepted;
    bit          ready_before;

    base_latency = 30;
    jitter = 30;
    reset_both(8);
    lite_write(REG_IRQ_ENABLE, 32'h3);
    start_case("mixed");
    while (beats_checked < 100 && !case_complete()) wait_progress();

    // a read left waiting in the slave
    accepted = 1'b0;
    count = 0;
    lite_drive_point();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    s_axil_rready = 1'b0;
    while (count < 16) begin
      lite_sample_point();
      if (s_axil_arvalid && s_axil_arready) accepted = 1'b1;
      lite_drive_point();
      s_axil_arvalid = !accepted;
      if (accepted && s_axil_rvalid) break;
      count++;
    end
    if (!s_axil_rvalid) fail("no read response waiting before the lite reset");
    ready_before = s_axil_awready;

    // lite reset, outputs low before the next edge
    #(quarter_ns);
    lite_rst_n = 1'b0;
    #(quarter_ns / 2.0);
    check_lite_outputs_low("first cycle of the lite reset");
    $display("lite reset at cycle %0d with a read response waiting, awready %b before it", cycle, ready_before);
    s_axil_arvalid = 1'b0;
    lite_idle(6);
    @(negedge clk);
    lite_rst_n = 1'b1;

    // first access after the reset, then the reset values
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE, first access after the lite reset");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the lite reset");
    if (irq) fail("irq high after the lite reset");
    wait_case();
    min_beats = expected_beats;
    if (case_error_bits == 12'h0) expect_reg(REG_ERROR, 32'h0000_0FFF, 32'h0, "ERROR after the lite reset");
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after the case");
    if (irq) fail("irq high with IRQ_ENABLE zero");
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'(job_count), "JOBS across a lite reset");
    expect_reg(REG_BEATS, 32'hFFFF_FFFF, 32'(case_groups), "BEATS across a lite reset");
  endtask

  task automatic test_errors();
    base_latency = 30;
    jitter = 20;
    reset_both(8);
    lite_write(REG_IRQ_ENABLE, 32'h1);
    run_case("errors");
    if (case_error_blocks[2] == 0 || case_error_blocks[3] == 0) fail("the errors case lacks a SLVERR or a DECERR block");
    if (delayed_reads == 0) fail("no block delayed by the fabric was read after its fiber's read error");
    $display("errors case: %0d SLVERR and %0d DECERR blocks read, %0d delayed blocks read, ERROR %03h expected",
             case_error_blocks[2], case_error_blocks[3], delayed_reads, case_error_bits);
    check_error_register("errors case");
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'(job_count), "JOBS after the errors case");
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'(case_elements), "ELEMENTS after the errors case");

    // each lane alone, with an error beat and another leaf's beat back to back
    pulse_core_reset(1'b0);
    run_case_serial("errorburst");
    check_error_register("errorburst case");
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'(job_count), "JOBS after the errorburst case");
  endtask

  task automatic test_edges();
    base_latency = 20;
    jitter = 10;
    r_spacing = 40;
    check_latency = 1'b1;
    prefetch_full_required = 1;
    reset_both(8);
    lite_write(REG_IRQ_ENABLE, 32'h1);
    run_case("edges");
    $display("edges case: %0d groups of 16 leaves timed, worst %0d cycles; %0d idle lanes, %0d empty intersections, %0d empty and %0d range-error fibers",
             latency_checks, latency_worst, case_idle_lanes, case_empty_intersections, case_empty_fibers,
             case_range_fibers);
    if (latency_checks == 0) fail("no group of all 16 leaves was timed");
    if (case_idle_lanes == 0 || case_empty_intersections == 0) fail("the edges case lacks an idle lane or an empty intersection");
    if (case_empty_fibers == 0 || case_range_fibers == 0) fail("the edges case lacks an empty or a range-error fiber");
    check_error_register("edges case");
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'(case_elements), "ELEMENTS after the edges case");

    // every tree node compares heads that differ in one bit, for all 32 bits
    pulse_core_reset(1'b0);
    run_case("slices");
    check_counters("after the slices case");
  endtask

  task automatic test_order();
    base_latency = 40;
    jitter = 40;
    reset_both(8);
    lite_write(REG_IRQ_ENABLE, 32'h1);
    run_case("order");
    if (case_error_bits[7:4] == 4'h0) fail("the order case sets no order error");
    check_error_register("order case");
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'(case_elements), "ELEMENTS after the order case");
  endtask

  // The streams are held until every block has been returned and the return
  // buffer has had time to drain, so each leaf's run comes from its prefetched
  // blocks. A backlog in the return buffer after the last R beat is allowed by
  // the specification, so the last R beat alone does not start the check.
  task automatic test_leafrun();
    longint last_r;

    base_latency = 20;
    jitter = 4;
    check_runs = 1'b1;
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_NEVER;
    reset_both(8);
    start_case("leafrun");
    while (required_left > 0 || outstanding[0].size() + outstanding[1].size() + outstanding[2].size()
           + outstanding[3].size() > 0 || m_axi_rvalid) wait_progress();
    last_r = cycle;
    wait_cycles(400);
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_ALWAYS;
    run_from = cycle + 1;
    wait_case();
    min_beats = expected_beats;
    $display("leaf runs: last R beat at edge %0d, streams released at edge %0d, %0d beats in %0d lane jobs checked for one a cycle",
             last_r, run_from, run_beats, run_jobs);
    if (run_beats < case_groups) fail($sformatf("only %0d of %0d group beats were checked for one a cycle", run_beats, case_groups));
  endtask

  task automatic test_bist();
    longint      released;

    bist_watch = 1'b1;
    desc_dummy = 1'b1;
    reset_both(8);
    released = cycle;
    expect_reg(REG_STATUS, 32'h300, 32'h0, "STATUS while BIST runs");
    while (!bist_done_seen && cycle - released < 12000) wait_cycles(16);
    if (!bist_done_seen) begin
      fail("mbist_done never rose");
      return;
    end
    $display("BIST finished %0d cycles after the reset, mbist_fail %b", bist_done_cycle - released, mbist_fail);
    wait_cycles(20);
    expect_reg(REG_STATUS, 32'h300, 32'h100, "STATUS after BIST");

    // back to functional operation through a core reset
    desc_dummy = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    core_flush();
    wait_cycles(2);
    mbist_en = 1'b0;
    bist_watch = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(6);
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail still high after the core reset");
    expect_reg(REG_STATUS, 32'h300, 32'h0, "STATUS after leaving BIST");
    run_case("small");
    check_counters("after BIST and the small case");
  endtask

  // One shift: scan_en high for a while at an arbitrary phase of clk. With the
  // pin changing between edges e0 and e1, the first shift_top pulse comes at
  // e12, frames follow every five cycles, and the last shift_lane3 pulse after
  // a fall is the first one at or after e3, four edges after its frame's
  // shift_top pulse.
  task automatic shift_once(input int length, input real phase);
    longint rise_edge;
    longint fall_edge;
    int     first;
    int     count;
    longint previous;

    first = frame_cycle.size();
    @(posedge clk);
    #(period_ns * phase);
    scan_en = 1'b1;
    rise_edge = cycle + 1;
    wait_cycles(length);
    #(period_ns * phase);
    scan_en = 1'b0;
    fall_edge = cycle + 1;
    wait_cycles(40);

    count = frame_cycle.size() - first;
    if (count == 0) begin
      fail("no scan_frame pulse during a shift");
      return;
    end
    $display("shift: scan_en rose before edge %0d and fell before edge %0d; %0d frames, first at edge %0d, last at edge %0d",
             rise_edge, fall_edge, count, frame_cycle[first], frame_cycle[frame_cycle.size() - 1]);
    if (frame_cycle[first] - rise_edge != 11) begin
      fail($sformatf("first scan_frame %0d edges after the first clk edge that sampled scan_en high, expected 11 (internal enable at the fourth edge, first frame eight edges later)",
                     frame_cycle[first] - rise_edge));
    end
    previous = frame_cycle[first];
    for (int i = first + 1; i < frame_cycle.size(); i++) begin
      if (frame_cycle[i] != previous + 5) fail($sformatf("scan_frame at edge %0d, %0d edges after the previous one", frame_cycle[i], frame_cycle[i] - previous));
      previous = frame_cycle[i];
    end
    if (previous < fall_edge - 2 || previous > fall_edge + 2) begin
      fail($sformatf("last frame at edge %0d, but scan_en fell before edge %0d", previous, fall_edge));
    end
  endtask

  task automatic test_shift();

    reset_both(8);
    traffic_checks = 1'b0;
    ar_enable = 1'b0;
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_NEVER;
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(6);
    shift_once(43, 0.3);
    shift_once(61, 0.8);
    shift_once(27, 0.55);
    shift_power();
    @(negedge clk);
    test_mode = 1'b0;

    // back to functional operation
    pulse_core_reset(1'b1);
    traffic_checks = 1'b1;
    ar_enable = 1'b1;
    for (int k = 0; k < 4; k++) ready_mode[k] = READY_ALWAYS;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after shift");
    run_case("small");
    check_counters("after shift and the small case");
  endtask

  // Shift power: one long shift with alternating data on every chain, inverted each
  // frame, so that every scan cell toggles on each shift once the chains are full. The
  // power window starts after 250 frames, longer than any chain, and ends 50 frames later.
  task automatic shift_power();
    int     frames;
    int     first;
    longint window_start;

    first = frame_cycle.size();
    scan_in = {64{2'b01}};
    @(negedge clk);
    scan_en = 1'b1;
    frames = 0;
    while (frames < 300) begin
      @(negedge clk);
      if (scan_frame) begin
        scan_in = ~scan_in;
        frames++;
        if (frames == 250) window_start = cycle;
      end
    end
    $display("FIGURE shift_power_start_ns %0d", longint'(half_ns + real'(window_start - 1) * period_ns));
    $display("FIGURE shift_power_end_ns %0d", longint'(half_ns + real'(cycle - 1) * period_ns));
    scan_en = 1'b0;
    wait_cycles(40);
    if (frame_cycle.size() - first < 300) fail($sformatf("%0d frames in the power shift, expected 300", frame_cycle.size() - first));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int          read_at;
    int          write_at;
    int          response_at;
    int          lane;

    reset_both(8);

    // reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'h0000_03F7, 32'h0, "STATUS after reset");
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'h0, "ERROR after reset");
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after reset");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after reset");
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'h0, "JOBS after reset");
    expect_reg(REG_ELEMENTS, 32'hFFFF_FFFF, 32'h0, "ELEMENTS after reset");
    expect_reg(REG_BEATS, 32'hFFFF_FFFF, 32'h0, "BEATS after reset");
    expect_reg(REG_BUSY_CYCLES, 32'hFFFF_FFFF, 32'h0, "BUSY_CYCLES after reset");
    if (irq) fail("irq high after reset");

    // unmapped addresses and read-only registers
    lite_write(12'h80C, 32'hFFFF_FFFF);
    lite_write(12'h024, 32'hFFFF_FFFF);
    lite_write(REG_ID, 32'h0);
    lite_write(REG_JOBS, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a write to 0x80C");
    expect_reg(12'h80C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x80C");
    expect_reg(12'h024, 32'hFFFF_FFFF, 32'h0, "unmapped 0x024");
    expect_reg(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
    expect_reg(12'h400, 32'hFFFF_FFFF, 32'h0, "unmapped 0x400");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_reg(REG_JOBS, 32'hFFFF_FFFF, 32'h0, "JOBS after a write");

    // byte strobes, and address and data in either order
    lite_write_timed(REG_IRQ_ENABLE, 32'h3, 4'b1110, 0, 0);
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a write without byte 0");
    lite_write_timed(REG_IRQ_ENABLE, 32'h1, 4'b0001, 0, 3);
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h1, "IRQ_ENABLE written address first");
    lite_write_timed(REG_IRQ_ENABLE, 32'h2, 4'b0001, 4, 0);
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h2, "IRQ_ENABLE written data first");
    lite_read_timed(REG_IRQ_ENABLE, data, 5);
    if (data[1:0] != 2'h2) fail($sformatf("IRQ_ENABLE read with a late RREADY gave %h", data));

    // a read and a write of one register together
    lite_read_write_same(REG_IRQ_ENABLE, 32'h1, data, read_at, write_at, response_at);
    $display("read and write together: read taken in lite cycle %0d, write in %0d, response in %0d, read %h",
             read_at, write_at, response_at, data);
    if (read_at <= write_at && data[1:0] != 2'h2) fail($sformatf("read taken with the write returned %h, not the old value 2", data));
    if (read_at > response_at && data[1:0] != 2'h1) fail($sformatf("read taken after the write returned %h, not the new value 1", data));
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h1, "IRQ_ENABLE after the simultaneous write");

    // the small case, with STATUS read while it runs
    lite_write(REG_IRQ_ENABLE, 32'h2);
    start_case("small");
    lane = -1;
    while (lane < 0 && !case_complete()) begin
      wait_progress();
      for (int k = 0; k < 4; k++) begin
        if (lane < 0 && expected_next[k] > 0 && expected[k].size() - expected_next[k] > 12) lane = k;
      end
    end
    if (lane >= 0) begin
      ready_mode[lane] = READY_NEVER;
      lite_read(REG_STATUS, data);
      ready_mode[lane] = READY_ALWAYS;
      if (data[2:0] == 3'h0 || data[2:0] > 3'h4 || !data[4 + lane]) begin
        fail($sformatf("STATUS %h while lane %0d holds a job", data, lane));
      end
    end
    wait_case();
    min_beats = expected_beats;
    check_counters("after the small case");
    expect_reg(REG_ERROR, 32'h0000_0FFF, 32'h0, "ERROR after the small case");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after the small case");
    lite_idle(2);
    if (!irq) fail("irq low with a job retired and the job interrupt enabled");

    // W1C of the job bit, and the error bit that is read only
    lite_write(REG_ERROR, 32'hFFF);
    lite_write(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after writing bit 0");
    lite_write_timed(REG_IRQ_STATUS, 32'h2, 4'b1110, 0, 0);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after a write without byte 0");
    lite_write(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing the job bit");
    lite_idle(3);
    if (irq) fail("irq high after the job bit was cleared");
    lite_write(REG_IRQ_ENABLE, 32'h0);
    lite_write(REG_BEATS, 32'h0);
    expect_reg(REG_BEATS, 32'hFFFF_FFFF, 32'(case_groups), "BEATS after a write");
  endtask

  // sequence

  initial begin : main
    int seed;

    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    join_ready = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_ALWAYS;
      burst_left[k] = 0;
      burst_ready[k] = 1'b0;
      join_seen[k] = 1'b0;
      join_took[k] = 1'b0;
      join_last[k] = '0;
      join_since[k] = 0;
      join_last_take[k] = -1;
    end

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "bist") mbist_en = 1'b1;
    if (test_name == "workload" || test_name == "edges") max_cycles = 40000;
    wait (clocks_on);

    case (test_name)
      "workload":     test_workload();
      "intersect":    test_intersect();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_lite":   test_reset_lite();
      "errors":       test_errors();
      "edges":        test_edges();
      "order":        test_order();
      "leafrun":      test_leafrun();
      "bist":         test_bist();
      "shift":        test_shift();
      "regs":         test_regs();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
