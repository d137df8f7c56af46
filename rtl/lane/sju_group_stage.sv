// Group stage of the lane.
// Each entry taken from the root is one group, and a position counter per leaf,
// advanced for every leaf in the group's mask, gives each member's index in its
// fiber. In intersection mode a group whose mask is not the active mask is
// consumed and dropped. Header and terminator beats enter the same register, so
// they stay in order with the groups.
module sju_group_stage
  import sju_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  job_clear,

  input  logic                  root_valid,
  input  logic                  root_end,
  input  logic [31:0]           root_coord,
  input  logic [LEAVES-1:0]     root_mask,
  output logic                  root_pop,

  input  logic                  merge_enable,
  input  logic                  intersection,
  input  logic [LEAVES-1:0]     active_mask,
  output logic                  groups_done,

  input  logic                  control_valid,
  input  logic [JOIN_WIDTH-1:0] control_beat,
  output logic                  control_taken,

  output logic                  beat_valid,
  output logic [JOIN_WIDTH-1:0] beat_data,
  input  logic                  beat_ready,

  output logic [4:0]            st_elements
);

  function automatic logic [4:0] count_ones(input logic [LEAVES-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < LEAVES; i++) begin
      total = total + {4'b0, bits[i]};
    end
    return total;
  endfunction

  logic [LEAVES-1:0][POSITION_WIDTH-1:0] position;
  logic                                  stage_free;
  logic                                  keep_group;
  logic [JOIN_WIDTH-1:0]                 group_beat;

  // The end entry stays at the root until job_clear, so it marks that every
  // group of the job has left the tree.
  assign groups_done = root_valid && root_end;

  // take a group or a control beat
  assign stage_free = !beat_valid || beat_ready;
  assign control_taken = control_valid && stage_free;
  // The control asks for a beat only while merge_enable is low or the root
  // holds its end entry, so control beats and pops never meet.
  assign root_pop = merge_enable && root_valid && !root_end && stage_free;
  assign keep_group = !intersection || (root_mask == active_mask);

  // group beat
  always_comb begin
    group_beat = '0;
    group_beat[JOIN_COORD_MSB:JOIN_COORD_LSB] = root_coord;
    group_beat[JOIN_MASK_MSB:JOIN_MASK_LSB] = root_mask;
    for (int i = 0; i < LEAVES; i++) begin
      if (root_mask[i]) begin
        group_beat[JOIN_POSITION_LSB + POSITION_WIDTH*i +: POSITION_WIDTH] = position[i];
      end
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= control_taken || (root_pop && keep_group) || (beat_valid && !beat_ready);
    end
  end

  // The data loads whenever the stage is free, so its 304 enables do not wait
  // for the pop decision. A load without a pop stays marked empty.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      beat_data <= control_valid ? control_beat : group_beat;
    end
  end

  // Counters also advance for dropped groups, because the dropped coordinates
  // still occupy their index in each fiber.
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      position <= '0;
    end else begin
      for (int i = 0; i < LEAVES; i++) begin
        if (root_pop && root_mask[i]) begin
          position[i] <= position[i] + 1'b1;
        end
      end
    end
  end

  // consumed coordinates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_elements <= '0;
    end else begin
      st_elements <= root_pop ? count_ones(root_mask) : 5'd0;
    end
  end

endmodule
