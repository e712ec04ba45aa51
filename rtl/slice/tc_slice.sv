module tc_slice
  import tc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [1:0]                          slice_id,

  input  logic [32*SLICE_LANES-1:0]           lane,
  input  logic                                bx_phase,
  input  logic                                bcr,

  output logic [2*EDGE_BITS-1:0]              vert_out_sum,
  input  logic [2*EDGE_BITS-1:0]              vert_in_sum,
  output logic [2*EDGE_BITS-1:0]              horiz_out_sum,
  input  logic [2*EDGE_BITS-1:0]              horiz_in_sum,

  output logic [TOP_K*ADDR_BITS-1:0]          rank_addr,
  output logic [TOP_K*CODE_BITS-1:0]          rank_code,
  output logic                                rank_fault,
  output logic [2*COARSE_BITS-1:0]            coarse_sum,

  input  logic                                cfg_wr,
  input  logic                                cfg_rd,
  input  logic [CFG_ADDR_BITS-1:0]            cfg_addr,
  input  logic [CFG_WDATA_BITS-1:0]           cfg_wdata,
  output logic [CFG_RDATA_BITS-1:0]           cfg_rdata,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out
);
endmodule
