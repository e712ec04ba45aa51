module tc_core_registers
  import tc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      access_start,
  input  logic                      access_write,
  input  logic [9:0]                access_address,
  input  logic [CFG_WDATA_BITS-1:0] access_wdata,
  output logic [31:0]               access_rdata,

  input  logic                      phase_set,
  input  logic                      bx_phase,
  input  logic                      bcr_error,
  input  logic                      orbit_error,
  input  logic                      buffer_ready,
  input  logic                      frame_written,
  output logic [1:0]                offset,

  output logic                      cfg_wr,
  output logic                      cfg_rd,
  output logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  output logic [CFG_WDATA_BITS-1:0] cfg_wdata,
  input  logic [CFG_RDATA_BITS-1:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h7C01_0103;
  localparam logic [CFG_ADDR_BITS-1:0] OFFSET_ADDRESS = 8'h84;

  typedef enum logic [2:0] {
    READ_ID,
    READ_CONTROL,
    READ_STATUS,
    READ_COUNT,
    READ_SLICE
  } read_source_t;

  logic                      is_control;
  logic                      is_status;
  logic                      is_count;
  logic                      is_lane;
  logic                      is_cell;
  logic                      is_slice;
  logic [CFG_ADDR_BITS-1:0]  slice_address;
  logic [CFG_WDATA_BITS-1:0] lane_wdata;
  logic                      control_write;
  logic                      clear_bcr_error;
  logic                      clear_orbit_error;
  logic                      offset_pending;
  logic                      offset_send;
  logic                      cfg_load;
  logic                      control_clk;
  logic                      cfg_clk;
  logic                      bcr_error_flag;
  logic                      orbit_error_flag;
  logic [31:0]               event_count;
  read_source_t              read_source;
  read_source_t              next_source;

  // register decode on the word address
  assign is_control = access_address == 10'd1;
  assign is_status = access_address == 10'd2;
  assign is_count = access_address == 10'd3;
  assign is_lane = access_address[9:2] == 8'h04;
  assign is_cell = access_address[9:6] == 4'b0100 || access_address[9:6] == 4'b0110;
  assign is_slice = is_lane || is_cell;
  assign slice_address = is_lane ? {6'b100000, access_address[1:0]} : {1'b0, access_address[7], access_address[5:0]};

  // the slices take the delay-error clear bits of LANE_STATUS in bits 2:0
  assign lane_wdata = is_lane ? CFG_WDATA_BITS'(access_wdata[5:3]) : access_wdata;

  assign control_write = access_start && access_write && is_control;
  assign clear_bcr_error = access_start && access_write && is_status && access_wdata[1];
  assign clear_orbit_error = access_start && access_write && is_status && access_wdata[3];

  // the offset goes to the slices in the first cycle of a crossing, after
  // fast control has taken it at the end of the previous crossing, so that
  // the aligners and the event numbering change in the same crossing.
  assign offset_send = offset_pending && (bx_phase || !phase_set);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
    end else if (control_write) begin
      offset_pending <= 1'b1;
    end else if (offset_send) begin
      offset_pending <= 1'b0;
    end
  end

  // control
  tc_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (control_write),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 2'd0;
    end else begin
      offset <= access_wdata[1:0];
    end
  end

  // status, the event wins over a clear
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_error_flag <= 1'b0;
    end else if (bcr_error) begin
      bcr_error_flag <= 1'b1;
    end else if (clear_bcr_error) begin
      bcr_error_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_error_flag <= 1'b0;
    end else if (orbit_error) begin
      orbit_error_flag <= 1'b1;
    end else if (clear_orbit_error) begin
      orbit_error_flag <= 1'b0;
    end
  end

  // frame counter
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 32'd0;
    end else if (frame_written) begin
      event_count <= event_count + 32'd1;
    end
  end

  // configuration bus strobes
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
    end else begin
      cfg_wr <= offset_send || (access_start && access_write && is_slice);
      cfg_rd <= access_start && !access_write && is_slice;
    end
  end

  // configuration bus address and data
  assign cfg_load = offset_send || (access_start && is_slice);

  tc_clock_gate u_cfg_gate (
    .clk       (core_clk),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (offset_send) begin
      cfg_addr <= OFFSET_ADDRESS;
      cfg_wdata <= CFG_WDATA_BITS'(offset);
    end else begin
      cfg_addr <= slice_address;
      cfg_wdata <= lane_wdata;
    end
  end

  // read source, held until the bridge takes the data
  always_comb begin
    next_source = READ_ID;
    if (is_control) begin
      next_source = READ_CONTROL;
    end else if (is_status) begin
      next_source = READ_STATUS;
    end else if (is_count) begin
      next_source = READ_COUNT;
    end else if (is_slice) begin
      next_source = READ_SLICE;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source <= READ_ID;
    end else if (access_start) begin
      read_source <= next_source;
    end
  end

  always_comb begin
    case (read_source)
      READ_CONTROL: access_rdata = {30'd0, offset};
      READ_STATUS: access_rdata = {28'd0, orbit_error_flag, buffer_ready, bcr_error_flag, phase_set};
      READ_COUNT: access_rdata = event_count;
      READ_SLICE: access_rdata = cfg_rdata;
      default: access_rdata = ID_VALUE;
    endcase
  end

endmodule
