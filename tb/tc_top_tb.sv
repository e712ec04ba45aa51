`timescale 1ns/1ps

module tc_top_tb;

  // first word of slot 0 on out_lane, counted from the fast_bcr cycle with OFFSET 0
  localparam int LATENCY_CYCLES = 272;

  // registers
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] EVENT_COUNT_ADDR = 12'h00C;
  localparam logic [11:0] LANE_STATUS_ADDR = 12'h040;
  localparam logic [11:0] GAIN_ADDR = 12'h400;
  localparam logic [11:0] THRESHOLD_ADDR = 12'h600;
  localparam logic [23:0] ID_DESIGN = 24'h7C0101;
  localparam logic [31:0] STATUS_PHASE = 32'h1;
  localparam logic [31:0] STATUS_BCR_ERROR = 32'h2;
  localparam logic [31:0] STATUS_READY = 32'h4;
  localparam logic [31:0] STATUS_ORBIT_ERROR = 32'h8;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [383:0] in_lane = '0;
  logic fast_bcr = 1'b0;
  logic [127:0] out_lane;
  logic hclk = 1'b0;
  logic hresetn;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [8:0] scan_out;
  logic test_mode = 1'b0;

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
    .hsize (hsize),
    .hburst (hburst),
    .hprot (hprot),
    .hwdata (hwdata),
    .hready (hready),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .scan_en (1'b0),
    .test_mode (test_mode),
    .scan_in (9'h0),
    .scan_out (scan_out)
  );

  // run settings
  string test_name = "workload";
  string cases_folder = "tests/cases";
  real core_period = 12.5;
  real hclk_period = 25.09;
  real hclk_phase = 3.3;
  int watchdog_us = 3000;
  int errors = 0;

  // The layout revision (ID bits 7:0) has no default, because a bench that
  // guessed it would pass a design of another release.
  string revision_text = "";
  logic [7:0] revision = 8'h00;
  logic [31:0] id_value = 32'h0;
  logic [31:0] orbit_bit = 32'h0;

  function automatic bit hex_digits(string text);
    if (text.len() < 1 || text.len() > 2)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 25.09;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase))
      hclk_phase = 3.3;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 3000;

    if (!$value$plusargs("revision=%s", revision_text)) begin
      fail("no layout revision given, the run needs +revision=HH (ID bits 7:0 of the design under test)");
      finish_run();
    end else if (!hex_digits(revision_text)) begin
      fail($sformatf("+revision=%s is not a layout revision of one or two hex digits", revision_text));
      finish_run();
    end else begin
      revision = 8'(revision_text.atohex());
      id_value = {ID_DESIGN, revision};

      // orbit_error is STATUS bit 3 from release 1.2 (revision 0x01) on
      orbit_bit = revision >= 8'h01 ? STATUS_ORBIT_ERROR : 32'h0;
    end
  end

  // clocks, asynchronous to each other. The core clock can be held low
  // between cycles, so that a reset acts with no edge at all.
  logic core_clock_held = 1'b0;

  initial begin
    #0.1;
    forever begin
      #(core_period / 2);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #0.1;
    #(hclk_phase);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // verdict
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors, %0d core cycles", test_name, errors, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run is still going after %0d us", watchdog_us));
    finish_run();
  end

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    if (addr == ID_ADDR)
      return id_value;
    if (addr >= GAIN_ADDR && addr < GAIN_ADDR + 12'd192)
      return 32'h100;
    return 32'h0;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    if (addr == CONTROL_ADDR)
      return 32'h3;
    if (addr >= GAIN_ADDR && addr < GAIN_ADDR + 12'd192)
      return 32'h3FF;
    if (addr >= THRESHOLD_ADDR && addr < THRESHOLD_ADDR + 12'd192)
      return 32'h1FF;
    return 32'hFFFF_FFFF;
  endfunction

  `include "tc_ahb_master.svh"
  `include "tc_case_player.svh"
  `include "tc_tests.svh"

  initial begin
    string name;
    #0.2;
    if (!$value$plusargs("case=%s", name))
      name = test_name;
    load_case(name);
    $display("test %s on case %s, layout revision 0x%02h, core_clk %0.3f ns, hclk %0.3f ns", test_name, name, revision,
             core_period, hclk_period);
    case (test_name)
      "workload": test_workload();
      "case": test_case();
      "lock": test_lock();
      "skew": test_skew();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "ahb": test_ahb();
      "test_mode": test_test_mode();
      "relock": test_relock();
      "event_count": test_event_count();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
