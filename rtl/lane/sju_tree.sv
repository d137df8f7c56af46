// Merge tree over the 16 leaf heads, four levels of sju_tree_node
module sju_tree (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          job_clear,

  input  logic [15:0]   leaf_valid,
  input  logic [15:0]   leaf_end,
  input  logic [511:0]  leaf_coord,
  output logic [15:0]   leaf_pop,

  output logic          root_valid,
  output logic          root_end,
  output logic [31:0]   root_coord,
  output logic [15:0]   root_mask,
  input  logic          root_pop
);

  logic [7:0]       level1_valid;
  logic [7:0]       level1_end;
  logic [7:0][31:0] level1_coord;
  logic [7:0][1:0]  level1_mask;
  logic [7:0]       level1_pop;

  logic [3:0]       level2_valid;
  logic [3:0]       level2_end;
  logic [3:0][31:0] level2_coord;
  logic [3:0][3:0]  level2_mask;
  logic [3:0]       level2_pop;

  logic [1:0]       level3_valid;
  logic [1:0]       level3_end;
  logic [1:0][31:0] level3_coord;
  logic [1:0][7:0]  level3_mask;
  logic [1:0]       level3_pop;

  // level 1, leaf pairs
  for (genvar n = 0; n < 8; n++) begin : g_level1
    sju_tree_node #(
      .MASK_WIDTH(2)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .job_clear   (job_clear),
      .left_valid  (leaf_valid[2*n]),
      .left_end    (leaf_end[2*n]),
      .left_coord  (leaf_coord[64*n +: 32]),
      .left_mask   (1'b1),
      .left_pop    (leaf_pop[2*n]),
      .right_valid (leaf_valid[2*n+1]),
      .right_end   (leaf_end[2*n+1]),
      .right_coord (leaf_coord[64*n+32 +: 32]),
      .right_mask  (1'b1),
      .right_pop   (leaf_pop[2*n+1]),
      .head_valid  (level1_valid[n]),
      .head_end    (level1_end[n]),
      .head_coord  (level1_coord[n]),
      .head_mask   (level1_mask[n]),
      .head_pop    (level1_pop[n])
    );
  end

  // level 2
  for (genvar n = 0; n < 4; n++) begin : g_level2
    sju_tree_node #(
      .MASK_WIDTH(4)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .job_clear   (job_clear),
      .left_valid  (level1_valid[2*n]),
      .left_end    (level1_end[2*n]),
      .left_coord  (level1_coord[2*n]),
      .left_mask   (level1_mask[2*n]),
      .left_pop    (level1_pop[2*n]),
      .right_valid (level1_valid[2*n+1]),
      .right_end   (level1_end[2*n+1]),
      .right_coord (level1_coord[2*n+1]),
      .right_mask  (level1_mask[2*n+1]),
      .right_pop   (level1_pop[2*n+1]),
      .head_valid  (level2_valid[n]),
      .head_end    (level2_end[n]),
      .head_coord  (level2_coord[n]),
      .head_mask   (level2_mask[n]),
      .head_pop    (level2_pop[n])
    );
  end

  // level 3
  for (genvar n = 0; n < 2; n++) begin : g_level3
    sju_tree_node #(
      .MASK_WIDTH(8)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .job_clear   (job_clear),
      .left_valid  (level2_valid[2*n]),
      .left_end    (level2_end[2*n]),
      .left_coord  (level2_coord[2*n]),
      .left_mask   (level2_mask[2*n]),
      .left_pop    (level2_pop[2*n]),
      .right_valid (level2_valid[2*n+1]),
      .right_end   (level2_end[2*n+1]),
      .right_coord (level2_coord[2*n+1]),
      .right_mask  (level2_mask[2*n+1]),
      .right_pop   (level2_pop[2*n+1]),
      .head_valid  (level3_valid[n]),
      .head_end    (level3_end[n]),
      .head_coord  (level3_coord[n]),
      .head_mask   (level3_mask[n]),
      .head_pop    (level3_pop[n])
    );
  end

  // level 4, the root
  sju_tree_node #(
    .MASK_WIDTH(16)
  ) u_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_clear   (job_clear),
    .left_valid  (level3_valid[0]),
    .left_end    (level3_end[0]),
    .left_coord  (level3_coord[0]),
    .left_mask   (level3_mask[0]),
    .left_pop    (level3_pop[0]),
    .right_valid (level3_valid[1]),
    .right_end   (level3_end[1]),
    .right_coord (level3_coord[1]),
    .right_mask  (level3_mask[1]),
    .right_pop   (level3_pop[1]),
    .head_valid  (root_valid),
    .head_end    (root_end),
    .head_coord  (root_coord),
    .head_mask   (root_mask),
    .head_pop    (root_pop)
  );

endmodule
