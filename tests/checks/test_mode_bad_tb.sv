// Bad input for the test_mode checker (tc_bypass_check.sv): test_mode rises
// one core_clk cycle after core_rst_n, while the reset synchronizer still
// holds the reset tree's root low, so the checker on tc_core_reset must fail
// the run. make check-test-mode-bad expects that failure.
`timescale 1ns / 1ps

module test_mode_bad_tb;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic [127:0] out_lane;
  logic hreadyout, hresp;
  logic [31:0] hrdata;
  logic [8:0] scan_out;

  always #6.25 core_clk = ~core_clk;
  always #12.5 hclk = ~hclk;

  tc_top u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_lane    ('0),
    .fast_bcr   (1'b0),
    .out_lane   (out_lane),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hburst     ('0),
    .hprot      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    repeat (4) @(posedge hclk);
    #1 hresetn = 1'b1;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #1 test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    if (tc_bypass_check_pkg::errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end
endmodule
