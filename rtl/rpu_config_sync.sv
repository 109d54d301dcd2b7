// Core side of the configuration and status crossings. The staging bundle is
// captured into the pending register in the cycle the synchronized request is
// first seen, and becomes active at once after a reset and otherwise on
// frame_start. The frame count goes back to the ring through its own
// four-phase handshake, with status_frames held from request to acknowledge.
module rpu_config_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        frame_start,
  input  logic        frame_done,
  output logic [7:0]  cfg_ratio,
  output logic [15:0] cfg_near,
  output logic        cfg_loaded,

  input  logic        ring_rst_n,
  input  logic        ring_rst,
  input  logic        cfg_request,
  input  logic [7:0]  staging_ratio,
  input  logic [15:0] staging_near,
  output logic        cfg_ack,
  output logic        reload_request,
  output logic        status_request,
  output logic [15:0] status_frames,
  input  logic        status_ack
);

  logic        request_synced;
  logic        ring_pin_synced;
  logic [1:0]  ring_pin_delay;
  logic        ring_reset_synced;
  logic        ring_running;
  logic        request_seen;
  logic        status_ack_synced;

  logic [7:0]  pending_ratio;
  logic [15:0] pending_near;
  logic [15:0] frame_count;
  logic [5:0]  status_holdoff;

  logic        captured;
  logic        capture;
  logic        load_after_reset;
  logic        load;
  logic        status_settled;
  logic        status_start;

  logic        pending_clk;
  logic        active_clk;
  logic        count_clk;
  logic        holdoff_clk;
  logic        status_clk;

  // Synchronizers from the ring
  rpu_sync u_request_sync (
    .clk      (clk),
    .async_in (cfg_request),
    .sync_out (request_synced)
  );

  // Until the ring's own reset has acted, its request flop is undefined and
  // could start a load of an undefined bundle. We take the request only while
  // the ring's reset pin is high and its reset register is low. The register
  // is set at the third ring edge after the pin falls, before a pin held the
  // minimum three cycles rises, and the pin passes two flops more than the
  // register on its way here, so the register is always seen first.
  rpu_sync u_ring_rst_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_pin_synced)
  );

  always_ff @(posedge clk) begin
    ring_pin_delay <= {ring_pin_delay[0], ring_pin_synced};
  end

  rpu_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst),
    .sync_out (ring_reset_synced)
  );

  assign ring_running = ring_pin_delay[1] && !ring_reset_synced;

  assign request_seen = request_synced && ring_running;

  rpu_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_synced)
  );

  // Configuration handshake. The reload request rises only once the reset
  // has ended, so that a commit written during the reset is not queued
  // behind a reload of the old bundle. Any capture after the reset ends it.
  assign capture          = request_seen && !cfg_ack;
  assign load_after_reset = captured && !cfg_loaded;
  assign load             = load_after_reset || (cfg_loaded && frame_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack        <= 1'b0;
      captured       <= 1'b0;
      reload_request <= 1'b0;
      cfg_loaded     <= 1'b0;
    end else begin
      cfg_ack        <= request_seen;
      captured       <= captured || capture;
      reload_request <= !captured && !capture;
      cfg_loaded     <= cfg_loaded || load_after_reset;
    end
  end

  // Pending configuration
  rpu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst || capture),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_ratio <= '0;
      pending_near  <= '0;
    end else begin
      pending_ratio <= staging_ratio;
      pending_near  <= staging_near;
    end
  end

  // Active configuration
  rpu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      cfg_ratio <= '0;
      cfg_near  <= '0;
    end else begin
      cfg_ratio <= pending_ratio;
      cfg_near  <= pending_near;
    end
  end

  // Frame count
  rpu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || frame_done),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // After a reset the ring may still take status_frames on a request that
  // the reset cut short, up to two ring cycles later. We keep the bundle and
  // the request still for 63 cycles (about six ring cycles) before the next
  // transfer, and status_frames has no reset for the same reason.
  assign status_settled = &status_holdoff;

  rpu_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (rst || !status_settled),
    .test_enable (test_enable),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk) begin
    if (rst) begin
      status_holdoff <= '0;
    end else begin
      status_holdoff <= status_holdoff + 6'd1;
    end
  end

  // Status handshake
  assign status_start = !rst && status_settled && !status_request && !status_ack_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_synced) begin
      status_request <= 1'b0;
    end
  end

  rpu_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_frames <= frame_count;
  end

endmodule
