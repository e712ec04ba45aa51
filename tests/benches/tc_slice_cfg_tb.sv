// Bench of the slice's configuration bus, at the slice's own ports
// (interface, Slice configuration bus). It writes every gain, threshold and
// the lane offset, reads every address back against a model of the
// register file, and checks in every cycle that cfg_rdata holds the value
// of the last read, whatever writes come between. +slice=N sets slice_id;
// +seed=N the write data. The main bench drives the slice from the top,
// whose ports show cfg_rdata only once for each read.
`timescale 1ns / 1ps

module tc_slice_cfg_tb;
  import tc_pkg::*;

  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic [1:0]                  slice_id;
  logic                        cfg_wr = 1'b0;
  logic                        cfg_rd = 1'b0;
  logic [CFG_ADDR_BITS-1:0]    cfg_addr = '0;
  logic [CFG_WDATA_BITS-1:0]   cfg_wdata = '0;
  logic [CFG_RDATA_BITS-1:0]   cfg_rdata;
  logic                        bx_phase = 1'b0;
  logic [2*EDGE_BITS-1:0]      vert_out_sum, horiz_out_sum;
  logic [TOP_K*ADDR_BITS-1:0]  rank_addr;
  logic [TOP_K*CODE_BITS-1:0]  rank_code;
  logic                        rank_fault;
  logic [2*COARSE_BITS-1:0]    coarse_sum;
  logic [1:0]                  scan_out;

  real period_ns = 12.5;
  int  errors = 0;
  int  reads = 0;
  int  held_cycles = 0;
  int  seed = 1;
  int  slice = 0;

  tc_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .lane          ('0),
    .bx_phase      (bx_phase),
    .bcr           (1'b0),
    .vert_out_sum  (vert_out_sum),
    .vert_in_sum   ('0),
    .horiz_out_sum (horiz_out_sum),
    .horiz_in_sum  ('0),
    .rank_addr     (rank_addr),
    .rank_code     (rank_code),
    .rank_fault    (rank_fault),
    .coarse_sum    (coarse_sum),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // model of the register file and of the bus timing
  logic [9:0]               gain_model [CELLS];
  logic [CODE_BITS-1:0]     threshold_model [CELLS];
  logic [1:0]               offset_model;
  logic                     wr_d1, rd_d1;
  logic [CFG_ADDR_BITS-1:0] addr_d1;
  logic [CFG_WDATA_BITS-1:0] wdata_d1;
  logic [CFG_RDATA_BITS-1:0] expected;
  logic                     expected_known;
  logic                     capture;

  function automatic bit own_cell(logic [CFG_ADDR_BITS-1:0] address);
    return address[5:0] >= 6'(12 * slice) && address[5:0] < 6'(12 * slice + 12);
  endfunction

  function automatic logic [CFG_RDATA_BITS-1:0] model_read(logic [CFG_ADDR_BITS-1:0] address);
    if (address[7:6] == 2'b00 && own_cell(address))
      return CFG_RDATA_BITS'(gain_model[address[5:0]]);
    if (address[7:6] == 2'b01 && own_cell(address))
      return CFG_RDATA_BITS'(threshold_model[address[5:0]]);
    if (address == 8'h84 && slice == 0)
      return CFG_RDATA_BITS'(offset_model);
    return '0;
  endfunction

  function automatic bit own_status(logic [CFG_ADDR_BITS-1:0] address);
    return address == 8'h80 + 8'(slice);
  endfunction

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < CELLS; a++) begin
        gain_model[a] <= 10'h100;
        threshold_model[a] <= '0;
      end
      offset_model <= '0;
      wr_d1 <= 1'b0;
      rd_d1 <= 1'b0;
      addr_d1 <= '0;
      wdata_d1 <= '0;
      expected <= '0;
      expected_known <= 1'b1;
      capture <= 1'b0;
    end else begin
      // a read lands from the state of the cycle after cfg_rd; the slice's
      // own lane status follows its lanes, so its value is taken as read
      capture <= 1'b0;
      if (rd_d1) begin
        reads++;
        if (own_status(addr_d1)) begin
          expected_known <= 1'b0;
          capture <= 1'b1;
        end else begin
          expected <= model_read(addr_d1);
          expected_known <= 1'b1;
        end
      end
      // a write lands at the second edge after cfg_wr
      if (wr_d1 && own_cell(addr_d1) && addr_d1[7:6] == 2'b00)
        gain_model[addr_d1[5:0]] <= wdata_d1;
      if (wr_d1 && own_cell(addr_d1) && addr_d1[7:6] == 2'b01)
        threshold_model[addr_d1[5:0]] <= wdata_d1[CODE_BITS-1:0];
      if (wr_d1 && addr_d1 == 8'h84)
        offset_model <= wdata_d1[1:0];
      wr_d1 <= cfg_wr;
      rd_d1 <= cfg_rd;
      if (cfg_wr || cfg_rd) begin
        addr_d1 <= cfg_addr;
        wdata_d1 <= cfg_wdata;
      end
    end
  end

  // cfg_rdata against the model in every cycle, in the middle of the cycle
  always @(negedge core_clk) begin
    if (rst_n) begin
      if (capture) begin
        expected = cfg_rdata;
        expected_known = 1'b1;
      end
      if (expected_known && cfg_rdata !== expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: cfg_rdata is %08h at %0t, expected %08h (slice %0d)", cfg_rdata, $time, expected, slice);
      end else if (!capture) begin
        held_cycles++;
      end
    end
  end

  task automatic bus_write(logic [7:0] address, logic [9:0] data);
    @(negedge core_clk);
    cfg_wr = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_wr = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
  endtask

  task automatic bus_read(logic [7:0] address);
    @(negedge core_clk);
    cfg_rd = 1'b1;
    cfg_addr = address;
    @(negedge core_clk);
    cfg_rd = 1'b0;
    cfg_addr = $urandom;
    repeat (2) @(negedge core_clk);
  endtask

  initial begin
    int unused;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("slice=%d", slice)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    unused = $urandom(seed);
    slice_id = 2'(slice);
    // the reset falls after time 0, so that every simulator sees the edge
    #(period_ns / 4.0) rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // reset values, every address
    for (int a = 0; a < 256; a++)
      bus_read(8'(a));

    // after each read, writes to every register of the slice and to others:
    // cfg_rdata must hold the read's value through all of them
    for (int a = 0; a < 2 * CELLS; a++) begin
      bus_read(8'((a * 7 + 3) % (2 * CELLS)));
      bus_write(8'(a), 10'($urandom));
      bus_write(8'((a + 12) % (2 * CELLS)), 10'($urandom));
      bus_write(8'h84, 10'($urandom));
      bus_write(8'h90 + 8'(a % 16), 10'($urandom));
      bus_read(8'(a));
    end

    // every address again, and the status of each slice
    for (int a = 0; a < 2 * CELLS; a++)
      bus_read(8'(a));
    for (int a = 8'h80; a <= 8'h84; a++)
      bus_read(8'(a));

    repeat (4) @(negedge core_clk);
    $display("slice config: slice %0d, %0d reads, %0d cycles checked, %0d errors", slice, reads, held_cycles, errors);
    if (errors == 0 && reads > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 20000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
