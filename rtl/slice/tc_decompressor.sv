module tc_decompressor (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [6:0]  code,
  output logic [17:0] value
);

  logic        value_clk;
  logic [3:0]  exponent;
  logic [3:0]  significand;
  logic [3:0]  shift;
  logic [17:0] linear;

  assign exponent = code[6:3];
  assign significand = {exponent != 4'd0, code[2:0]};
  assign shift = exponent == 4'd0 ? 4'd0 : exponent - 4'd1;
  assign linear = 18'(significand) << shift;

  tc_clock_gate u_value_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= linear;
    end
  end

endmodule
