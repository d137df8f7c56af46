// Prefetch memories of the lane and their read scheduling.
// Each leaf owns four block slots in two 128x64 register files, at rows {leaf,
// slot, half}. Memory A holds words 0, 1, 4 and 5 of a block and memory B words
// 2, 3, 6 and 7, so a leaf that reads its word pairs in order alternates
// between them. In every cycle each memory reads one pair, for a leaf picked
// round robin among those whose next pair lies in it, whose block is present
// and whose head has room. The pair reaches the leaf heads in the next cycle
// with flags that say which of its words count.
module sju_prefetch
  import sju_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    setup_valid,
  input  logic [3:0]              setup_leaf,
  input  logic [2:0]              setup_length_low,
  input  logic [2:0]              setup_offset,
  input  logic                    setup_empty,
  input  logic                    job_clear,

  // refill side
  input  logic                    fill_valid,
  input  logic [3:0]              fill_leaf,
  input  logic [1:0]              fill_slot,
  input  logic                    fill_error,
  input  logic                    write_enable,
  input  logic [6:0]              write_address,
  input  logic [63:0]             write_data_a,
  input  logic [63:0]             write_data_b,
  input  logic [LEAVES-1:0]       final_valid,
  input  logic [LEAVES-1:0][1:0]  final_slot,
  output logic [LEAVES-1:0]       slot_release,

  // leaf heads
  input  logic [LEAVES-1:0]       room_a,
  input  logic [LEAVES-1:0]       room_b,
  input  logic [LEAVES-1:0]       leaf_closed,
  output logic [LEAVES-1:0]       read_grant,
  output logic [LEAVES-1:0]       read_end,
  output logic [LEAVES-1:0]       pair_a_leaf,
  output logic                    pair_a_first,
  output logic                    pair_a_last,
  output logic [1:0]              pair_a_use,
  output logic [63:0]             read_data_a,
  output logic [LEAVES-1:0]       pair_b_leaf,
  output logic                    pair_b_first,
  output logic                    pair_b_last,
  output logic [1:0]              pair_b_use,
  output logic [63:0]             read_data_b,

  // memory BIST
  input  logic                    bist_select,
  input  logic                    bist_read_enable,
  input  logic [6:0]              bist_read_address,
  input  logic                    bist_write_enable,
  input  logic [6:0]              bist_write_address,
  input  logic [63:0]             bist_write_data
);

  localparam int SLOTS = 4;

  // block slots, and the slot of a failed read
  logic [SLOTS-1:0]             slot_full [LEAVES];
  logic [SLOTS-1:0]             slot_filled [LEAVES];
  logic [LEAVES-1:0]            failed;
  logic [1:0]                   failed_slot [LEAVES];

  // read cursor of each leaf
  logic [1:0]                   cursor_slot [LEAVES];
  logic [1:0]                   cursor_pair [LEAVES];
  logic [LEAVES-1:0]            cursor_first;
  logic [LEAVES-1:0]            cursor_done;
  logic [LEAVES-1:0]            skip_first_word;
  logic [1:0]                   end_pair [LEAVES];
  logic [LEAVES-1:0]            end_single;

  // per-leaf decisions
  logic [LEAVES-1:0]            readable;
  logic [LEAVES-1:0]            readable_here;
  logic [LEAVES-1:0]            readable_next_slot;
  logic [LEAVES-1:0]            moves;
  logic [LEAVES-1:0]            open;
  logic [LEAVES-1:0]            final_pair;
  logic [LEAVES-1:0]            use_first_word;
  logic [LEAVES-1:0]            use_second_word;
  logic [LEAVES-1:0]            request_a;
  logic [LEAVES-1:0]            request_b;
  logic [LEAVES-1:0]            grant_a;
  logic [LEAVES-1:0]            grant_b;

  // read ports
  logic                         read_enable_a;
  logic                         read_enable_b;
  logic [6:0]                   read_address_a;
  logic [6:0]                   read_address_b;

  // end of the fiber within its last block
  logic [2:0]                   setup_end_word;
  logic [1:0]                   setup_end_pair;

  assign setup_end_word = setup_offset + setup_length_low;
  assign setup_end_pair = 2'((setup_end_word - 3'd1) >> 1);

  // No block arrives before the job runs, because requests wait for job_run,
  // so reads need no run gate of their own.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      open[leaf] = readable[leaf] && !leaf_closed[leaf];
      request_a[leaf] = open[leaf] && !cursor_pair[leaf][0] && room_a[leaf];
      request_b[leaf] = open[leaf] && cursor_pair[leaf][0] && room_b[leaf];
      read_end[leaf] = !cursor_done[leaf] && failed[leaf] && (failed_slot[leaf] == cursor_slot[leaf]);
      final_pair[leaf] = final_valid[leaf] && (final_slot[leaf] == cursor_slot[leaf]) && (cursor_pair[leaf] == end_pair[leaf]);
      use_first_word[leaf] = !(cursor_first[leaf] && skip_first_word[leaf]);
      use_second_word[leaf] = !(final_pair[leaf] && end_single[leaf]);
    end
  end

  sju_round_robin #(
    .WIDTH(LEAVES)
  ) u_arbiter_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (job_clear),
    .request (request_a),
    .grant   (grant_a)
  );

  sju_round_robin #(
    .WIDTH(LEAVES)
  ) u_arbiter_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (job_clear),
    .request (request_b),
    .grant   (grant_b)
  );

  assign read_grant = grant_a | grant_b;

  // The address goes straight into the memory's input register, so only
  // one-hot AND-OR selects sit between the arbiter and the macro pins.
  always_comb begin
    read_address_a = '0;
    read_address_b = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      read_address_a = read_address_a | ({7{grant_a[leaf]}} & {4'(leaf), cursor_slot[leaf], cursor_pair[leaf][1]});
      read_address_b = read_address_b | ({7{grant_b[leaf]}} & {4'(leaf), cursor_slot[leaf], cursor_pair[leaf][1]});
    end
  end

  assign read_enable_a = (request_a != '0);
  assign read_enable_b = (request_b != '0);

  // cursor
  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (!rst_n || job_clear) begin
        cursor_done[leaf] <= 1'b1;
      end else if (setup_valid && (setup_leaf == 4'(leaf))) begin
        cursor_done[leaf] <= setup_empty;
      end else if (read_end[leaf] || (read_grant[leaf] && final_pair[leaf])) begin
        cursor_done[leaf] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (setup_valid && (setup_leaf == 4'(leaf))) begin
        cursor_slot[leaf] <= '0;
        cursor_pair[leaf] <= setup_offset[2:1];
        cursor_first[leaf] <= 1'b1;
        skip_first_word[leaf] <= setup_offset[0];
        end_pair[leaf] <= setup_end_pair;
        end_single[leaf] <= setup_end_word[0];
      end else if (read_grant[leaf]) begin
        cursor_first[leaf] <= 1'b0;
        cursor_pair[leaf] <= cursor_pair[leaf] + 2'd1;
        if (cursor_pair[leaf] == 2'd3) begin
          cursor_slot[leaf] <= cursor_slot[leaf] + 2'd1;
        end
      end
    end
  end

  // A slot is handed back when its last pair is read. The refill that reuses
  // it is at least a request and a memory round trip away, so the read has
  // long left the macro by then. The release reaches the requests a cycle
  // later, which keeps the arbiter off their counters.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      moves[leaf] = read_grant[leaf] && (cursor_pair[leaf] == 2'd3) && !final_pair[leaf];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      slot_release <= '0;
    end else begin
      slot_release <= moves;
    end
  end

  // block arriving now
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_filled[leaf][slot] = fill_valid && !fill_error && (fill_leaf == 4'(leaf)) && (fill_slot == 2'(slot));
      end
    end
  end

  // The cursor's block is present and the fiber still has pairs to read. It
  // is kept in a register, so the arbiter starts from one gate of eligibility.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      readable_here[leaf] = slot_full[leaf][cursor_slot[leaf]] || slot_filled[leaf][cursor_slot[leaf]];
      readable_next_slot[leaf] = slot_full[leaf][cursor_slot[leaf] + 2'd1] || slot_filled[leaf][cursor_slot[leaf] + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (!rst_n || job_clear || (setup_valid && (setup_leaf == 4'(leaf)))) begin
        readable[leaf] <= 1'b0;
      end else if (cursor_done[leaf] || read_end[leaf] || (read_grant[leaf] && final_pair[leaf])) begin
        readable[leaf] <= 1'b0;
      end else if (moves[leaf]) begin
        readable[leaf] <= readable_next_slot[leaf];
      end else begin
        readable[leaf] <= readable_here[leaf];
      end
    end
  end

  // Slot state. An error beat is the last fill of its leaf, because every
  // later beat of the leaf is dropped, so one failed slot per leaf is enough.
  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!rst_n || job_clear) begin
          slot_full[leaf][slot] <= 1'b0;
        end else if (slot_filled[leaf][slot]) begin
          slot_full[leaf][slot] <= 1'b1;
        end else if (moves[leaf] && (cursor_slot[leaf] == 2'(slot))) begin
          slot_full[leaf][slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (!rst_n || job_clear) begin
        failed[leaf] <= 1'b0;
      end else if (fill_valid && fill_error && (fill_leaf == 4'(leaf))) begin
        failed[leaf] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_error) begin
      failed_slot[fill_leaf] <= fill_slot;
    end
  end

  // pair in flight from each memory
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      pair_a_leaf <= '0;
      pair_b_leaf <= '0;
    end else begin
      pair_a_leaf <= grant_a;
      pair_b_leaf <= grant_b;
    end
  end

  always_ff @(posedge clk) begin
    pair_a_first <= |(grant_a & cursor_first);
    pair_a_last <= |(grant_a & final_pair);
    pair_b_first <= |(grant_b & cursor_first);
    pair_b_last <= |(grant_b & final_pair);
    pair_a_use <= {|(grant_a & use_second_word), |(grant_a & use_first_word)};
    pair_b_use <= {|(grant_b & use_second_word), |(grant_b & use_first_word)};
  end

  // prefetch memories
  sju_rf_128x64 u_memory_a (
    .clk                (clk),
    .read_enable        (read_enable_a),
    .read_address       (read_address_a),
    .read_data          (read_data_a),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data_a),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  sju_rf_128x64 u_memory_b (
    .clk                (clk),
    .read_enable        (read_enable_b),
    .read_address       (read_address_b),
    .read_data          (read_data_b),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data_b),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

endmodule
