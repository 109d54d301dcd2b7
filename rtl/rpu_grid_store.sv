// Grid store: two 256x64 SRAMs, even vertex rows in one and odd rows in the other, in 32
// slots of eight words each. Entries (frame headers and tiles) take slots in arrival order,
// and the vertex unit reads and frees them in the same order. Its reads always go first,
// and a write that meets a read on the same SRAM waits in a two-entry buffer. While the
// vertex unit reads an entry, entry_available looks past it, so that the unit can line up
// the next entry before it frees the current one.
module rpu_grid_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        write,
  input  logic        write_odd,
  input  logic [2:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_new_entry,
  input  logic        write_entry_end,
  output logic [1:0]  count_next,
  output logic        room_next,

  output logic        entry_available,
  input  logic        read,
  input  logic        read_odd,
  input  logic [2:0]  read_word,
  input  logic        read_done,
  output logic [63:0] read_data
);

  typedef struct packed {
    logic        odd;
    logic [7:0]  address;
    logic [63:0] data;
    logic        entry_end;
  } pending_t;

  // Slot bookkeeping
  logic [4:0] allocate_slot;
  logic [4:0] write_slot;
  logic [4:0] read_slot;
  logic [5:0] allocated;
  logic [5:0] complete;
  logic [5:0] allocated_next;
  logic [5:0] complete_next;
  logic [4:0] entry_slot;
  logic       entry_written;

  assign entry_slot = write_new_entry ? allocate_slot : write_slot;

  always_comb begin
    allocated_next = allocated;
    if (write & write_new_entry) begin
      allocated_next = allocated_next + 6'd1;
    end
    if (read_done) begin
      allocated_next = allocated_next - 6'd1;
    end
    complete_next = complete;
    if (entry_written) begin
      complete_next = complete_next + 6'd1;
    end
    if (read_done) begin
      complete_next = complete_next - 6'd1;
    end
  end

  assign room_next = allocated_next < 6'd32;

  // Entry being read, from its first read to its release
  logic reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= (reading | read) & ~read_done;
    end
  end

  assign entry_available = reading ? (complete > 6'd1) : (complete != 6'd0);

  logic allocate_clk;
  logic release_clk;
  logic count_clk;

  rpu_clock_gate u_gate_allocate (
    .clk         (clk),
    .enable      ((write & write_new_entry) | rst),
    .test_enable (test_enable),
    .gated_clk   (allocate_clk)
  );

  rpu_clock_gate u_gate_release (
    .clk         (clk),
    .enable      (read_done | rst),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  rpu_clock_gate u_gate_count (
    .clk         (clk),
    .enable      ((write & write_new_entry) | entry_written | read_done | rst),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge allocate_clk) begin
    if (rst) begin
      allocate_slot <= '0;
      write_slot <= '0;
    end else begin
      allocate_slot <= allocate_slot + 5'd1;
      write_slot <= allocate_slot;
    end
  end

  always_ff @(posedge release_clk) begin
    if (rst) begin
      read_slot <= '0;
    end else begin
      read_slot <= read_slot + 5'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      allocated <= '0;
      complete <= '0;
    end else begin
      allocated <= allocated_next;
      complete <= complete_next;
    end
  end

  // Write buffer, oldest first
  pending_t incoming;
  pending_t buffer_first;
  pending_t buffer_second;
  logic [1:0] count;
  pending_t candidate;
  logic     candidate_valid;
  logic     write_go;
  logic     push;
  logic     pop;

  assign incoming = '{odd: write_odd, address: {entry_slot, write_word}, data: write_data,
                      entry_end: write_entry_end};

  assign candidate = (count != 2'd0) ? buffer_first : incoming;
  assign candidate_valid = (count != 2'd0) | write;
  assign write_go = candidate_valid & ~(read & (read_odd == candidate.odd));
  assign pop = write_go & (count != 2'd0);
  assign push = write & ~(write_go & (count == 2'd0));
  assign entry_written = write_go & candidate.entry_end;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Entry 0 takes the incoming word when it is the only one left after this cycle
  logic     load_first;
  logic     load_second;
  pending_t first_next;
  logic     first_clk;
  logic     second_clk;

  assign load_first = pop | (push & (count == 2'd0));
  assign load_second = push;
  assign first_next = (pop & (count == 2'd1)) ? incoming : (pop ? buffer_second : incoming);

  rpu_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  rpu_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    buffer_first <= first_next;
  end

  always_ff @(posedge second_clk) begin
    buffer_second <= incoming;
  end

  // SRAM ports
  logic        even_read;
  logic        odd_read;
  logic        even_write;
  logic        odd_write;
  logic [7:0]  read_address;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        read_odd_q;

  assign read_address = {read_slot, read_word};
  assign even_read = read & ~read_odd;
  assign odd_read = read & read_odd;
  assign even_write = write_go & ~candidate.odd;
  assign odd_write = write_go & candidate.odd;

  rpu_sram_256x64 u_even (
    .clk   (clk),
    .ce    (even_read | even_write),
    .we    (even_write),
    .addr  (even_read ? read_address : candidate.address),
    .wdata (candidate.data),
    .rdata (even_data)
  );

  rpu_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (odd_read | odd_write),
    .we    (odd_write),
    .addr  (odd_read ? read_address : candidate.address),
    .wdata (candidate.data),
    .rdata (odd_data)
  );

  always_ff @(posedge clk) begin
    read_odd_q <= read_odd;
  end

  assign read_data = read_odd_q ? odd_data : even_data;

  // A read and a write never meet on one SRAM, and the depth port keeps the buffer from
  // overflowing
  a_even_read_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(even_read && even_write));

  a_odd_read_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(odd_read && odd_write));

  a_buffer_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(push && !pop && (count == 2'd2)));

  // Assertions start after the first reset, since the state before it is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

endmodule
