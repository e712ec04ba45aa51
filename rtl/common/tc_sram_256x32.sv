module tc_sram_256x32 (
  input  logic        clk,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // port 0 only writes, so its read data is left open
  logic [31:0] unused_port0_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
