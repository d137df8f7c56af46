// Refill beats into the prefetch memories.
// Each staging entry takes the tag of its next beat from the tag FIFO as soon
// as it is free, so an arriving beat only sets its entry valid and no
// bookkeeping hangs on rf_valid. A staged beat is written into its prefetch
// slot in two cycles, words 0 to 3 first and 4 to 7 second, and the slot is
// reported full after the second. An error beat is not written and marks its
// slot as the end of its fiber. Later beats of that leaf, and beats of a leaf
// whose fiber has ended, are dropped by not reporting them.
module sju_refill_input
  import sju_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 job_clear,

  input  logic                 rf_valid,
  input  logic [RF_WIDTH-1:0]  rf_data,
  input  logic                 rf_error,
  output logic                 rf_credit,

  input  logic                 tag_valid,
  input  logic [3:0]           tag_leaf,
  input  logic [1:0]           tag_slot,
  output logic                 tag_pop,
  input  logic [LEAVES-1:0]    leaf_closed,
  output logic [LEAVES-1:0]    read_ended,

  output logic                 write_enable,
  output logic [6:0]           write_address,
  output logic [63:0]          write_data_a,
  output logic [63:0]          write_data_b,

  output logic                 fill_valid,
  output logic [3:0]           fill_leaf,
  output logic [1:0]           fill_slot,
  output logic                 fill_error,

  output logic                 read_error,
  output logic                 input_empty
);

  localparam int ENTRIES = RF_CREDITS;

  // staging entries
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_tagged;
  logic [ENTRIES-1:0]          entry_open;
  logic [3:0]                  entry_leaf [ENTRIES];
  logic [1:0]                  entry_slot [ENTRIES];
  logic                        entry_error [ENTRIES];
  logic [RF_WIDTH-1:0]         entry_data [ENTRIES];
  logic                        write_pointer;
  logic                        tag_pointer;
  logic                        read_pointer;
  logic                        second_half;

  // oldest entry
  logic                        head_valid;
  logic [3:0]                  head_leaf;
  logic [1:0]                  head_slot;
  logic                        head_error;
  logic [RF_WIDTH-1:0]         head_data;
  logic                        head_dropped;
  logic                        head_write;
  logic                        head_fault;
  logic                        head_done;

  // Tags. Beats and tags both take the entries in turn, so beat k lands in
  // the entry that took tag k. An entry is tagged again in the cycle its beat
  // finishes, and a beat needs a returned credit to follow, so every beat
  // finds its tag in place.
  assign tag_pop = tag_valid && (!entry_tagged[tag_pointer] || (head_done && (read_pointer == tag_pointer)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pointer <= 1'b0;
    end else if (tag_pop) begin
      tag_pointer <= !tag_pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        entry_tagged[entry] <= 1'b0;
      end else if (tag_pop && (tag_pointer == 1'(entry))) begin
        entry_tagged[entry] <= 1'b1;
      end else if (head_done && (read_pointer == 1'(entry))) begin
        entry_tagged[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (tag_pop && (tag_pointer == 1'(entry))) begin
        entry_leaf[entry] <= tag_leaf;
        entry_slot[entry] <= tag_slot;
      end
    end
  end

  // Beats. The refill port arrives late in the cycle, so rf_valid and rf_data
  // go straight into these registers and drive nothing else. The empty entry
  // at the write pointer loads rf_data in every cycle and keeps it once valid
  // is set, so rf_valid drives three flip-flops instead of every data enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (rf_valid) begin
      write_pointer <= !write_pointer;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_open[entry] = (write_pointer == 1'(entry)) && !entry_valid[entry];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_open[entry]) begin
        entry_error[entry] <= rf_error;
        entry_data[entry] <= rf_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (rf_valid && (write_pointer == 1'(entry))) begin
        entry_valid[entry] <= 1'b1;
      end else if (head_done && (read_pointer == 1'(entry))) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  // a beat lands in a tagged, empty entry: checked in sju_lane, which sees the scan enable
  always @(posedge clk) begin
    if (rst_n && rf_valid) begin
      // (the check stood here, unguarded against scan and a start before reset)
    end
  end

  // classify the oldest beat
  assign head_valid = entry_valid[read_pointer];
  assign head_leaf = entry_leaf[read_pointer];
  assign head_slot = entry_slot[read_pointer];
  assign head_error = entry_error[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_dropped = read_ended[head_leaf] || leaf_closed[head_leaf];
  assign head_write = head_valid && !head_error;
  assign head_fault = head_valid && head_error && !head_dropped;
  assign head_done = head_valid && (head_error || second_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (head_done) begin
        read_pointer <= !read_pointer;
      end
      second_half <= head_write && !second_half;
    end
  end

  // Memory A holds words 0, 1, 4, 5 and memory B words 2, 3, 6, 7. Dropped
  // beats are still written, into slots that are never read again, which
  // keeps the leaf lookup off the macro pins.
  assign write_enable = head_write;
  assign write_address = {head_leaf, head_slot, second_half};
  assign write_data_a = second_half ? head_data[191:128] : head_data[63:0];
  assign write_data_b = second_half ? head_data[255:192] : head_data[127:64];

  // slot report
  assign fill_valid = (head_write && second_half && !head_dropped) || head_fault;
  assign fill_leaf = head_leaf;
  assign fill_slot = head_slot;
  assign fill_error = head_error;

  // read errors
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      read_ended <= '0;
    end else if (head_fault) begin
      read_ended[head_leaf] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
      rf_credit <= 1'b0;
    end else begin
      read_error <= head_fault;
      rf_credit <= head_done;
    end
  end

  // A tagged entry waits for a block in flight.
  assign input_empty = (entry_tagged == '0);

endmodule
