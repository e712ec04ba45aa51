localparam int RESET_HCLK_CYCLES = 8;
localparam int SWEEP_CYCLES = 12;
localparam int ZERO_WINDOW = 64;

// both resets at their minimum length, from whatever state the design starts in
task automatic start_run();
  // clocks run with both resets high first, so that the design's own reset registers fall too: a flop on a
  // closed clock gate is reset only by the falling edge, and two-state simulation gives none at time zero
  hclk_cycles(RESET_HCLK_CYCLES);
  core_rst_n = 1'b0;
  hreset_request = 1'b1;
  @(posedge hclk);
  hclk_cycles(RESET_HCLK_CYCLES - 1);
  #(hclk_period * 0.8);
  core_rst_n = 1'b1;
  #(hclk_period * 0.1);
  hreset_request = 1'b0;
  wait (hresetn);
  reset_done = 1'b1;
  wait_core_ready();
endtask

task automatic assert_core_reset();
  #(hclk_period * 0.37);
  core_rst_n = 1'b0;
endtask

task automatic release_core_reset(int cycles = RESET_HCLK_CYCLES);
  #(hclk_period * cycles);
  core_rst_n = 1'b1;
endtask

task automatic pulse_core_reset(int cycles = RESET_HCLK_CYCLES);
  assert_core_reset();
  release_core_reset(cycles);
  wait_core_ready();
endtask

