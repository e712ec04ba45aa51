package tc_pkg;

  // sizes
  localparam int TOP_K = 8;
  localparam int LANES = 12;
  localparam int SLICE_LANES = 3;
  localparam int CELLS = 48;
  localparam int SLICE_CELLS = 12;
  localparam int ADDR_BITS = 6;
  localparam int CODE_BITS = 9;
  localparam int ENERGY_BITS = 20;
  localparam int REMAINDER_BITS = 16;
  localparam int EDGE_BITS = 21;
  localparam int COARSE_BITS = 23;
  localparam int MERGED = 16;

  // timing
  localparam int SLICE_CROSSINGS = 6;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int BUFFER_OFFSET = 240;

  // configuration bus
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_WDATA_BITS = 10;
  localparam int CFG_RDATA_BITS = 32;

endpackage
