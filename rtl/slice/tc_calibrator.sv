module tc_calibrator
  import tc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   first_cycle,
  input  logic                   bx_phase,
  input  logic [17:0]            value,
  input  logic [9:0]             gain,
  output logic [ENERGY_BITS-1:0] energy
);

  logic        product_clk;
  logic        energy_clk;
  logic [22:0] low_product;
  logic [22:0] high_product;
  logic [27:0] product;

  // partial products of the low and high gain halves
  tc_clock_gate u_product_gate (
    .clk       (core_clk),
    .enable    (first_cycle),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= 23'(value) * 23'(gain[4:0]);
      high_product <= 23'(value) * 23'(gain[9:5]);
    end
  end

  // sum and drop the fraction bits
  assign product = 28'(low_product) + {high_product, 5'd0};

  tc_clock_gate u_energy_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= ENERGY_BITS'(product >> 8);
    end
  end

endmodule
