module tc_recompressor
  import tc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      first_cycle,
  input  logic                      bx_phase,
  input  logic [ENERGY_BITS-1:0]    energy,
  input  logic [CODE_BITS-1:0]      threshold,
  output logic [CODE_BITS-1:0]      cell_code,
  output logic [ENERGY_BITS-1:0]    cell_energy,
  output logic [REMAINDER_BITS-1:0] cell_remainder
);

  logic                      code_clk;
  logic                      cell_clk;
  logic [3:0]                shift;
  logic [ENERGY_BITS-1:0]    normalized;
  logic [3:0]                exponent;
  logic [13:0]               low_mask;
  logic [CODE_BITS-1:0]      code;
  logic [REMAINDER_BITS-1:0] remainder;
  logic                      above;

  // leading-zero count, held at 14 so that values below 32 pass unshifted
  always_comb begin
    shift = 4'd14;
    for (int position = 5; position < ENERGY_BITS; position++) begin
      if (energy[position]) begin
        shift = 4'(ENERGY_BITS - 1 - position);
      end
    end
  end

  // normalizing shift
  assign normalized = energy << shift;
  assign exponent = normalized[ENERGY_BITS-1] ? 4'd15 - shift : 4'd0;
  assign low_mask = 14'h3fff >> shift;

  tc_clock_gate u_code_gate (
    .clk       (core_clk),
    .enable    (first_cycle),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      remainder <= '0;
    end else begin
      code <= {exponent, normalized[ENERGY_BITS-2 -: 5]};
      remainder <= REMAINDER_BITS'(energy[13:0] & low_mask);
    end
  end

  // threshold
  // the calibrated energy stays valid for the whole crossing, so it is read here without a copy
  assign above = code != '0 && code >= threshold;

  tc_clock_gate u_cell_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_code <= '0;
      cell_energy <= '0;
      cell_remainder <= '0;
    end else begin
      cell_code <= above ? code : '0;
      cell_energy <= above ? energy : '0;
      cell_remainder <= above ? remainder : '0;
    end
  end

endmodule
