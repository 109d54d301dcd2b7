// Configuration registers and the ring side of both crossings into the core.
// A commit copies RATIO and NEAR into the staging bundle and raises
// cfg_request, and the bundle then holds until the acknowledge has been seen
// high and low again. While the core's reload request is seen, an idle
// handshake sends the staging bundle again without a copy. A commit written
// while a handshake is busy keeps its own copy of RATIO and NEAR and starts
// when the handshake closes, so no register write ever waits. FRAMES takes
// status_frames once for every status request.
module rpu_config (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_enable,

  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  output logic        cfg_request,
  output logic [7:0]  staging_ratio,
  output logic [15:0] staging_near,
  input  logic        cfg_ack,
  input  logic        reload_request,
  input  logic        cfg_loaded,
  input  logic        status_request,
  input  logic [15:0] status_frames,
  output logic        status_ack
);

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_RATIO  = 8'h01;
  localparam logic [7:0]  ADDR_NEAR   = 8'h02;
  localparam logic [7:0]  ADDR_COMMIT = 8'h03;
  localparam logic [7:0]  ADDR_STATUS = 8'h04;
  localparam logic [7:0]  ADDR_FRAMES = 8'h05;

  localparam logic [15:0] ID_VALUE    = 16'hA7E0;
  localparam logic [7:0]  RATIO_RESET = 8'h20;
  localparam logic [15:0] NEAR_RESET  = 16'h0100;

  logic [7:0]  ratio;
  logic [15:0] near;
  logic [15:0] frames;
  logic        commit_open;
  logic        commit_waiting;
  logic [7:0]  commit_ratio;
  logic [15:0] commit_near;

  logic        ack_synced;
  logic        reload_synced;
  logic        loaded_synced;
  logic        status_request_synced;

  logic        handshake_idle;
  logic        commit_write;
  logic        start_commit;
  logic        start_reload;
  logic        status_capture;

  logic        ratio_clk;
  logic        near_clk;
  logic        commit_clk;
  logic        staging_clk;
  logic        frames_clk;

  // Synchronizers from the core
  rpu_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (cfg_ack),
    .sync_out (ack_synced)
  );

  rpu_sync u_reload_sync (
    .clk      (ring_clk),
    .async_in (reload_request),
    .sync_out (reload_synced)
  );

  rpu_sync u_loaded_sync (
    .clk      (ring_clk),
    .async_in (cfg_loaded),
    .sync_out (loaded_synced)
  );

  rpu_sync u_status_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_synced)
  );

  // Handshake starts
  assign handshake_idle = !cfg_request && !ack_synced;
  assign commit_write   = reg_write && reg_addr == ADDR_COMMIT;
  assign start_commit   = handshake_idle && (commit_write || commit_waiting);
  assign start_reload   = handshake_idle && reload_synced && !commit_write && !commit_waiting;

  // Read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:     reg_rdata = ID_VALUE;
      ADDR_RATIO:  reg_rdata = {8'h00, ratio};
      ADDR_NEAR:   reg_rdata = near;
      ADDR_STATUS: reg_rdata = {14'h0000, loaded_synced, commit_open};
      ADDR_FRAMES: reg_rdata = frames;
      default:     reg_rdata = 16'h0000;
    endcase
  end

  // Configuration handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_request <= 1'b0;
    end else if (start_commit || start_reload) begin
      cfg_request <= 1'b1;
    end else if (ack_synced) begin
      cfg_request <= 1'b0;
    end
  end

  // Open and waiting commits
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_open    <= 1'b0;
      commit_waiting <= 1'b0;
    end else begin
      commit_waiting <= (commit_write || commit_waiting) && !handshake_idle;
      if (commit_write) begin
        commit_open <= 1'b1;
      end else if (handshake_idle && !commit_waiting) begin
        commit_open <= 1'b0;
      end
    end
  end

  // Copy of a waiting commit. A later commit replaces it, and writes to
  // RATIO and NEAR after the commit do not reach it.
  rpu_clock_gate u_commit_gate (
    .clk         (ring_clk),
    .enable      (commit_write && !handshake_idle),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_ratio <= ratio;
    commit_near  <= near;
  end

  // Registers
  rpu_clock_gate u_ratio_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || (reg_write && reg_addr == ADDR_RATIO)),
    .test_enable (test_enable),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (ring_rst) begin
      ratio <= RATIO_RESET;
    end else begin
      ratio <= reg_wdata[7:0];
    end
  end

  rpu_clock_gate u_near_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || (reg_write && reg_addr == ADDR_NEAR)),
    .test_enable (test_enable),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    if (ring_rst) begin
      near <= NEAR_RESET;
    end else begin
      near <= reg_wdata;
    end
  end

  // Staging bundle. A ring reset drops cfg_request first and resets the
  // bundle one cycle later, once the request is low. By then the core has
  // seen the request fall, so it never captures a bundle that is changing.
  rpu_clock_gate u_staging_gate (
    .clk         (ring_clk),
    .enable      (start_commit || (ring_rst && !cfg_request)),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (ring_rst) begin
      staging_ratio <= RATIO_RESET;
      staging_near  <= NEAR_RESET;
    end else if (commit_write) begin
      staging_ratio <= ratio;
      staging_near  <= near;
    end else begin
      staging_ratio <= commit_ratio;
      staging_near  <= commit_near;
    end
  end

  // Status handshake
  assign status_capture = status_request_synced && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_synced;
    end
  end

  rpu_clock_gate u_frames_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || status_capture),
    .test_enable (test_enable),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (ring_rst) begin
      frames <= '0;
    end else begin
      frames <= status_frames;
    end
  end

endmodule
