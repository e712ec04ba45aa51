module tc_edge_exchange
  import tc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 first_cycle,
  input  logic                                 bx_phase,
  input  logic                                 odd_slice,
  input  logic [3:0][ENERGY_BITS-1:0]          energy,
  input  logic [3:0][REMAINDER_BITS-1:0]       remainder,
  input  logic [3:0]                           forwarded,
  output logic [2*EDGE_BITS-1:0]               vert_out_sum,
  output logic [2*EDGE_BITS-1:0]               horiz_out_sum,
  input  logic [2*EDGE_BITS-1:0]               vert_in_sum,
  input  logic [2*EDGE_BITS-1:0]               horiz_in_sum,
  output logic [2*EDGE_BITS-1:0]               received
);

  logic                              send_clk;
  logic                              receive_clk;
  logic [3:0][ENERGY_BITS-1:0]       contribution;
  logic [2*EDGE_BITS-1:0]            sent;

  // energy, or the remainder of a forwarded cell
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      contribution[row] = forwarded[row] ? ENERGY_BITS'(remainder[row]) : energy[row];
    end
  end

  // column sums, rows 0 and 1 low and rows 2 and 3 high
  tc_clock_gate u_send_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent[EDGE_BITS-1:0] <= EDGE_BITS'(contribution[0]) + EDGE_BITS'(contribution[1]);
      sent[2*EDGE_BITS-1:EDGE_BITS] <= EDGE_BITS'(contribution[2]) + EDGE_BITS'(contribution[3]);
    end
  end

  assign vert_out_sum = sent;
  assign horiz_out_sum = sent;

  // column of the previous slice in the ring
  tc_clock_gate u_receive_gate (
    .clk       (core_clk),
    .enable    (first_cycle),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      received <= odd_slice ? vert_in_sum : horiz_in_sum;
    end
  end

endmodule
