module tc_bridge_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        transfer,
  input  logic        transfer_write,
  input  logic [9:0]  transfer_address,
  input  logic [9:0]  hwdata,
  output logic        core_ready,
  output logic        done,

  output logic        request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [9:0]  bridge_wdata,
  input  logic        acknowledge,
  input  logic        core_armed
);

  logic acknowledge_seen;
  logic core_synced;
  logic raise;
  logic load_clk;

  // the acknowledge synchronizer resets to 1, so no request is raised after
  // an AHB reset until the acknowledge has really been seen low.
  tc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the core half's armed flag, which the core reset clears at once. It
  // rises only after the core half has seen the request low, so a request
  // raised on it is never ignored. The synchronizer has no reset, so that
  // the core reset reaches the slave only through it, and hresetn leaves it
  // following the flag.
  tc_sync_no_reset u_core_reset_sync (
    .clk (hclk),
    .d   (core_armed),
    .q   (core_synced)
  );

  assign core_ready = test_mode ? core_rst_n : core_synced;

  // four-phase request
  assign raise = transfer && !request && core_ready && !acknowledge_seen;
  assign done = request && acknowledge_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (done || !core_ready) begin
      request <= 1'b0;
    end
  end

  // address and write data, no reset, loaded only as the request rises
  tc_clock_gate u_load_gate (
    .clk       (hclk),
    .enable    (raise),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    bridge_write <= transfer_write;
    bridge_address <= transfer_address;
    bridge_wdata <= hwdata;
  end

endmodule
