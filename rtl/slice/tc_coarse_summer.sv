module tc_coarse_summer
  import tc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           bx_phase,
  input  logic [7:0][ENERGY_BITS-1:0]    energy,
  input  logic [7:0][REMAINDER_BITS-1:0] remainder,
  input  logic [7:0]                     forwarded,
  input  logic [2*EDGE_BITS-1:0]         received,
  output logic [2*COARSE_BITS-1:0]       coarse_sum
);

  localparam int PARTIAL_BITS = COARSE_BITS - 1;

  logic                          sum_clk;
  logic [7:0][ENERGY_BITS-1:0]   contribution;
  logic [PARTIAL_BITS-1:0]       low_sum;
  logic [PARTIAL_BITS-1:0]       high_sum;

  // energy, or the remainder of a forwarded cell
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      contribution[i] = forwarded[i] ? ENERGY_BITS'(remainder[i]) : energy[i];
    end
  end

  tc_clock_gate u_sum_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // lanes 0 and 1 first, the received column a crossing later
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      high_sum <= '0;
      coarse_sum <= '0;
    end else begin
      low_sum <= PARTIAL_BITS'(contribution[0]) + PARTIAL_BITS'(contribution[1]) + PARTIAL_BITS'(contribution[4]) + PARTIAL_BITS'(contribution[5]);
      high_sum <= PARTIAL_BITS'(contribution[2]) + PARTIAL_BITS'(contribution[3]) + PARTIAL_BITS'(contribution[6]) + PARTIAL_BITS'(contribution[7]);
      coarse_sum[COARSE_BITS-1:0] <= COARSE_BITS'(low_sum) + COARSE_BITS'(received[EDGE_BITS-1:0]);
      coarse_sum[2*COARSE_BITS-1:COARSE_BITS] <= COARSE_BITS'(high_sum) + COARSE_BITS'(received[2*EDGE_BITS-1:EDGE_BITS]);
    end
  end

endmodule
