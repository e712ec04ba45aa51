module tc_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;
  logic root;

  tc_sync u_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // registered root of the reset tree
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root <= 1'b0;
    end else begin
      root <= released;
    end
  end

  assign rst_n = test_mode ? core_rst_n : root;

endmodule
