// Return buffer: one 64-beat ring per lane, each in its own 64x256 macro.
// An R beat is written into its lane's ring in the cycle after capture, with its
// error flag in a flop beside the ring. The refill bus of the lane's side drains
// the ring in cycles without a write, and each drain read returns the slot to the
// fetch engine as a ring credit.
module sju_return_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // captured R beat
  input  logic              beat_valid,
  input  logic [1:0]        beat_lane,
  input  logic [255:0]      beat_data,
  input  logic              beat_error,

  // drain
  output logic [3:0]        drain_ready,
  input  logic [3:0]        drain_grant,
  output logic [3:0][255:0] drain_data,
  output logic [3:0]        drain_error,

  // freed slots toward the fetch engine
  output logic [3:0]        ring_credit,

  // BIST access, the same on all four macros
  input  logic              bist_select,
  input  logic              bist_enable,
  input  logic              bist_write_enable,
  input  logic [5:0]        bist_address,
  input  logic [255:0]      bist_write_data
);

  logic [6:0] write_pointer [4];
  logic [6:0] read_pointer [4];
  logic [3:0] write_lane;
  logic [3:0] ring_empty;
  logic [3:0] error_flag [64];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_lane[lane] = beat_valid && (beat_lane == 2'(lane));
      ring_empty[lane] = (write_pointer[lane] == read_pointer[lane]);
      drain_ready[lane] = !ring_empty[lane] && !write_lane[lane];
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_pointer[lane] <= 7'd0;
        read_pointer[lane] <= 7'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_lane[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 7'd1;
        end
        if (drain_grant[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 7'd1;
        end
      end
    end
  end

  // error flags
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (write_lane[lane]) begin
        error_flag[write_pointer[lane][5:0]][lane] <= beat_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (drain_grant[lane]) begin
        drain_error[lane] <= error_flag[read_pointer[lane][5:0]][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_credit <= '0;
    end else begin
      ring_credit <= drain_grant;
    end
  end

  // ring macros, the write wins the port
  for (genvar lane = 0; lane < 4; lane++) begin : g_ring
    logic [5:0] ram_address;

    assign ram_address = write_lane[lane] ? write_pointer[lane][5:0] : read_pointer[lane][5:0];

    sju_ram_64x256 u_ram (
      .clk               (clk),
      .enable            (write_lane[lane] || drain_grant[lane]),
      .write_enable      (write_lane[lane]),
      .address           (ram_address),
      .write_data        (beat_data),
      .read_data         (drain_data[lane]),
      .bist_select       (bist_select),
      .bist_enable       (bist_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

endmodule
