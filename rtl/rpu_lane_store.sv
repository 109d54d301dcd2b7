// Two pixel banks of one raster lane, with the depth test.
// Each cycle with a fragment group we read the four back-bank pixels it covers,
// test the fragments against them and write the winners back, all in one cycle.
// A later triangle reaches the same pixels four cycles on, so no forwarding is
// needed. The front bank only changes when bank_swap turns it into the back bank.
module rpu_lane_store
  import rpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              stall,
  input  logic              bank_swap,
  input  logic              frag_valid,
  input  logic [1:0]        frag_group,
  input  logic              frag_first,
  input  logic              frag_stretched,
  input  logic [3:0]        frag_inside,
  input  logic [3:0][15:0]  frag_z,
  input  logic [3:0][10:0]  frag_u,
  input  logic [3:0][10:0]  frag_v,
  output logic [15:0][10:0] front_u,
  output logic [15:0][10:0] front_v,
  output logic [15:0][1:0]  front_state
);

  // Bank select
  logic control_clk;
  logic front;

  rpu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      front <= 1'b0;
    end else begin
      front <= front ^ bank_swap;
    end
  end

  // Pixel banks
  logic [15:0] bank_z [2][16];
  logic [10:0] bank_u [2][16];
  logic [10:0] bank_v [2][16];
  logic [1:0]  bank_state [2][16];

  // Depth test
  logic       back;
  logic [3:0] pass;
  logic [1:0] frag_state;

  assign back = ~front;
  assign frag_state = frag_stretched ? STATE_STRETCHED : STATE_NORMAL;

  for (genvar j = 0; j < 4; j++) begin : g_test
    logic [15:0] old_z;
    logic [1:0]  old_state;
    logic        old_empty;
    logic        closer;

    assign old_z = bank_z[back][{frag_group, 2'(j)}];
    assign old_state = bank_state[back][{frag_group, 2'(j)}];

    // The first triangle of a tile sees every pixel as empty
    assign old_empty = frag_first | (old_state == STATE_EMPTY);
    assign closer = frag_z[j] < old_z;

    assign pass[j] = frag_inside[j] & (old_empty | (~frag_stretched & ((old_state == STATE_STRETCHED) | closer)));
  end

  // Bank write, one clock gate per bank and group of four pixels
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic group_clk;
      logic group_write;

      assign group_write = frag_valid & (back == 1'(b)) & (frag_group == 2'(g));

      rpu_clock_gate u_group_gate (
        .clk         (clk),
        .enable      ((group_write | rst) & ~stall),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      logic [15:0] z [4];
      logic [10:0] u [4];
      logic [10:0] v [4];
      logic [1:0]  state [4];

      always_ff @(posedge group_clk) begin
        for (int j = 0; j < 4; j++) begin
          if (rst) begin
            state[j] <= STATE_EMPTY;
          end else if (pass[j]) begin
            state[j] <= frag_state;
          end else if (frag_first) begin
            state[j] <= STATE_EMPTY;
          end
        end
      end

      always_ff @(posedge group_clk) begin
        for (int j = 0; j < 4; j++) begin
          if (pass[j]) begin
            z[j] <= frag_z[j];
            u[j] <= frag_u[j];
            v[j] <= frag_v[j];
          end
        end
      end

      for (genvar j = 0; j < 4; j++) begin : g_pixel
        assign bank_z[b][4 * g + j] = z[j];
        assign bank_u[b][4 * g + j] = u[j];
        assign bank_v[b][4 * g + j] = v[j];
        assign bank_state[b][4 * g + j] = state[j];
      end
    end
  end

  // Front bank to the read port
  for (genvar p = 0; p < 16; p++) begin : g_front
    assign front_u[p] = front ? bank_u[1][p] : bank_u[0][p];
    assign front_v[p] = front ? bank_v[1][p] : bank_v[0][p];
    assign front_state[p] = front ? bank_state[1][p] : bank_state[0][p];
  end

endmodule
