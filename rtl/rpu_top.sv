// IRRAWADDY-RPU top: the spine units, ten SRAMs and LANES raster lanes.
// The depth front end builds triangles that the sequencer sends, one slot
// every four cycles, to every lane; the readout and blend turn the previous
// tile's lane contents into one pixel a cycle for the composer. The ring
// domain holds the configuration, which reaches the core through a handshake.
module rpu_top #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         depth_valid,
  output logic         depth_ready,
  input  logic [63:0]  depth_data,

  input  logic         texel_valid,
  output logic         texel_ready,
  input  logic [127:0] texel_data,

  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [31:0]  pixel_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int HALF = LANES / 2;

  // Core reset: synchronized, then pipelined to the spine and to each half
  logic core_rst_n_sync;
  logic core_rst;
  logic lane_rst_n_w;
  logic lane_rst_n_e;

  rpu_sync u_core_rst_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n_sync;
    lane_rst_n_w <= core_rst_n_sync;
    lane_rst_n_e <= core_rst_n_sync;
  end

  // Ring reset
  logic ring_rst_n_sync;
  logic ring_rst;

  rpu_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_rst_n_sync;
  end

  // Configuration in the core domain
  logic [7:0]  cfg_ratio;
  logic [15:0] cfg_near;
  logic        cfg_loaded;
  logic        frame_start;
  logic        frame_done;

  // Sequencer and stall
  logic stall;
  logic stall_w;
  logic stall_e;
  logic stall_out;
  logic window_wait_early;
  logic fifo_full_early;
  logic read_start;
  logic read_real;
  logic read_last;
  logic window_grant;

  // Plane bus
  logic                         plane_load_w;
  logic                         plane_load_e;
  logic [rpu_pkg::PLANE_W-1:0]  plane_data_w;
  logic [rpu_pkg::PLANE_W-1:0]  plane_data_e;

  // Lane read-back
  logic [3:0]           read_col_w;
  logic [3:0]           read_col_e;
  logic [LANES*11-1:0]  lane_u;
  logic [LANES*11-1:0]  lane_v;
  logic [LANES*2-1:0]   lane_state;


  // Configuration ring and registers
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        cfg_request;
  logic [7:0]  staging_ratio;
  logic [15:0] staging_near;
  logic        status_ack;
  logic        cfg_ack;
  logic        reload_request;
  logic        status_request;
  logic [15:0] status_frames;

  rpu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  rpu_config u_config (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .test_enable    (scan_en),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .cfg_request    (cfg_request),
    .staging_ratio  (staging_ratio),
    .staging_near   (staging_near),
    .status_ack     (status_ack),
    .cfg_ack        (cfg_ack),
    .reload_request (reload_request),
    .cfg_loaded     (cfg_loaded),
    .status_request (status_request),
    .status_frames  (status_frames)
  );

  rpu_config_sync u_config_sync (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .frame_start    (frame_start),
    .frame_done     (frame_done),
    .cfg_ratio      (cfg_ratio),
    .cfg_near       (cfg_near),
    .cfg_loaded     (cfg_loaded),
    .ring_rst_n     (ring_rst_n),
    .ring_rst       (ring_rst),
    .cfg_request    (cfg_request),
    .staging_ratio  (staging_ratio),
    .staging_near   (staging_near),
    .status_ack     (status_ack),
    .cfg_ack        (cfg_ack),
    .reload_request (reload_request),
    .status_request (status_request),
    .status_frames  (status_frames)
  );

  // Depth stream and grid store
  logic        store_write;
  logic        store_odd;
  logic [2:0]  store_word;
  logic [63:0] store_data;
  logic        store_new_entry;
  logic        store_entry_end;
  logic [1:0]  store_count_next;
  logic        store_room_next;
  logic        entry_available;
  logic        grid_read;
  logic        grid_read_odd;
  logic [2:0]  grid_read_word;
  logic        grid_read_done;
  logic [63:0] grid_read_data;

  rpu_depth_in #(
    .LANES (LANES)
  ) u_depth_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .depth_valid      (depth_valid),
    .depth_ready      (depth_ready),
    .depth_data       (depth_data),
    .cfg_ratio        (cfg_ratio),
    .cfg_near         (cfg_near),
    .cfg_loaded       (cfg_loaded),
    .frame_start      (frame_start),
    .store_write      (store_write),
    .store_odd        (store_odd),
    .store_word       (store_word),
    .store_data       (store_data),
    .store_new_entry  (store_new_entry),
    .store_entry_end  (store_entry_end),
    .store_count_next (store_count_next),
    .store_room_next  (store_room_next)
  );

  rpu_grid_store u_grid_store (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .write           (store_write),
    .write_odd       (store_odd),
    .write_word      (store_word),
    .write_data      (store_data),
    .write_new_entry (store_new_entry),
    .write_entry_end (store_entry_end),
    .count_next      (store_count_next),
    .room_next       (store_room_next),
    .entry_available (entry_available),
    .read            (grid_read),
    .read_odd        (grid_read_odd),
    .read_word       (grid_read_word),
    .read_done       (grid_read_done),
    .read_data       (grid_read_data)
  );

  // Vertex unit and setup
  logic [11:0][48:0] ring_vertex;
  logic [11:0]       ring_full;
  logic [11:0]       ring_fill;
  logic [11:0]       ring_release;
  logic              tile_valid;
  logic [7:0]        tile_ratio;
  logic              tile_last;
  logic [2:0]        tile_wx_low;
  logic [2:0]        tile_wy_low;
  logic              tile_take;
  logic [1:0]        phase;
  logic              fetch;
  logic              fetch_real;
  logic [5:0]        fetch_slot;
  logic              tile_ready;
  logic              tile_last_ready;
  logic              fetch_ready;
  logic                         plane_load_p0;
  logic [rpu_pkg::PLANE_W-1:0]  plane_data_p0;

  rpu_vertex #(
    .LANES (LANES)
  ) u_vertex (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .entry_available (entry_available),
    .read            (grid_read),
    .read_odd        (grid_read_odd),
    .read_word       (grid_read_word),
    .read_done       (grid_read_done),
    .read_data       (grid_read_data),
    .ring_vertex     (ring_vertex),
    .ring_full       (ring_full),
    .ring_fill       (ring_fill),
    .ring_release    (ring_release),
    .tile_valid      (tile_valid),
    .tile_ratio      (tile_ratio),
    .tile_last       (tile_last),
    .tile_wx_low     (tile_wx_low),
    .tile_wy_low     (tile_wy_low),
    .tile_take       (tile_take)
  );

  rpu_setup #(
    .LANES (LANES)
  ) u_setup (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .stall           (stall),
    .phase           (phase),
    .fetch           (fetch),
    .fetch_real      (fetch_real),
    .fetch_slot      (fetch_slot),
    .tile_ready      (tile_ready),
    .tile_last_ready (tile_last_ready),
    .fetch_ready     (fetch_ready),
    .ring_vertex     (ring_vertex),
    .ring_full       (ring_full),
    .ring_fill       (ring_fill),
    .ring_release    (ring_release),
    .tile_valid      (tile_valid),
    .tile_ratio      (tile_ratio),
    .tile_last       (tile_last),
    .tile_wx_low     (tile_wx_low),
    .tile_wy_low     (tile_wy_low),
    .tile_take       (tile_take),
    .plane_load_p0   (plane_load_p0),
    .plane_data_p0   (plane_data_p0)
  );

  rpu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .window_wait_early (window_wait_early),
    .fifo_full_early   (fifo_full_early),
    .tile_ready        (tile_ready),
    .tile_last         (tile_last_ready),
    .fetch_ready       (fetch_ready),
    .plane_load_p0     (plane_load_p0),
    .plane_first_p0    (plane_data_p0[rpu_pkg::PB_FIRST]),
    .phase             (phase),
    .fetch             (fetch),
    .fetch_real        (fetch_real),
    .fetch_slot        (fetch_slot),
    .stall             (stall),
    .stall_w           (stall_w),
    .stall_e           (stall_e),
    .stall_out         (stall_out),
    .read_start        (read_start),
    .read_real         (read_real),
    .read_last         (read_last),
    .window_grant      (window_grant)
  );

  rpu_plane_fanout u_plane_fanout (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .stall         (stall),
    .plane_load_p0 (plane_load_p0),
    .plane_data_p0 (plane_data_p0),
    .plane_load_w  (plane_load_w),
    .plane_data_w  (plane_data_w),
    .plane_load_e  (plane_load_e),
    .plane_data_e  (plane_data_e)
  );

  // Readout, texel path, blend and pixel output
  logic         sample_valid;
  logic [10:0]  sample_u;
  logic [10:0]  sample_v;
  logic [1:0]   sample_state;
  logic         sample_first;
  logic         sample_last;
  logic         sample_frame_last;
  logic         read_pixel;
  logic         read_first;
  logic         read_last_pixel;
  logic         read_enable;
  logic [31:0]  read_address;
  logic [119:0] bank_data;
  logic         blend_valid;
  logic [31:0]  blend_pixel;
  logic         blend_frame_end;
  logic         quad_valid;
  logic [119:0] quad_data;
  logic         quad_taken;

  rpu_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .stall             (stall),
    .read_start        (read_start),
    .read_real         (read_real),
    .read_last         (read_last),
    .lane_u            (lane_u),
    .lane_v            (lane_v),
    .lane_state        (lane_state),
    .read_col_w        (read_col_w),
    .read_col_e        (read_col_e),
    .sample_valid      (sample_valid),
    .sample_u          (sample_u),
    .sample_v          (sample_v),
    .sample_state      (sample_state),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .sample_frame_last (sample_frame_last)
  );

  rpu_texel_in u_texel_in (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .cfg_loaded  (cfg_loaded),
    .texel_valid (texel_valid),
    .texel_ready (texel_ready),
    .texel_data  (texel_data),
    .quad_taken  (quad_taken),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data)
  );

  rpu_texel_store #(
    .LANES (LANES)
  ) u_texel_store (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .stall             (stall),
    .stall_out         (stall_out),
    .window_grant      (window_grant),
    .quad_valid        (quad_valid),
    .quad_data         (quad_data),
    .quad_taken        (quad_taken),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .read_pixel        (read_pixel),
    .read_first        (read_first),
    .read_last         (read_last_pixel),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .bank_data         (bank_data),
    .window_wait_early (window_wait_early)
  );

  rpu_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .stall             (stall),
    .stall_out         (stall_out),
    .sample_valid      (sample_valid),
    .sample_u          (sample_u),
    .sample_v          (sample_v),
    .sample_state      (sample_state),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .sample_frame_last (sample_frame_last),
    .bank_data         (bank_data),
    .read_pixel        (read_pixel),
    .read_first        (read_first),
    .read_last         (read_last_pixel),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .blend_valid       (blend_valid),
    .blend_pixel       (blend_pixel),
    .blend_frame_end   (blend_frame_end)
  );

  rpu_pixel_out u_pixel_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .stall_out       (stall_out),
    .blend_valid     (blend_valid),
    .blend_pixel     (blend_pixel),
    .blend_frame_end (blend_frame_end),
    .pixel_ready     (pixel_ready),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .fifo_full_early (fifo_full_early),
    .frame_done      (frame_done)
  );

  // Raster lanes: lanes 0..HALF/2-1 and HALF..HALF+HALF/2-1 sit in the west half
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam bit WEST = (lane % HALF) < (HALF / 2);

    rpu_lane #(
      .LANES (LANES)
    ) u_lane (
      .core_clk   (core_clk),
      .core_rst_n (WEST ? lane_rst_n_w : lane_rst_n_e),
      .lane_row   (4'(lane)),
      .stall      (WEST ? stall_w : stall_e),
      .plane_load (WEST ? plane_load_w : plane_load_e),
      .plane_data (WEST ? plane_data_w : plane_data_e),
      .read_col   (WEST ? read_col_w : read_col_e),
      .read_u     (lane_u[lane*11 +: 11]),
      .read_v     (lane_v[lane*11 +: 11]),
      .read_state (lane_state[lane*2 +: 2]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[2*lane +: 2]),
      .scan_out   (scan_out[2*lane +: 2])
    );
  end

  assign scan_out[39:2*LANES] = '0;

endmodule
