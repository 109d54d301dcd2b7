// Depth stream port: registers each beat at the edge, follows the framing by position and
// writes every beat into the grid store, headers included, so a frame's pose waits there in
// an entry of its own. depth_ready is a register and assumes the worst about the beat that
// may be in flight, so a beat it lets in never has to wait in this unit.
module rpu_depth_in #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,

  input  logic [7:0]  cfg_ratio,
  input  logic [15:0] cfg_near,
  input  logic        cfg_loaded,
  output logic        frame_start,

  output logic        store_write,
  output logic        store_odd,
  output logic [2:0]  store_word,
  output logic [63:0] store_data,
  output logic        store_new_entry,
  output logic        store_entry_end,
  input  logic [1:0]  store_count_next,
  input  logic        store_room_next
);

  localparam int CY         = (2 * LANES + 6) / 8 + 1;
  localparam int GRID_BEATS = 2 * (CY + 1);

  typedef enum logic [1:0] {
    KIND_HEADER     = 2'd0,
    KIND_DESCRIPTOR = 2'd1,
    KIND_GRID       = 2'd2
  } kind_t;

  // Port registers
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    in_data <= depth_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= depth_valid & depth_ready;
    end
  end

  // Position in the frame
  kind_t      kind;
  logic [3:0] index;
  logic       tile_last;
  kind_t      kind_next;
  logic [3:0] index_next;
  logic       tile_last_next;

  function automatic logic [5:0] advance(kind_t from_kind, logic [3:0] from_index, logic last);
    kind_t      to_kind;
    logic [3:0] to_index;
    to_kind = from_kind;
    to_index = from_index + 4'd1;
    case (from_kind)
      KIND_HEADER: begin
        if (from_index == 4'd5) begin
          to_kind = KIND_DESCRIPTOR;
          to_index = '0;
        end
      end
      KIND_DESCRIPTOR: begin
        to_kind = KIND_GRID;
        to_index = '0;
      end
      default: begin
        if (from_index == 4'(GRID_BEATS - 1)) begin
          to_kind = last ? KIND_HEADER : KIND_DESCRIPTOR;
          to_index = '0;
        end
      end
    endcase
    return {to_kind, to_index};
  endfunction

  function automatic logic takes_entry(kind_t at_kind, logic [3:0] at_index);
    return (at_kind == KIND_DESCRIPTOR) | ((at_kind == KIND_HEADER) & (at_index == 4'd0));
  endfunction

  always_comb begin
    tile_last_next = tile_last;
    if (in_valid & (kind == KIND_DESCRIPTOR)) begin
      tile_last_next = in_data[48];
    end
    {kind_next, index_next} = in_valid ? advance(kind, index, tile_last_next) : {kind, index};
  end

  logic position_clk;

  rpu_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      kind <= KIND_HEADER;
      index <= '0;
      tile_last <= 1'b0;
    end else begin
      kind <= kind_next;
      index <= index_next;
      tile_last <= tile_last_next;
    end
  end

  // Decode into store writes
  logic [3:0] grid_row;

  assign grid_row = index >> 1;
  assign frame_start = in_valid & (kind == KIND_HEADER) & (index == 4'd0);
  assign store_write = in_valid;
  assign store_new_entry = in_valid & takes_entry(kind, index);

  always_comb begin
    store_odd = 1'b0;
    store_word = 3'(index);
    store_data = in_data;
    store_entry_end = 1'b0;
    case (kind)
      KIND_HEADER: begin
        // The frame's RATIO and NEAR ride in bits the header leaves unused
        if (index == 4'd4) begin
          store_data[31:24] = cfg_ratio;
        end
        if (index == 4'd5) begin
          store_data[31:24] = cfg_near[7:0];
          store_data[63:56] = cfg_near[15:8];
          store_entry_end = 1'b1;
        end
      end
      KIND_DESCRIPTOR: begin
        store_word = 3'd6;
      end
      default: begin
        store_odd = grid_row[0];
        store_word = {grid_row[2:1], index[0]};
        store_entry_end = index == 4'(GRID_BEATS - 1);
      end
    endcase
  end

  // Ready for the next cycle
  logic [5:0] after_next;
  logic       entry_possible;
  logic       ready_next;

  assign after_next = advance(kind_next, index_next, tile_last_next);
  assign entry_possible = takes_entry(kind_next, index_next)
                        | (depth_ready & takes_entry(kind_t'(after_next[5:4]), after_next[3:0]));
  assign ready_next = cfg_loaded
                    & ((3'(store_count_next) + 3'(depth_ready)) <= 3'd1)
                    & (store_room_next | ~entry_possible);

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_ready <= 1'b0;
    end else begin
      depth_ready <= ready_next;
    end
  end

endmodule