// every register at its reset value, apart from the buffer-ready flag
task automatic expect_reset_values();
  logic [31:0] data;
  expect_reg(ID_ADDR, id_value, "ID");
  expect_reg(CONTROL_ADDR, 32'h0, "CONTROL");
  read_reg(STATUS_ADDR, data);
  if ((data & ~STATUS_READY) !== 32'h0)
    fail($sformatf("STATUS reads 0x%08h after reset", data));
  expect_reg(EVENT_COUNT_ADDR, 32'h0, "EVENT_COUNT");
  for (int s = 0; s < 4; s++)
    expect_reg(LANE_STATUS_ADDR + 12'(4 * s), 32'h0, "LANE_STATUS");
  read_burst(GAIN_ADDR, 48, 1'b1);
  read_burst(THRESHOLD_ADDR, 48, 1'b1);
endtask

// an incrementing burst of reads, checked against the reset or the configured values
task automatic read_burst(logic [11:0] first, int count, bit reset_values);
  ahb_reply_t reply;
  logic [11:0] addr;
  logic [31:0] value;
  ahb_clear_replies();
  for (int i = 0; i < count; i++)
    ahb_push(ahb_item(i == 0 ? NONSEQ : SEQ, 1'b0, WORD, first + 12'(4 * i), 32'h0, 1'b1, INCR));
  ahb_flush();
  for (int i = 0; i < count; i++) begin
    ahb_take(reply);
    addr = first + 12'(4 * i);
    value = reset_values ? reset_value(addr) : configured_value(addr);
    if (reply.error || reply.aborted)
      fail($sformatf("burst read of 0x%03h was not accepted", addr));
    else if (reply.rdata !== value)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, reply.rdata, value));
  end
  ahb_clear_replies();
endtask

task automatic expect_configured();
  expect_reg(CONTROL_ADDR, case_offset, "CONTROL");
  read_burst(GAIN_ADDR, 48, 1'b0);
  read_burst(THRESHOLD_ADDR, 48, 1'b0);
endtask

function automatic string status_fields(logic [31:0] bits);
  string names [$];
  string text;
  if ($isunknown(bits))
    return "unknown bits";
  if (bits[0])
    names.push_back("bit 0 phase set");
  if (bits[1])
    names.push_back("bit 1 bcr_error");
  if (bits[2])
    names.push_back("bit 2 buffer ready");
  if (bits[3])
    names.push_back("bit 3 orbit_error");
  if (bits[31:4] != 28'h0)
    names.push_back("bits 31:4");
  text = "";
  foreach (names[i])
    text = i == 0 ? names[i] : {text, ", ", names[i]};
  return text;
endfunction

task automatic expect_status(logic [31:0] value, string what, logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  read_reg(STATUS_ADDR, data);
  if ((data & mask) !== value)
    fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h (differs in %s)", data, what, value,
                   status_fields((data & mask) ^ value)));
endtask

task automatic wait_address_phase(int tag);
  wait (ap_valid && ap_item.tag == tag);
endtask

// one case from reset to the last stream word
task automatic test_case();
  start_run();
  expect_status(32'h0, "before fast_bcr", ~STATUS_READY);
  configure_case();
  play_case(0, test_name == "workload");
  expect_status(STATUS_PHASE | STATUS_READY, "after the case");
endtask

task automatic test_workload();
  logic [31:0] first_count;
  logic [31:0] last_count;
  longint read_cycle;
  start_run();
  configure_case();
  start_case(0);

  // frames written since the phase was set, read while they count
  wait_cycle(play_t0 + case_crossings);
  read_cycle = core_cycle;
  read_reg(EVENT_COUNT_ADDR, first_count);
  if (first_count == 0 || longint'(first_count) > (read_cycle - play_t0) / 2)
    fail($sformatf("EVENT_COUNT reads %0d about %0d crossings after fast_bcr", first_count,
                   (read_cycle - play_t0) / 2));
  expect_status(STATUS_PHASE | STATUS_READY, "while events flow");

  status_near_end();
  read_reg(EVENT_COUNT_ADDR, last_count);
  if (last_count <= first_count)
    fail($sformatf("EVENT_COUNT went from %0d to %0d", first_count, last_count));
  finish_case(1'b1);
endtask

// delay errors are sticky until written with one
task automatic test_lock();
  logic [31:0] data;
  test_case();
  for (int s = 0; s < 4; s++) begin
    write_reg(LANE_STATUS_ADDR + 12'(4 * s), 32'h0000_0038);
    read_reg(LANE_STATUS_ADDR + 12'(4 * s), data);
    if (data[5:3] !== 3'b000)
      fail($sformatf("LANE_STATUS%0d keeps delay errors 0b%03b after a write of ones", s, data[5:3]));
  end
endtask

// fast_bcr on each phase of the core cycles after the reset release
task automatic test_skew();
  int first_latency;
  first_latency = -1;
  start_run();
  for (int phase = 0; phase < 4; phase++) begin
    if (phase > 0)
      pulse_core_reset();
    configure_case();
    start_case(phase);
    if (phase == 1)
      late_bcr_cycle = play_t0 + 2 * (case_crossings / 2) + 1;
    status_near_end();
    finish_case();
    $display("fast_bcr %0d cycles after the reset release, modulo 4, latency %0d", phase, measured_latency);
    if (first_latency < 0)
      first_latency = measured_latency;
    else if (measured_latency != first_latency)
      fail($sformatf("latency %0d differs from %0d of the first phase", measured_latency, first_latency));

    if (phase == 1) begin
      expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_READY, "after fast_bcr in a second cycle");
      write_reg(STATUS_ADDR, STATUS_BCR_ERROR);
      expect_status(STATUS_PHASE | STATUS_READY, "after bcr_error was cleared");
    end else begin
      expect_status(STATUS_PHASE | STATUS_READY, "after the case");
    end
  end
endtask

// core reset alone, at its end, in mid-traffic and in each cycle of a transfer
task automatic test_reset_core();
  ahb_reply_t reply;
  logic [31:0] data;
  int tag;
  start_run();

  // a write in the first hclk cycle after the core reset: either ERROR and no effect, or done
  core_rst_n = 1'b0;
  hclk_cycles(RESET_HCLK_CYCLES - 1);
  #(hclk_period * 0.5);
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR, 32'h0000_0123));
  @(posedge hclk);
  #(hclk_period * 0.5);
  core_rst_n = 1'b1;
  ahb_flush();
  ahb_take(reply);
  wait_core_ready();
  read_reg(GAIN_ADDR, data);
  if (reply.error ? data !== 32'h100 : data !== 32'h123)
    fail($sformatf("write at the core reset release answered %s and GAIN0 reads 0x%08h",
                   reply.error ? "ERROR" : "OKAY", data));
  pulse_core_reset();

  // mid-traffic, with a read in flight and fast_bcr inside the reset
  configure_case();
  start_case(0);
  wait_cycle(play_t0 + 2 * (case_crossings / 2 + LATENCY_CYCLES / 2));
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, EVENT_COUNT_ADDR));
  tag = ahb_next_tag - 1;
  wait_address_phase(tag);
  hclk_cycles(3);
  #(hclk_period * 0.4);
  core_rst_n = 1'b0;
  play_on = 1'b0;
  record_on = 1'b0;
  extra_bcr_cycle = core_cycle + 8;
  ahb_flush();
  ahb_take(reply);
  if (!reply.error)
    fail("a read in flight when the core reset asserted did not end with ERROR");
  core_cycles(6);
  idle_errors = 0;
  idle_check = 1'b1;
  hclk_cycles(4);
  read_reg(ID_ADDR, data, 1'b1);
  write_reg(GAIN_ADDR + 12'h4, 32'h0000_0077, 1'b1);
  hclk_cycles(6);
  core_rst_n = 1'b1;
  wait_core_ready();
  extra_bcr_cycle = -1;
  expect_reset_values();

  // a fresh case after the reset
  configure_case();
  idle_check = 1'b0;
  play_case(0);
  expect_status(STATUS_PHASE | STATUS_READY, "after the fresh case");

  // the reset starts in each hclk cycle of a write and of a read
  for (int kind = 0; kind < 2; kind++) begin
    for (int start = 0; start < SWEEP_CYCLES; start++) begin
      write_reg(GAIN_ADDR + 12'h14, 32'h0000_00AA);
      ahb_clear_replies();
      ahb_push(ahb_item(NONSEQ, kind == 0, WORD, GAIN_ADDR + 12'h14, 32'h0000_0155));
      tag = ahb_next_tag - 1;
      wait_address_phase(tag);
      hclk_cycles(start);
      #(hclk_period * 0.5);
      core_rst_n = 1'b0;
      ahb_flush();
      ahb_take(reply);
      if (reply.aborted)
        fail($sformatf("transfer under a core reset %0d cycles in was aborted", start));
      if (kind == 1 && !reply.error && reply.rdata !== 32'h0000_00AA)
        fail($sformatf("read under a core reset %0d cycles in gave 0x%08h with OKAY", start, reply.rdata));
      release_core_reset();
      wait_core_ready();
      expect_reg(GAIN_ADDR + 12'h14, 32'h100, "GAIN5 after the core reset");
      expect_reg(GAIN_ADDR + 12'h10, 32'h100, "GAIN4 after the core reset");
      expect_reg(THRESHOLD_ADDR + 12'h14, 32'h0, "THRESHOLD5 after the core reset");
    end
  end
endtask

// hresetn alone, in mid-traffic, at its end and in each cycle of a transfer
task automatic test_reset_ahb();
  ahb_reply_t reply;
  logic [31:0] data;
  logic [31:0] old_value;
  logic [31:0] new_value;
  int tag;
  start_run();
  configure_case();
  start_case(0);

  // mid-traffic, with a read in flight, then a read in the first cycle after the release
  wait_cycle(play_t0 + 2 * (case_crossings / 3));
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, EVENT_COUNT_ADDR));
  tag = ahb_next_tag - 1;
  wait_address_phase(tag);
  hclk_cycles(2);
  assert_hresetn();
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, CONTROL_ADDR));
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, CONTROL_ADDR), 1'b1);
  release_hresetn(RESET_HCLK_CYCLES);
  ahb_flush();
  ahb_take(reply);
  if (!reply.aborted)
    fail("a read in flight when hresetn asserted was not ended by the master's reset");
  ahb_take(reply);
  if (!reply.aborted)
    fail("a read queued during hresetn was not ended by the master's reset");
  ahb_take(reply);
  if (reply.aborted || reply.error || reply.rdata !== case_offset)
    fail($sformatf("read of CONTROL in the first cycle after hresetn gave 0x%08h, error %0b", reply.rdata, reply.error));
  ahb_clear_replies();
  status_near_end();
  finish_case();
  expect_configured();

  // a write and a read in the first cycle after hresetn
  assert_hresetn();
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'h1C, 32'h0000_0155), 1'b1);
  release_hresetn(RESET_HCLK_CYCLES);
  ahb_flush();
  ahb_take(reply);
  if (reply.aborted || reply.error)
    fail("write in the first cycle after hresetn was not accepted");
  assert_hresetn();
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, GAIN_ADDR + 12'h1C), 1'b1);
  release_hresetn(RESET_HCLK_CYCLES);
  ahb_flush();
  ahb_take(reply);
  if (reply.aborted || reply.error || reply.rdata !== 32'h155)
    fail($sformatf("read in the first cycle after hresetn gave 0x%08h, error %0b", reply.rdata, reply.error));
  ahb_clear_replies();

  // hresetn starts in each hclk cycle of a write and of a read
  write_reg(GAIN_ADDR + 12'h20, 32'h0000_00C3);
  write_reg(GAIN_ADDR + 12'h28, 32'h0000_00C5);
  write_reg(THRESHOLD_ADDR + 12'h24, 32'h0000_0019);
  for (int kind = 0; kind < 2; kind++) begin
    for (int start = 0; start < SWEEP_CYCLES; start++) begin
      old_value = 32'h0A0 + 32'(start);
      new_value = 32'h150 + 32'(start);
      write_reg(GAIN_ADDR + 12'h24, old_value);
      ahb_clear_replies();
      ahb_push(ahb_item(NONSEQ, kind == 0, WORD, GAIN_ADDR + 12'h24, new_value));
      tag = ahb_next_tag - 1;
      wait_address_phase(tag);
      hclk_cycles(start);
      #(hclk_period * 0.5);
      hreset_request = 1'b1;
      release_hresetn(RESET_HCLK_CYCLES);
      ahb_flush();
      ahb_take(reply);
      ahb_clear_replies();
      read_reg(GAIN_ADDR + 12'h24, data);
      if (kind == 1 && data !== old_value)
        fail($sformatf("GAIN9 reads 0x%08h after hresetn %0d cycles into a read", data, start));
      if (kind == 0 && data !== old_value && data !== new_value)
        fail($sformatf("GAIN9 reads 0x%08h after hresetn %0d cycles into a write", data, start));
      if (kind == 0 && !reply.aborted && !reply.error && data !== new_value)
        fail($sformatf("write finished with OKAY %0d cycles before hresetn, yet GAIN9 reads 0x%08h", start, data));
      expect_reg(GAIN_ADDR + 12'h20, 32'h0C3, "GAIN8 after hresetn");
      expect_reg(GAIN_ADDR + 12'h28, 32'h0C5, "GAIN10 after hresetn");
      expect_reg(THRESHOLD_ADDR + 12'h24, 32'h019, "THRESHOLD9 after hresetn");
      expect_reg(CONTROL_ADDR, case_offset, "CONTROL after hresetn");
    end
  end
endtask

function automatic int unsigned input_value(logic [6:0] code);
  if (code[6:3] == 4'd0)
    return int'(code[2:0]);
  return (8 + int'(code[2:0])) << (int'(code[6:3]) - 1);
endfunction

// whether cell a calibrates the word of crossing c alike under both gains
function automatic bit same_energy(int a, int c, int unsigned first_gain, int unsigned second_gain);
  int unsigned value;
  value = input_value(case_lanes[c][32 * (a / 4) + 7 * (a % 4) +: 7]);
  return ((value * first_gain) >> 8) == ((value * second_gain) >> 8);
endfunction

// the longest run of crossings in which a cell on a lane without slip cannot tell its gain from another,
// with a later crossing that can, so that a lost write of the first gain shows in the stream
function automatic int quiet_window(output int chosen, output int start, output int unsigned other_gain,
                                    output bit witnessed);
  int best;
  int run;
  int lane;
  int unsigned gain;
  int unsigned candidate;
  bit later;
  best = 0;
  chosen = -1;
  start = 0;
  other_gain = 0;
  witnessed = 1'b0;
  for (int a = 0; a < 48; a++) begin
    lane = a / 4;
    if (case_status[lane / 3][12 + 5 * (lane % 3) +: 5] != 5'd0)
      continue;
    gain = configured_value(GAIN_ADDR + 12'(4 * a));
    for (int k = 0; k < 10; k++) begin
      candidate = gain ^ (1 << k);
      run = 0;
      for (int c = 8; c < case_crossings - STATUS_LEAD; c++) begin
        if (same_energy(a, c, gain, candidate)) begin
          run++;
          if (run >= ZERO_WINDOW && (run > best || !witnessed)) begin
            later = 1'b0;
            for (int d = c + 8; d < case_crossings; d++)
              if (!same_energy(a, d, gain, candidate))
                later = 1'b1;
            if (later || !witnessed && run > best) begin
              best = run;
              chosen = a;
              start = c - run + 1;
              other_gain = candidate;
              witnessed = later;
            end
          end
        end else begin
          run = 0;
        end
      end
    end
  end
  return best;
endfunction

task automatic write_during_traffic();
  int chosen;
  int start;
  int length;
  int unsigned other_gain;
  bit witnessed;
  logic [31:0] gain;
  logic [11:0] addr;
  string note;
  length = quiet_window(chosen, start, other_gain, witnessed);
  if (length < ZERO_WINDOW) begin
    fail($sformatf("case %s has no cell that calibrates alike under two gains for %0d crossings", case_name, ZERO_WINDOW));
    return;
  end
  addr = GAIN_ADDR + 12'(4 * chosen);
  gain = configured_value(addr);
  note = witnessed ? "" : ", with no later crossing to show a lost write";
  $display("gain of cell %0d set to 0x%03h and back to 0x%03h in crossings %0d to %0d%s", chosen, other_gain, gain,
           start, start + length - 1, note);

  // the other gain cannot change the stream inside the window, and the configured one is needed after it
  wait_cycle(play_t0 + 2 * (start + 16));
  write_reg(addr, other_gain);
  expect_reg(addr, other_gain, "during traffic");
  write_reg(addr, gain);
  if (core_cycle > play_t0 + 2 * (start + length - 12))
    fail("the gain writes overran the cell's window");
  expect_reg(addr, gain, "during traffic");
endtask

task automatic test_ahb();
  ahb_reply_t reply;
  logic [31:0] data;
  logic [11:0] unmapped [0:10];
  start_run();

  // identification, reset values, and subword reads of the whole register
  expect_reset_values();
  for (int b = 0; b < 4; b++) begin
    read_reg(12'(b), data, 1'b0, BYTE);
    if (data !== id_value)
      fail($sformatf("byte read of ID at %0d gives 0x%08h", b, data));
  end
  for (int h = 0; h < 4; h += 2) begin
    read_reg(12'(h), data, 1'b0, HALF);
    if (data !== id_value)
      fail($sformatf("halfword read of ID at %0d gives 0x%08h", h, data));
  end
  read_reg(GAIN_ADDR + 12'h3, data, 1'b0, BYTE);
  if (data !== 32'h100)
    fail($sformatf("byte read of GAIN0 at its top byte gives 0x%08h", data));

  // fields take their width
  write_reg(GAIN_ADDR, 32'hFFFF_FFFF);
  expect_reg(GAIN_ADDR, 32'h3FF, "GAIN0 written with ones");
  write_reg(THRESHOLD_ADDR + 12'hBC, 32'hFFFF_FFFF);
  expect_reg(THRESHOLD_ADDR + 12'hBC, 32'h1FF, "THRESHOLD47 written with ones");
  write_reg(CONTROL_ADDR, 32'hFFFF_FFFF);
  expect_reg(CONTROL_ADDR, 32'h3, "CONTROL written with ones");
  write_reg(CONTROL_ADDR, 32'h0);

  // read-only registers and fields
  write_reg(ID_ADDR, 32'h0);
  expect_reg(ID_ADDR, id_value, "ID after a write");
  write_reg(EVENT_COUNT_ADDR, 32'h1234_5678);
  expect_reg(EVENT_COUNT_ADDR, 32'h0, "EVENT_COUNT after a write");
  write_reg(STATUS_ADDR, 32'hFFFF_FFFF);
  expect_status(32'h0, "after a write of ones", ~STATUS_READY);
  write_reg(LANE_STATUS_ADDR + 12'h4, 32'hFFFF_FFFF);
  expect_reg(LANE_STATUS_ADDR + 12'h4, 32'h0, "LANE_STATUS1 after a write of ones");

  // unmapped addresses
  unmapped = '{12'h010, 12'h03C, 12'h050, 12'h100, 12'h3FC, 12'h4C0, 12'h5FC, 12'h6C0, 12'h7FC, 12'h800, 12'hFFC};
  foreach (unmapped[i]) begin
    read_reg(unmapped[i], data, 1'b1);
    write_reg(unmapped[i], 32'h0000_0011, 1'b1);
  end

  // subword writes, unaligned transfers and sizes above a word
  ahb_single(ahb_item(NONSEQ, 1'b1, BYTE, GAIN_ADDR + 12'h4, 32'h0000_00FF), reply);
  if (!reply.error) fail("byte write to GAIN1 was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b1, HALF, THRESHOLD_ADDR + 12'h4, 32'h0000_00FF), reply);
  if (!reply.error) fail("halfword write to THRESHOLD1 was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b1, BYTE, GAIN_ADDR + 12'h5, 32'h0000_FF00), reply);
  if (!reply.error) fail("byte write to GAIN1 bits 15:8 was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b0, HALF, 12'h001), reply);
  if (!reply.error) fail("unaligned halfword read was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b0, HALF, 12'h003), reply);
  if (!reply.error) fail("unaligned halfword read at 3 was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b0, WORD, GAIN_ADDR + 12'h2), reply);
  if (!reply.error) fail("unaligned word read was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'h5, 32'h0000_0001), reply);
  if (!reply.error) fail("unaligned word write was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b0, DOUBLE, ID_ADDR), reply);
  if (!reply.error) fail("doubleword read was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b1, DOUBLE, GAIN_ADDR + 12'h8, 32'h0000_0001), reply);
  if (!reply.error) fail("doubleword write was not answered with ERROR");
  ahb_single(ahb_item(NONSEQ, 1'b0, 3'd5, ID_ADDR), reply);
  if (!reply.error) fail("read of 256 bits was not answered with ERROR");
  expect_reg(GAIN_ADDR + 12'h4, 32'h100, "GAIN1 after refused writes");
  expect_reg(GAIN_ADDR + 12'h8, 32'h100, "GAIN2 after refused writes");
  expect_reg(THRESHOLD_ADDR + 12'h4, 32'h0, "THRESHOLD1 after refused writes");

  // IDLE, BUSY inside a burst, and a transfer for another slave
  ahb_clear_replies();
  ahb_push(ahb_item(IDLE, 1'b1, WORD, GAIN_ADDR + 12'h8, 32'h0000_00FF));
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'hC, 32'h0000_0033, 1'b1, INCR));
  ahb_push(ahb_item(BUSY, 1'b1, WORD, GAIN_ADDR + 12'h10, 32'h0000_03FF, 1'b1, INCR));
  ahb_push(ahb_item(SEQ, 1'b1, WORD, GAIN_ADDR + 12'h10, 32'h0000_0044, 1'b1, INCR));
  ahb_push(ahb_item(BUSY, 1'b1, WORD, GAIN_ADDR + 12'h14, 32'h0000_03FF, 1'b1, INCR));
  ahb_push(ahb_item(BUSY, 1'b1, WORD, GAIN_ADDR + 12'h14, 32'h0000_03FF, 1'b1, INCR));
  ahb_push(ahb_item(SEQ, 1'b1, WORD, GAIN_ADDR + 12'h14, 32'h0000_0055, 1'b1, INCR));
  ahb_push(ahb_item(IDLE, 1'b0, WORD, GAIN_ADDR + 12'h18));
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'h18, 32'h0000_0066, 1'b0));
  ahb_push(ahb_item(NONSEQ, 1'b0, WORD, GAIN_ADDR + 12'h14));
  ahb_flush();
  for (int i = 0; i < 10; i++) begin
    ahb_take(reply);
    if (reply.error || reply.aborted)
      fail($sformatf("transfer %0d of the IDLE and BUSY sequence was not accepted", i));
    if (i == 9 && reply.rdata !== 32'h055)
      fail($sformatf("read right after a write of GAIN5 gave 0x%08h", reply.rdata));
  end
  ahb_clear_replies();
  expect_reg(GAIN_ADDR + 12'h8, 32'h100, "GAIN2 after an IDLE write");
  expect_reg(GAIN_ADDR + 12'hC, 32'h033, "GAIN3");
  expect_reg(GAIN_ADDR + 12'h10, 32'h044, "GAIN4 after a BUSY beat");
  expect_reg(GAIN_ADDR + 12'h14, 32'h055, "GAIN5 after two BUSY beats");
  expect_reg(GAIN_ADDR + 12'h18, 32'h100, "GAIN6 after a transfer with hsel low");

  // back-to-back writes and reads in one burst each, then a read of each write at once
  ahb_clear_replies();
  for (int i = 0; i < 8; i++)
    ahb_push(ahb_item(i == 0 ? NONSEQ : SEQ, 1'b1, WORD, THRESHOLD_ADDR + 12'(4 * (8 + i)), 32'(9 * i + 3), 1'b1, INCR));
  for (int i = 0; i < 8; i++)
    ahb_push(ahb_item(i == 0 ? NONSEQ : SEQ, 1'b0, WORD, THRESHOLD_ADDR + 12'(4 * (8 + i)), 32'h0, 1'b1, INCR));
  for (int i = 0; i < 4; i++) begin
    ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'(4 * (20 + i)), 32'(32'h0E0 + i)));
    ahb_push(ahb_item(NONSEQ, 1'b0, HALF, GAIN_ADDR + 12'(4 * (20 + i))));
  end
  ahb_flush();
  for (int i = 0; i < 24; i++) begin
    ahb_take(reply);
    if (reply.error || reply.aborted)
      fail($sformatf("back-to-back transfer %0d was not accepted", i));
    else if (i >= 8 && i < 16 && reply.rdata !== 32'(9 * (i - 8) + 3))
      fail($sformatf("back-to-back read of THRESHOLD%0d gave 0x%08h", i, reply.rdata));
    else if (i >= 16 && i % 2 == 1 && reply.rdata !== 32'h0E0 + 32'((i - 16) / 2))
      fail($sformatf("read after write of GAIN%0d gave 0x%08h", 20 + (i - 16) / 2, reply.rdata));
  end
  ahb_clear_replies();

  // configuration writes while events flow
  pulse_core_reset();
  expect_reset_values();
  configure_case();
  start_case(0);
  write_during_traffic();
  expect_status(STATUS_PHASE | STATUS_READY, "while events flow");
  status_near_end();
  finish_case();
  expect_configured();
endtask

// core clock stopped low after its next falling edge
task automatic hold_core_clock();
  core_clock_held = 1'b1;
  if (core_clk)
    @(negedge core_clk);
  #(core_period);
endtask

task automatic free_core_clock();
  core_clock_held = 1'b0;
  @(posedge core_clk);
endtask

// core reset with the core clock stopped in a cycle that carries a stream word. No edge comes until the
// reset ends, so the reset alone must idle the lanes.
task automatic stopped_reset(string mode);
  ahb_reply_t reply;
  hold_core_clock();
  for (int attempt = 0; attempt < 8 && out_lane === 128'h0; attempt++) begin
    free_core_clock();
    @(posedge core_clk);
    hold_core_clock();
  end
  if (out_lane === 128'h0)
    fail($sformatf("out_lane stayed idle before the stopped reset %s", mode));

  core_rst_n = 1'b0;
  play_on = 1'b0;
  record_on = 1'b0;
  #(hclk_period * 0.2);
  if (out_lane !== 128'h0)
    fail($sformatf("out_lane is %032h with core_rst_n low and the core clock stopped, %s", out_lane, mode));
  ahb_single(ahb_item(NONSEQ, 1'b0, WORD, ID_ADDR), reply);
  if (!reply.error)
    fail($sformatf("a read with the core in reset and its clock stopped was not answered with ERROR, %s", mode));
  hclk_cycles(RESET_HCLK_CYCLES);
  core_rst_n = 1'b1;
  #(hclk_period);
  free_core_clock();
  hclk_cycles(2);
  wait_core_ready();
  expect_reset_values();
endtask

// reset and release with the core clock stopped, then fast_bcr in the first cycle
task automatic stopped_start();
  hold_core_clock();
  core_rst_n = 1'b0;
  play_on = 1'b0;
  record_on = 1'b0;
  hclk_cycles(RESET_HCLK_CYCLES);
  core_rst_n = 1'b1;
  #(hclk_period);

  // the player's own start, as if this cycle had been play_t0
  play_t0 = core_cycle;
  record_length = 2 * case_offset + LATENCY_CYCLES + case_words;
  fast_bcr = 1'b1;
  in_lane = case_lanes[0];
  record_on = 1'b1;
  play_on = 1'b1;
  free_core_clock();
endtask

// test_mode with scan_en low, both resets straight from their ports
task automatic test_test_mode();
  ahb_reply_t reply;
  test_case();

  // functional mode, the reset asserted with no clock edge
  pulse_core_reset();
  configure_case();
  start_case(0);
  wait_cycle(play_t0 + 2 * case_offset + LATENCY_CYCLES + 64);
  stopped_reset("in functional mode");

  // in test mode the core leaves reset with core_rst_n and takes fast_bcr in the first cycle after it
  if (case_config > 1 || case_offset != 0)
    fail($sformatf("case %s needs configuration writes, which the reset in front of each start clears", case_name));
  test_mode = 1'b1;
  stopped_start();
  status_near_end();
  finish_case();
  expect_status(STATUS_PHASE | STATUS_READY, "after the case in test mode");

  // reset in either cycle of a crossing while frames are written
  for (int parity = 0; parity < 2; parity++) begin
    stopped_start();
    wait_cycle(play_t0 + 2 * case_offset + LATENCY_CYCLES + 64 + parity);
    stopped_reset($sformatf("with test_mode high, cycle %0d of a crossing", parity));
  end

  // the slave takes a write in the first hclk cycle after core_rst_n rises
  core_rst_n = 1'b0;
  hclk_cycles(RESET_HCLK_CYCLES - 1);
  #(hclk_period * 0.5);
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, GAIN_ADDR + 12'h8, 32'h0000_0167));
  @(posedge hclk);
  #(hclk_period * 0.5);
  core_rst_n = 1'b1;
  ahb_flush();
  ahb_take(reply);
  if (reply.error || reply.aborted)
    fail("write in the first hclk cycle after the core reset in test mode was not accepted");
  expect_reg(GAIN_ADDR + 12'h8, 32'h167, "GAIN2 written at the core reset release in test mode");

  // and a write in the first hclk cycle after hresetn rises
  assert_hresetn();
  ahb_clear_replies();
  ahb_push(ahb_item(NONSEQ, 1'b1, WORD, THRESHOLD_ADDR + 12'h8, 32'h0000_0033), 1'b1);
  release_hresetn(RESET_HCLK_CYCLES);
  ahb_flush();
  ahb_take(reply);
  if (reply.error || reply.aborted)
    fail("write in the first hclk cycle after hresetn in test mode was not accepted");
  ahb_clear_replies();
  expect_reg(THRESHOLD_ADDR + 12'h8, 32'h033, "THRESHOLD2 written at the hresetn release in test mode");
  expect_reg(GAIN_ADDR + 12'h8, 32'h167, "GAIN2 after hresetn in test mode");

  test_mode = 1'b0;
  pulse_core_reset();
  expect_reset_values();
endtask

// lanes of header words alone, on time at slip 0, silent for three crossings right after they lock
localparam int RELOCK_CROSSINGS = 100;

task automatic load_relock_case();
  logic [31:0] word;
  case_name = "relock";
  case_crossings = RELOCK_CROSSINGS;
  case_words = 2 * (RELOCK_CROSSINGS - 1);
  case_offset = 0;
  case_config = 0;
  for (int c = 0; c < RELOCK_CROSSINGS; c++) begin
    word = {2'b10, 2'(c), 28'h0};
    case_lanes[c] = (c >= 4 && c < 7) ? '0 : {12{word}};
  end

  // empty frames at offset 0, with lane_fault until the lanes lock in crossing 4
  for (int e = 0; e < RELOCK_CROSSINGS - 1; e++) begin
    case_stream[2 * e] = 128'({e == 2, 1'b0, e < 3, 5'd0, 8'(e)});
    case_stream[2 * e + 1] = '0;
  end
  for (int s = 0; s < 4; s++)
    case_status[s] = 32'h0000_0007;
endtask

// crossing counter as the bench reckons it, from the last fast_bcr in a first cycle
longint crossing_zero_cycle = 0;

function automatic void restart_crossings(longint cycle);
  if ((cycle - crossing_zero_cycle) / 2 % ORBIT == 0)
    fail($sformatf("fast_bcr in cycle %0d finds crossing 0, so it cannot set orbit_error", cycle));
  crossing_zero_cycle = cycle;
endfunction

// fast_bcr in the first or second cycle of a crossing, a few cycles ahead
task automatic send_fast_bcr(bit second_cycle);
  longint cycle;
  cycle = core_cycle + 4;
  if (((cycle - play_t0) % 2 == 1) != second_cycle)
    cycle++;
  if (!second_cycle)
    restart_crossings(cycle);
  late_bcr_cycle = cycle;
  wait_cycle(cycle + 4);
  late_bcr_cycle = -1;
endtask

// bcr_error and orbit_error with the phase set and the lanes idle. The stimulus is the same at every
// revision, and orbit_bit holds what STATUS bit 3 must show once orbit_error is set.
localparam int CLEAR_ATTEMPTS = 12;

task automatic check_orbit_error();
  logic [31:0] data;
  logic [31:0] flags [CLEAR_ATTEMPTS];
  logic [31:0] expected;
  longint pair_cycle;
  realtime edge_time;
  int meeting;
  bit fits;
  string seen;

  // a second-cycle fast_bcr sets bcr_error alone, a first-cycle one away from crossing 0 orbit_error
  crossing_zero_cycle = play_t0;
  send_fast_bcr(1'b1);
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_READY, "after fast_bcr in a second cycle");
  send_fast_bcr(1'b0);
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | orbit_bit | STATUS_READY,
                "after fast_bcr in a first cycle away from crossing 0");

  // each error bit clears its own flag alone, and hresetn clears neither
  write_reg(STATUS_ADDR, ~(STATUS_BCR_ERROR | STATUS_ORBIT_ERROR));
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | orbit_bit | STATUS_READY, "after a write of the other bits");
  write_reg(STATUS_ADDR, STATUS_ORBIT_ERROR);
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | STATUS_READY, "after a write of 1 to bit 3");
  send_fast_bcr(1'b0);
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | orbit_bit | STATUS_READY,
                "after a second fast_bcr in a first cycle away from crossing 0");
  pulse_hresetn();
  expect_status(STATUS_PHASE | STATUS_BCR_ERROR | orbit_bit | STATUS_READY, "after hresetn alone");
  write_reg(STATUS_ADDR, STATUS_BCR_ERROR);
  expect_status(STATUS_PHASE | orbit_bit | STATUS_READY, "after a write of 1 to bit 1");

  // One write clears both flags while fast_bcr is high in the second cycle of a crossing and in the first
  // cycle of the next, which sets bcr_error one cycle ahead of orbit_error. The pair moves one core cycle
  // later at each attempt. Each write starts on an hclk edge in mid core cycle, so that the bridge takes the
  // same number of core cycles every time.
  for (int attempt = 0; attempt < CLEAR_ATTEMPTS; attempt++) begin
    hclk_cycles(6);
    do begin
      @(posedge hclk);
      edge_time = $realtime;
      pair_cycle = core_cycle + 2 + attempt;
      @(posedge core_clk);
    end while ($realtime - edge_time < 0.2 * core_period || $realtime - edge_time > 0.8 * core_period
               || (pair_cycle - play_t0) % 2 == 0);
    restart_crossings(pair_cycle + 1);
    late_bcr_cycle = pair_cycle;
    extra_bcr_cycle = pair_cycle + 1;
    write_reg(STATUS_ADDR, STATUS_BCR_ERROR | STATUS_ORBIT_ERROR);
    wait_cycle(pair_cycle + 4);
    late_bcr_cycle = -1;
    extra_bcr_cycle = -1;
    read_reg(STATUS_ADDR, data);
    flags[attempt] = data & (STATUS_BCR_ERROR | STATUS_ORBIT_ERROR);
    if ((data & ~flags[attempt]) !== (STATUS_PHASE | STATUS_READY))
      fail($sformatf("STATUS reads 0x%08h in clear attempt %0d", data, attempt));
  end

  // The clear lands after the pair in the first attempts and before it in the last. In the one attempt in
  // which it meets the set of orbit_error, bcr_error was set a cycle earlier and is cleared, and the set wins,
  // so orbit_error stands alone. Where orbit_error is absent that attempt reads as the ones before it.
  meeting = -1;
  for (int candidate = 0; candidate < CLEAR_ATTEMPTS - 1 && meeting < 0; candidate++) begin
    fits = 1'b1;
    for (int attempt = 0; attempt < CLEAR_ATTEMPTS; attempt++) begin
      if (attempt < candidate)
        expected = 32'h0;
      else if (attempt == candidate)
        expected = orbit_bit;
      else
        expected = STATUS_BCR_ERROR | orbit_bit;
      if (flags[attempt] !== expected)
        fits = 1'b0;
    end
    if (fits)
      meeting = candidate;
  end
  if (meeting < 0) begin
    seen = "";
    foreach (flags[attempt])
      seen = {seen, $sformatf(" %0h", flags[attempt])};
    fail($sformatf("STATUS error flags over the clear attempts read%s, expected 0, then %0h once, then %0h", seen,
                   orbit_bit, STATUS_BCR_ERROR | orbit_bit));
  end
endtask

// three missed headers right after the lock keep it, since the miss count starts at zero
task automatic test_relock();
  test_lock();
  check_orbit_error();
  pulse_core_reset();
  expect_status(32'h0, "after a core reset", ~STATUS_READY);
  load_relock_case();
  configure_case();
  play_case(0);
  expect_status(STATUS_PHASE | STATUS_READY, "after the relock lanes");
endtask

// EVENT_COUNT across bit 15, on the idle lanes after the case. At one frame a crossing this is the
// bench's longest run.
localparam int COUNT_CARRY = 32768;

task automatic test_event_count();
  logic [31:0] count [2];
  longint crossing [2];
  test_case();

  // fast_bcr on time at the start of the third orbit
  late_bcr_cycle = play_t0 + 4 * ORBIT;
  wait_cycle(late_bcr_cycle + 4);
  late_bcr_cycle = -1;
  expect_status(STATUS_PHASE | STATUS_READY, "after fast_bcr in crossing 0");

  for (int i = 0; i < 2; i++) begin
    wait_cycle(play_t0 + 2 * (COUNT_CARRY - 48 + 96 * i));
    crossing[i] = (core_cycle - play_t0) / 2;
    read_reg(EVENT_COUNT_ADDR, count[i]);
    if (longint'(count[i]) > crossing[i] || longint'(count[i]) < crossing[i] - 64)
      fail($sformatf("EVENT_COUNT reads %0d in crossing %0d after fast_bcr", count[i], crossing[i]));
  end
  $display("EVENT_COUNT reads %0d in crossing %0d and %0d in crossing %0d", count[0], crossing[0], count[1], crossing[1]);

  // the bridge samples the count within a crossing of the same point of each read
  if (longint'(count[1] - count[0]) > crossing[1] - crossing[0] + 1
      || longint'(count[1] - count[0]) < crossing[1] - crossing[0] - 1)
    fail($sformatf("EVENT_COUNT went from %0d to %0d in %0d crossings", count[0], count[1], crossing[1] - crossing[0]));
endtask
