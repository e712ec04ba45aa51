`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [383:0] in_lane = '0;
  logic fast_bcr = 1'b0;
  logic [127:0] out_lane;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [8:0] scan_out;
  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;

  tc_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .in_lane (in_lane),
    .fast_bcr (fast_bcr),
    .out_lane (out_lane),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (3'd2),
    .hburst (3'd0),
    .hprot (4'b0011),
    .hwdata (hwdata),
    .hready (hreadyout),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (9'h0),
    .scan_out (scan_out)
  );

  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #12.5 hclk = ~hclk;
  end

  // control outputs, from the end of reset on
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking && ($isunknown(out_lane) || $isunknown(scan_out))) begin
      errors++;
      if (errors < 10)
        $display("ERROR core cycle %0d: out_lane %h scan_out %b", cycle, out_lane, scan_out);
    end
  end

  always @(posedge hclk) begin
    if (checking && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      errors++;
      if (errors < 10)
        $display("ERROR at %0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  end

  initial begin
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #2;
    core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    checking = 1'b1;

    // one read of ID, then fast_bcr and idle lanes until past the latency
    repeat (16) @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= 12'h000;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    if ($isunknown(hrdata) || hresp !== 1'b0) begin
      errors++;
      $display("ERROR read of ID: hrdata %h hresp %b", hrdata, hresp);
    end

    @(posedge core_clk);
    fast_bcr <= 1'b1;
    @(posedge core_clk);
    fast_bcr <= 1'b0;
    repeat (400) @(posedge core_clk);

    $display("four-state: %0d errors over %0d core cycles", errors, cycle);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end

endmodule
