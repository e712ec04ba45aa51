module tc_top
  import tc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [383:0] in_lane,
  input  logic         fast_bcr,
  output logic [127:0] out_lane,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int RANK_ADDR_BITS = TOP_K * ADDR_BITS;
  localparam int RANK_CODE_BITS = TOP_K * CODE_BITS;
  localparam int SUM_BITS = 2 * COARSE_BITS;
  localparam int EXCHANGE_BITS = 2 * EDGE_BITS;

  logic                          rst_n;

  logic                          bx_phase;
  logic                          bcr;
  logic                          phase_set;
  logic                          bcr_error;
  logic                          orbit_error;
  logic                          event_valid;
  logic [11:0]                   event_number;
  logic [1:0]                    event_resync;
  logic [1:0]                    offset;
  logic                          buffer_ready;
  logic                          frame_written;

  logic                          cfg_wr;
  logic                          cfg_rd;
  logic [CFG_ADDR_BITS-1:0]      cfg_addr;
  logic [CFG_WDATA_BITS-1:0]     cfg_wdata;
  logic [CFG_RDATA_BITS-1:0]     slice_rdata [4];
  logic [CFG_RDATA_BITS-1:0]     cfg_rdata;

  logic [EXCHANGE_BITS-1:0]      exchange_01;
  logic [EXCHANGE_BITS-1:0]      exchange_12;
  logic [EXCHANGE_BITS-1:0]      exchange_23;
  logic [EXCHANGE_BITS-1:0]      exchange_30;

  logic [4*RANK_ADDR_BITS-1:0]   rank_addr;
  logic [4*RANK_CODE_BITS-1:0]   rank_code;
  logic [3:0]                    rank_fault;
  logic [4*SUM_BITS-1:0]         coarse_sum;

  logic                          transfer;
  logic                          transfer_write;
  logic [9:0]                    transfer_address;
  logic                          core_ready;
  logic                          done;
  logic                          request;
  logic                          acknowledge;
  logic                          core_armed;
  logic                          bridge_write;
  logic [9:0]                    bridge_address;
  logic [CFG_WDATA_BITS-1:0]     bridge_wdata;
  logic [31:0]                   bridge_rdata;
  logic                          access_start;
  logic                          access_write;
  logic [9:0]                    access_address;
  logic [CFG_WDATA_BITS-1:0]     access_wdata;
  logic [31:0]                   access_rdata;

  // core reset and fast control
  tc_core_reset u_core_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  tc_fast_control u_fast_control (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fast_bcr     (fast_bcr),
    .offset       (offset),
    .bx_phase     (bx_phase),
    .bcr          (bcr),
    .phase_set    (phase_set),
    .bcr_error    (bcr_error),
    .orbit_error  (orbit_error),
    .event_valid  (event_valid),
    .event_number (event_number),
    .event_resync (event_resync)
  );

  // slices, each sending its edge column to the next one round the ring
  tc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (2'd0),
    .lane          (in_lane[0 +: 96]),
    .bx_phase      (bx_phase),
    .bcr           (bcr),
    .vert_out_sum  (exchange_01),
    .vert_in_sum   ('0),
    .horiz_out_sum (),
    .horiz_in_sum  (exchange_30),
    .rank_addr     (rank_addr[0*RANK_ADDR_BITS +: RANK_ADDR_BITS]),
    .rank_code     (rank_code[0*RANK_CODE_BITS +: RANK_CODE_BITS]),
    .rank_fault    (rank_fault[0]),
    .coarse_sum    (coarse_sum[0*SUM_BITS +: SUM_BITS]),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (slice_rdata[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  tc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (2'd1),
    .lane          (in_lane[96 +: 96]),
    .bx_phase      (bx_phase),
    .bcr           (bcr),
    .vert_out_sum  (),
    .vert_in_sum   (exchange_01),
    .horiz_out_sum (exchange_12),
    .horiz_in_sum  ('0),
    .rank_addr     (rank_addr[1*RANK_ADDR_BITS +: RANK_ADDR_BITS]),
    .rank_code     (rank_code[1*RANK_CODE_BITS +: RANK_CODE_BITS]),
    .rank_fault    (rank_fault[1]),
    .coarse_sum    (coarse_sum[1*SUM_BITS +: SUM_BITS]),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (slice_rdata[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  tc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (2'd2),
    .lane          (in_lane[192 +: 96]),
    .bx_phase      (bx_phase),
    .bcr           (bcr),
    .vert_out_sum  (exchange_23),
    .vert_in_sum   ('0),
    .horiz_out_sum (),
    .horiz_in_sum  (exchange_12),
    .rank_addr     (rank_addr[2*RANK_ADDR_BITS +: RANK_ADDR_BITS]),
    .rank_code     (rank_code[2*RANK_CODE_BITS +: RANK_CODE_BITS]),
    .rank_fault    (rank_fault[2]),
    .coarse_sum    (coarse_sum[2*SUM_BITS +: SUM_BITS]),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (slice_rdata[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  tc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (2'd3),
    .lane          (in_lane[288 +: 96]),
    .bx_phase      (bx_phase),
    .bcr           (bcr),
    .vert_out_sum  (),
    .vert_in_sum   (exchange_23),
    .horiz_out_sum (exchange_30),
    .horiz_in_sum  ('0),
    .rank_addr     (rank_addr[3*RANK_ADDR_BITS +: RANK_ADDR_BITS]),
    .rank_code     (rank_code[3*RANK_CODE_BITS +: RANK_CODE_BITS]),
    .rank_fault    (rank_fault[3]),
    .coarse_sum    (coarse_sum[3*SUM_BITS +: SUM_BITS]),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (slice_rdata[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // the hclk chain is stitched in the layout
  assign scan_out[8] = 1'b0;

  // configuration read data, zero from every slice not addressed
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= slice_rdata[0] | slice_rdata[1] | slice_rdata[2] | slice_rdata[3];
    end
  end

  // merge, packer and buffer
  tc_stream u_stream (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (bx_phase),
    .event_valid   (event_valid),
    .event_number  (event_number),
    .event_resync  (event_resync),
    .rank_addr     (rank_addr),
    .rank_code     (rank_code),
    .rank_fault    (rank_fault),
    .coarse_sum    (coarse_sum),
    .out_lane      (out_lane),
    .buffer_ready  (buffer_ready),
    .frame_written (frame_written)
  );

  // AHB slave and bridge
  tc_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .transfer         (transfer),
    .transfer_write   (transfer_write),
    .transfer_address (transfer_address),
    .core_ready       (core_ready),
    .done             (done),
    .read_data        (bridge_rdata)
  );

  tc_bridge_ahb u_bridge_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .transfer         (transfer),
    .transfer_write   (transfer_write),
    .transfer_address (transfer_address),
    .hwdata           (hwdata[CFG_WDATA_BITS-1:0]),
    .core_ready       (core_ready),
    .done             (done),
    .request          (request),
    .bridge_write     (bridge_write),
    .bridge_address   (bridge_address),
    .bridge_wdata     (bridge_wdata),
    .acknowledge      (acknowledge),
    .core_armed       (core_armed)
  );

  tc_bridge_core u_bridge_core (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request        (request),
    .bridge_write   (bridge_write),
    .bridge_address (bridge_address),
    .bridge_wdata   (bridge_wdata),
    .acknowledge    (acknowledge),
    .bridge_rdata   (bridge_rdata),
    .armed          (core_armed),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  tc_core_registers u_core_registers (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .phase_set      (phase_set),
    .bx_phase       (bx_phase),
    .bcr_error      (bcr_error),
    .orbit_error    (orbit_error),
    .buffer_ready   (buffer_ready),
    .frame_written  (frame_written),
    .offset         (offset),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

endmodule
