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

  logic                                       first_cycle;
  logic [1:0]                                 crossing;
  logic [1:0]                                 offset;
  logic [1:0]                                 reference;
  logic [SLICE_LANES-1:0][27:0]               aligned;
  logic [SLICE_LANES-1:0]                     locked;
  logic [SLICE_LANES-1:0]                     delay_error;
  logic [SLICE_LANES-1:0]                     clear_error;
  logic [SLICE_LANES-1:0][1:0]                delay;
  logic [SLICE_LANES-1:0][4:0]                slip;
  logic [SLICE_CELLS-1:0][17:0]               value;
  logic [SLICE_CELLS-1:0][9:0]                gain;
  logic [SLICE_CELLS-1:0][ENERGY_BITS-1:0]    energy;
  logic [SLICE_CELLS-1:0][CODE_BITS-1:0]      threshold;
  logic [SLICE_CELLS-1:0][CODE_BITS-1:0]      cell_code;
  logic [SLICE_CELLS-1:0][ENERGY_BITS-1:0]    cell_energy;
  logic [SLICE_CELLS-1:0][REMAINDER_BITS-1:0] cell_remainder;
  logic [SLICE_CELLS-1:0]                     forwarded;
  logic [2*EDGE_BITS-1:0]                     received;
  logic                                       fault_clk;
  logic [3:0]                                 fault;

  // crossing timing
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_cycle <= 1'b0;
    end else begin
      first_cycle <= bx_phase;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
    end else if (bx_phase) begin
      crossing <= bcr ? 2'd0 : crossing + 2'd1;
    end
  end

  assign reference = crossing - 2'd1 - offset;

  // lane aligners
  for (genvar index = 0; index < SLICE_LANES; index++) begin : g_lane
    tc_lane_aligner u_aligner (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bx_phase    (bx_phase),
      .first_cycle (first_cycle),
      .lane        (lane[32*index +: 32]),
      .reference   (reference),
      .clear_error (clear_error[index]),
      .aligned     (aligned[index]),
      .locked      (locked[index]),
      .delay_error (delay_error[index]),
      .delay       (delay[index]),
      .slip        (slip[index])
    );
  end

  // cell datapath
  for (genvar i = 0; i < SLICE_CELLS; i++) begin : g_cell
    tc_decompressor u_decompressor (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (bx_phase),
      .code     (aligned[i / 4][7 * (i % 4) +: 7]),
      .value    (value[i])
    );

    tc_calibrator u_calibrator (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .first_cycle (first_cycle),
      .bx_phase    (bx_phase),
      .value       (value[i]),
      .gain        (gain[i]),
      .energy      (energy[i])
    );

    tc_recompressor u_recompressor (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .first_cycle    (first_cycle),
      .bx_phase       (bx_phase),
      .energy         (energy[i]),
      .threshold      (threshold[i]),
      .cell_code      (cell_code[i]),
      .cell_energy    (cell_energy[i]),
      .cell_remainder (cell_remainder[i])
    );
  end

  tc_sorter u_sorter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .first_cycle (first_cycle),
    .bx_phase    (bx_phase),
    .slice_id    (slice_id),
    .code        (cell_code),
    .forwarded   (forwarded),
    .rank_addr   (rank_addr),
    .rank_code   (rank_code)
  );

  // lane 2 goes to the next slice
  tc_edge_exchange u_edge_exchange (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .first_cycle   (first_cycle),
    .bx_phase      (bx_phase),
    .odd_slice     (slice_id[0]),
    .energy        (cell_energy[11:8]),
    .remainder     (cell_remainder[11:8]),
    .forwarded     (forwarded[11:8]),
    .vert_out_sum  (vert_out_sum),
    .horiz_out_sum (horiz_out_sum),
    .vert_in_sum   (vert_in_sum),
    .horiz_in_sum  (horiz_in_sum),
    .received      (received)
  );

  tc_coarse_summer u_coarse_summer (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bx_phase   (bx_phase),
    .energy     (cell_energy[7:0]),
    .remainder  (cell_remainder[7:0]),
    .forwarded  (forwarded[7:0]),
    .received   (received),
    .coarse_sum (coarse_sum)
  );

  // lane fault, carried alongside the event
  tc_clock_gate u_fault_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (fault_clk)
  );

  always_ff @(posedge fault_clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= '0;
      rank_fault <= 1'b0;
    end else begin
      fault[0] <= !(&locked);
      fault[1] <= fault[0];
      fault[2] <= fault[1];
      fault[3] <= fault[2];
      rank_fault <= fault[3];
    end
  end

  tc_slice_config u_config (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .locked      (locked),
    .delay_error (delay_error),
    .delay       (delay),
    .slip        (slip),
    .gain        (gain),
    .threshold   (threshold),
    .offset      (offset),
    .clear_error (clear_error)
  );

  // scan chains are stitched in the layout, and test_mode has no use inside the slice
  assign scan_out = '0;

endmodule
