package rpu_pkg;

  // Plane bus layout
  localparam int PLANE_W        = 384;
  localparam int PB_VALID       = 0;
  localparam int PB_FIRST       = 1;
  localparam int PB_STRETCHED   = 2;
  localparam int PB_EDGE0       = 3;
  localparam int PB_EDGE_STRIDE = 63;
  localparam int PB_EDGE_A      = 0;
  localparam int PB_EDGE_B      = 17;
  localparam int PB_EDGE_E00    = 34;
  localparam int PB_Z_GX        = 192;
  localparam int PB_Z_GY        = 216;
  localparam int PB_Z_P00       = 240;
  localparam int PB_U_GX        = 268;
  localparam int PB_U_GY        = 286;
  localparam int PB_U_P00       = 304;
  localparam int PB_V_GX        = 326;
  localparam int PB_V_GY        = 344;
  localparam int PB_V_P00       = 362;

  // Field widths
  localparam int EDGE_AB_W = 17;
  localparam int EDGE_E_W  = 29;  // E00 >> 4
  localparam int Z_G_W     = 24;
  localparam int Z_P_W     = 28;
  localparam int UV_G_W    = 18;
  localparam int UV_P_W    = 22;
  localparam int COORD_W   = 11;

  // Pixel states
  localparam logic [1:0] STATE_EMPTY     = 2'd0;
  localparam logic [1:0] STATE_NORMAL    = 2'd1;
  localparam logic [1:0] STATE_STRETCHED = 2'd2;

endpackage
