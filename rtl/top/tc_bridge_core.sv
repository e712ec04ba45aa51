module tc_bridge_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        request,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_address,
  input  logic [9:0]  bridge_wdata,
  output logic        acknowledge,
  output logic [31:0] bridge_rdata,
  output logic        armed,

  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [9:0]  access_wdata,
  input  logic [31:0] access_rdata
);

  // cfg_rd follows the start, the slice answers two cycles later and the
  // read-data OR register adds one
  localparam int READ_WAIT = 4;

  logic       request_seen;
  logic       ahb_released;
  logic       ahb_up;
  logic       busy;
  logic [1:0] wait_count;
  logic       load;
  logic       read_clk;

  // the request synchronizer resets to 1, so the first 0 that it shows after
  // a core reset is a real sample of the request.
  tc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // AHB reset into the core clock, sampled as data so that every core flop
  // sees it change at one core_clk edge
  tc_sync u_ahb_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (ahb_released)
  );

  assign ahb_up = test_mode ? hresetn : ahb_released;

  // handshake
  assign access_start = armed && ahb_up && request_seen && !busy && !acknowledge;
  assign load = busy && wait_count == 2'(READ_WAIT - 1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      wait_count <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      if (access_start) begin
        busy <= 1'b1;
        wait_count <= 2'd0;
      end else if (load) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
      end
      if (load) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the AHB half's registers hold still while the request is high
  assign access_write = bridge_write;
  assign access_address = bridge_address;
  assign access_wdata = bridge_wdata;

  // read data, no reset
  tc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bridge_rdata <= access_rdata;
  end

endmodule
