module tc_slice_config
  import tc_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            slice_id,

  input  logic                                  cfg_wr,
  input  logic                                  cfg_rd,
  input  logic [CFG_ADDR_BITS-1:0]              cfg_addr,
  input  logic [CFG_WDATA_BITS-1:0]             cfg_wdata,
  output logic [CFG_RDATA_BITS-1:0]             cfg_rdata,

  input  logic [SLICE_LANES-1:0]                locked,
  input  logic [SLICE_LANES-1:0]                delay_error,
  input  logic [2*SLICE_LANES-1:0]              delay,
  input  logic [5*SLICE_LANES-1:0]              slip,

  output logic [SLICE_CELLS-1:0][9:0]           gain,
  output logic [SLICE_CELLS-1:0][CODE_BITS-1:0] threshold,
  output logic [1:0]                            offset,
  output logic [SLICE_LANES-1:0]                clear_error
);

  logic                        request_clk;
  logic                        offset_clk;
  logic                        read_clk;
  logic                        write_strobe;
  logic                        read_strobe;
  logic [CFG_ADDR_BITS-1:0]    address;
  logic [CFG_WDATA_BITS-1:0]   write_data;
  logic [5:0]                  first_cell;
  logic [5:0]                  cell_offset;
  logic                        in_slice;
  logic                        gain_hit;
  logic                        threshold_hit;
  logic                        status_hit;
  logic                        offset_hit;
  logic [SLICE_CELLS-1:0]      cell_hit;
  logic [CFG_RDATA_BITS-1:0]   read_value;

  // bus inputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_strobe <= cfg_wr;
      read_strobe <= cfg_rd;
    end
  end

  tc_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (cfg_wr | cfg_rd),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write_data <= '0;
    end else begin
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // address decode
  assign first_cell = 6'(slice_id) * 6'd12;
  assign cell_offset = address[5:0] - first_cell;
  assign in_slice = cell_offset < 6'(SLICE_CELLS);
  assign gain_hit = address[7:6] == 2'b00 && in_slice;
  assign threshold_hit = address[7:6] == 2'b01 && in_slice;
  assign status_hit = address == {6'b100000, slice_id};
  assign offset_hit = address == 8'b10000100;

  always_comb begin
    for (int i = 0; i < SLICE_CELLS; i++) begin
      cell_hit[i] = cell_offset == 6'(i);
    end
  end

  // gain and threshold of each cell
  for (genvar i = 0; i < SLICE_CELLS; i++) begin : g_cell
    logic                 gain_clk;
    logic                 threshold_clk;
    logic [9:0]           gain_value;
    logic [CODE_BITS-1:0] threshold_value;

    tc_clock_gate u_gain_gate (
      .clk       (core_clk),
      .enable    (write_strobe & gain_hit & cell_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_value <= 10'h100;
      end else begin
        gain_value <= write_data[9:0];
      end
    end

    assign gain[i] = gain_value;

    tc_clock_gate u_threshold_gate (
      .clk       (core_clk),
      .enable    (write_strobe & threshold_hit & cell_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold_value <= '0;
      end else begin
        threshold_value <= write_data[CODE_BITS-1:0];
      end
    end

    assign threshold[i] = threshold_value;
  end

  // lane offset, written in every slice
  tc_clock_gate u_offset_gate (
    .clk       (core_clk),
    .enable    (write_strobe & offset_hit),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= write_data[1:0];
    end
  end

  assign clear_error = write_strobe && status_hit ? write_data[SLICE_LANES-1:0] : '0;

  // readback, zero outside this slice
  always_comb begin
    read_value = '0;
    for (int i = 0; i < SLICE_CELLS; i++) begin
      if (gain_hit && cell_hit[i]) begin
        read_value = CFG_RDATA_BITS'(gain[i]);
      end
      if (threshold_hit && cell_hit[i]) begin
        read_value = CFG_RDATA_BITS'(threshold[i]);
      end
    end
    if (status_hit) begin
      read_value = CFG_RDATA_BITS'({slip, delay, delay_error, locked});
    end
    if (offset_hit && slice_id == 2'd0) begin
      read_value = CFG_RDATA_BITS'(offset);
    end
  end

  tc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_strobe),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
