// Configuration ring node 5. Every word passes a front register and an output
// register, two cycles in all, and a skid register behind the front one lets
// ring_in_ready come from a flop. A read or write packet for this node waits in
// the front register until its data word is at hand, makes the register access
// and leaves as a response header and data word.
module rpu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_enable,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [5:0] NODE_ID      = 6'd5;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_READ     = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;

  logic        in_ready;
  logic        header_next;

  logic        front_valid;
  logic        front_header;
  logic [15:0] front_word;

  logic        skid_valid;
  logic        skid_header;
  logic [15:0] skid_word;

  logic        out_valid;
  logic [15:0] out_word;

  logic        take;
  logic        out_free;
  logic [1:0]  front_cmd;
  logic        front_for_node;
  logic        front_write;
  logic        data_at_hand;
  logic [15:0] data_word;
  logic        access;
  logic        front_pass;
  logic        front_free;
  logic        front_stays;
  logic        front_load;
  logic        front_header_load;
  logic [15:0] front_word_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        out_load;
  logic [15:0] out_word_load;

  logic        front_clk;
  logic        skid_clk;
  logic        out_clk;

  assign ring_in_ready  = in_ready;
  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_word;

  // Decode
  assign take           = ring_in_valid && in_ready;
  assign out_free       = !out_valid || ring_out_ready;
  assign front_cmd      = front_word[15:14];
  assign front_for_node = front_valid && front_header && front_word[13:8] == NODE_ID
                          && (front_cmd == CMD_WRITE || front_cmd == CMD_READ);
  assign front_write    = front_cmd == CMD_WRITE;

  // The data word of a packet for this node is either in the skid register or
  // on the input now. Both never happen at once, because the ready is low while
  // the skid is full.
  assign data_at_hand = skid_valid || take;
  assign data_word    = skid_valid ? skid_word : ring_in_data;

  // Register access
  assign access    = front_for_node && data_at_hand && out_free;
  assign reg_addr  = front_word[7:0];
  assign reg_write = access && front_write;
  assign reg_wdata = data_word;

  // Front register moves
  assign front_pass  = front_valid && !front_for_node && out_free;
  assign front_free  = !front_valid || front_pass;
  assign front_stays = !front_free && !access;
  assign front_load  = access || (front_free && data_at_hand);

  always_comb begin
    if (access) begin
      front_header_load = 1'b0;
      front_word_load   = front_write ? data_word : reg_rdata;
    end else if (skid_valid) begin
      front_header_load = skid_header;
      front_word_load   = skid_word;
    end else begin
      front_header_load = header_next;
      front_word_load   = ring_in_data;
    end
  end

  // Skid and output moves
  assign skid_load       = front_stays && take;
  assign skid_valid_next = front_stays && (skid_valid || take);

  assign out_load      = access || front_pass;
  assign out_word_load = access ? {CMD_RESPONSE, front_word[13:0]} : front_word;

  // Control
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_ready    <= 1'b0;
      header_next <= 1'b1;
      front_valid <= 1'b0;
      skid_valid  <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      in_ready    <= !skid_valid_next;
      header_next <= header_next ^ take;
      front_valid <= front_load || front_stays;
      skid_valid  <= skid_valid_next;
      out_valid   <= out_load || !out_free;
    end
  end

  // Front register
  rpu_clock_gate u_front_gate (
    .clk         (ring_clk),
    .enable      (front_load || ring_rst),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (ring_rst) begin
      front_header <= 1'b0;
      front_word   <= '0;
    end else begin
      front_header <= front_header_load;
      front_word   <= front_word_load;
    end
  end

  // Skid register
  rpu_clock_gate u_skid_gate (
    .clk         (ring_clk),
    .enable      (skid_load || ring_rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (ring_rst) begin
      skid_header <= 1'b0;
      skid_word   <= '0;
    end else begin
      skid_header <= header_next;
      skid_word   <= ring_in_data;
    end
  end

  // Output register
  rpu_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_load || ring_rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (ring_rst) begin
      out_word <= '0;
    end else begin
      out_word <= out_word_load;
    end
  end

endmodule
