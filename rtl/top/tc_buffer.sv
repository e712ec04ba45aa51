module tc_buffer
  import tc_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [127:0] stream_word,

  output logic [127:0] out_lane,
  output logic         buffer_ready
);

  // addresses
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic read_valid;

  assign read_addr = write_addr - 8'(BUFFER_OFFSET);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      buffer_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_addr <= write_addr + 8'd1;
      if (write_addr == 8'(BUFFER_OFFSET - 1)) begin
        buffer_ready <= 1'b1;
      end
      read_valid <= buffer_ready;
    end
  end

  // four macros, 32 stream bits each
  logic [127:0] read_data;

  tc_sram_256x32 u_sram0 (
    .clk        (core_clk),
    .write_addr (write_addr),
    .write_data (stream_word[31:0]),
    .read_addr  (read_addr),
    .read_data  (read_data[31:0])
  );

  tc_sram_256x32 u_sram1 (
    .clk        (core_clk),
    .write_addr (write_addr),
    .write_data (stream_word[63:32]),
    .read_addr  (read_addr),
    .read_data  (read_data[63:32])
  );

  tc_sram_256x32 u_sram2 (
    .clk        (core_clk),
    .write_addr (write_addr),
    .write_data (stream_word[95:64]),
    .read_addr  (read_addr),
    .read_data  (read_data[95:64])
  );

  tc_sram_256x32 u_sram3 (
    .clk        (core_clk),
    .write_addr (write_addr),
    .write_data (stream_word[127:96]),
    .read_addr  (read_addr),
    .read_data  (read_data[127:96])
  );

  // read data comes after the falling edge, so it is taken at the next rising edge
  logic [127:0] read_capture;
  logic capture_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
      capture_valid <= 1'b0;
      out_lane <= '0;
    end else begin
      read_capture <= read_data;
      capture_valid <= read_valid;
      out_lane <= capture_valid ? read_capture : '0;
    end
  end

endmodule
