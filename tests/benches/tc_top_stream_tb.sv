`timescale 1ns/1ps

module tc_top_stream_tb;

  // slot of the event leaving the aligners in crossing 1, after the first fast_bcr
  localparam int LATENCY_CYCLES = 272;
  localparam int ORBIT = 3564;
  localparam int TOP_K = 8;
  localparam int MERGED = 16;
  localparam int GAIN = 256;
  localparam int THRESHOLD = 0;
  localparam int LOCK_CROSSING = 4;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int MOST_WAITS = 64;

  // The switch of a CONTROL write must lie between the crossing in which the
  // write is taken and the crossing after the one of its OKAY. The slices hold
  // the new offset before the bridge acknowledges, and the aligners read it
  // once per crossing, so the next pass after the OKAY uses it.
  localparam int SWITCH_BOUND = 1;

  // storage
  localparam int MAX_CROSSINGS = 16384;
  localparam int MAX_WORDS = 2 * MAX_CROSSINGS + LATENCY_CYCLES + 8;
  localparam int MAX_WRITES = 128;

  // registers
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [23:0] ID_DESIGN = 24'h7C0101;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [383:0] in_lane = '0;
  logic fast_bcr = 1'b0;
  logic [127:0] out_lane;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [8:0] scan_out;

  assign hready = hreadyout;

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
    .hburst (3'd0),
    .hprot (4'b0011),
    .hwdata (hwdata),
    .hready (hready),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (9'h0),
    .scan_out (scan_out)
  );

  // run settings
  string test_name = "restart";
  real core_period = 12.5;
  real hclk_period = 25.09;
  real hclk_phase = 3.3;
  int watchdog_us = 1000;
  int errors = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "restart";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 25.09;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase))
      hclk_phase = 3.3;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 1000;
  end

  // clocks, asynchronous to each other
  initial begin
    #0.1;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.1;
    #(hclk_phase);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // verdict
  longint core_cycle = 0;

  // the sweep's own look at the stream between passes reports nothing
  bit quiet = 1'b0;

  function automatic void fail(string message);
    if (quiet)
      return;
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

  // codes and ranking
  function automatic longint unsigned input_value(logic [6:0] code);
    if (code[6:3] == 4'd0)
      return longint'(code[2:0]);
    return longint'(8 + code[2:0]) << (code[6:3] - 1);
  endfunction

  function automatic longint unsigned output_value(logic [8:0] code);
    if (code[8:5] == 4'd0)
      return longint'(code[4:0]);
    return longint'(32 + code[4:0]) << (code[8:5] - 1);
  endfunction

  function automatic logic [8:0] encode(longint unsigned value);
    int lead;
    if (value < 32)
      return 9'(value);
    lead = 0;
    for (int b = 0; b < 40; b++)
      if (value[b])
        lead = b;
    return {4'(lead - 4), 5'(value >> (lead - 5))};
  endfunction

  function automatic bit ranks_first(logic [8:0] code, int addr, logic [8:0] other_code, int other_addr);
    return code > other_code || (code == other_code && addr < other_addr);
  endfunction

  // Each event of the restart run carries 1 to 16 cells, at most four a
  // slice, placed and coded from its index. Indices of 1 modulo 4 carry all
  // 16, because the index matches the frame number modulo 4 and the limit of
  // every frame of event 1 must bind.
  bit full_load = 1'b0;
  int late_lanes = 0;

  function automatic logic [335:0] transmitted_codes(longint index);
    logic [335:0] codes;
    longint unsigned u;
    int cells;
    int addr;
    codes = '0;
    if (full_load) begin
      for (int a = 0; a < 48; a++)
        codes[7 * a +: 7] = 7'd127;
      return codes;
    end
    u = longint'(index + 64);
    cells = u % 4 == 1 ? 16 : 1 + int'((u * 7) % 16);
    for (int j = 0; j < cells; j++) begin
      addr = 12 * (j % 4) + int'((3 * (j / 4) + u) % 12);
      codes[7 * addr +: 7] = 7'(1 + (u * 37 + j * 53) % 127);
    end
    return codes;
  endfunction

  function automatic logic [31:0] lane_word(logic [335:0] codes, longint index, int lane);
    return {2'b10, 2'(index), codes[28 * lane +: 28]};
  endfunction

  // stimulus and recording, in core cycles. The first fast_bcr lands in cycle
  // first_bcr, so crossing c holds cycles first_bcr + 2c and first_bcr + 2c + 1.
  longint first_bcr = -1;
  realtime first_bcr_time = 0.0;
  longint idle_end = -1;
  bit idle_check = 1'b0;
  int idle_errors = 0;
  longint bcr_queue [$];
  bit restart_at [MAX_CROSSINGS] = '{default: 1'b0};
  logic [127:0] words [MAX_WORDS];
  longint recorded = 0;
  longint lane_index = -1000;
  logic [335:0] lane_codes = '0;

  always @(posedge core_clk) begin
    longint cycle;
    longint index;
    logic [383:0] lanes;
    cycle = core_cycle + 1;
    core_cycle <= cycle;
    if (cycle == first_bcr)
      first_bcr_time = $realtime;

    // out_lane of the cycle that ends here
    if (idle_check && (idle_end < 0 || cycle - 1 < idle_end) && out_lane !== 128'h0) begin
      if (idle_errors < 4)
        fail($sformatf("out_lane is %032h in cycle %0d, before the first frame", out_lane, cycle - 1));
      idle_errors++;
    end
    if (first_bcr >= 0) begin
      index = cycle - 1 - first_bcr;
      if (index >= 0 && index < MAX_WORDS) begin
        words[index] = out_lane;
        recorded = index + 1;
      end
    end

    // inputs of the cycle that starts here
    while (bcr_queue.size() > 0 && bcr_queue[0] < cycle)
      void'(bcr_queue.pop_front());
    fast_bcr <= bcr_queue.size() > 0 && bcr_queue[0] == cycle;
    lanes = '0;
    if (first_bcr >= 0 && cycle >= first_bcr) begin
      index = (cycle - first_bcr) / 2 - late_lanes;
      if (index != lane_index) begin
        lane_index = index;
        lane_codes = transmitted_codes(index);
      end
      for (int lane = 0; lane < 12; lane++)
        lanes[32 * lane +: 32] = lane_word(lane_codes, index, lane);
    end
    in_lane <= lanes;
  end

  task automatic wait_cycle(longint cycle);
    wait (core_cycle >= cycle);
  endtask

  function automatic longint crossing_cycle(longint crossing);
    return first_bcr + 2 * crossing;
  endfunction

  function automatic longint crossing_of(longint cycle);
    return (cycle - first_bcr) / 2;
  endfunction

  // the first cycle of a crossing at or after the given cycle
  function automatic longint first_cycle_from(longint cycle);
    return cycle + (cycle - first_bcr) % 2;
  endfunction

  function automatic realtime cycle_time(longint cycle);
    return first_bcr_time + (cycle - first_bcr) * core_period;
  endfunction

  function automatic longint slot_cycle(longint crossing);
    return first_bcr + LATENCY_CYCLES + 2 * (crossing - 1);
  endfunction

  // fast_bcr, the first in any cycle and later ones in the first cycle of a crossing
  task automatic send_fast_bcr(longint cycle);
    if (cycle < core_cycle + 2)
      fail($sformatf("fast_bcr for cycle %0d is scheduled too late", cycle));
    if (bcr_queue.size() > 0 && bcr_queue[bcr_queue.size() - 1] >= cycle)
      fail($sformatf("fast_bcr for cycle %0d is out of order", cycle));
    if (first_bcr < 0) begin
      first_bcr = cycle;
    end else if ((cycle - first_bcr) % 2 != 0) begin
      fail($sformatf("fast_bcr for cycle %0d is not in the first cycle of a crossing", cycle));
    end else begin
      restart_at[crossing_of(cycle)] = 1'b1;
    end
    bcr_queue.push_back(cycle);
  endtask

  // AHB master, one transfer at a time. Outputs change a tenth of a period
  // after an edge and inputs are taken at the falling edge before the next,
  // so that no simulator orders them against the slave's own edge.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output longint taken, output longint ended,
                          output realtime taken_time);
    logic ready;
    logic response;
    logic [31:0] data;
    int waits;
    @(posedge hclk);
    #(hclk_period * 0.1);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    haddr = addr;
    do begin
      @(negedge hclk);
      ready = hready;
      @(posedge hclk);
    end while (ready !== 1'b1);
    taken = core_cycle;
    taken_time = $realtime;
    #(hclk_period * 0.1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = hready;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
      if ($isunknown({ready, response}))
        fail($sformatf("hreadyout or hresp unknown in a transfer to 0x%03h", addr));
      if (ready === 1'b1)
        break;
      waits++;
      if (waits == MOST_WAITS) begin
        fail($sformatf("transfer to 0x%03h still waiting after %0d hclk cycles", addr, MOST_WAITS));
        break;
      end
    end
    ended = core_cycle;
    rdata = data;
    error = response === 1'b1;
    #(hclk_period * 0.1);
    hwdata = 32'h0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, output longint taken, output longint ended,
                           output realtime taken_time);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, addr, data, rdata, error, taken, ended, taken_time);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, addr));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output bit error);
    longint taken;
    longint ended;
    realtime taken_time;
    transfer(1'b0, addr, 32'h0, data, error, taken, ended, taken_time);
  endtask

  // both resets together at their minimum length, then ID until OKAY.
  // hresetn falls at once and rises on an hclk edge.
  logic hreset_request = 1'b0;

  always @(posedge hclk or posedge hreset_request)
    hresetn <= !hreset_request;

  task automatic reset_both();
    logic [31:0] data;
    bit error;
    repeat (4) @(posedge hclk);
    #(hclk_period * 0.9);
    hreset_request = 1'b1;
    core_rst_n = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #(hclk_period * 0.1);
    hreset_request = 1'b0;
    #(hclk_period * 0.8);
    core_rst_n = 1'b1;
    wait (hresetn);
    idle_check = 1'b1;
    for (int attempt = 0; attempt < 64; attempt++) begin
      read_reg(ID_ADDR, data, error);
      if (!error) begin
        if (data[31:8] !== ID_DESIGN)
          fail($sformatf("ID reads 0x%08h, the design identifier is 0x%06h", data, ID_DESIGN));
        return;
      end
    end
    fail("the slave still answers ERROR 64 transfers after the resets");
    finish_run();
  endtask

  // CONTROL writes, each with its window, sweep group and restart
  int initial_offset = 0;
  int current_offset = 0;
  int write_count = 0;
  int write_old [MAX_WRITES];
  int write_new [MAX_WRITES];
  int write_group [MAX_WRITES];
  longint write_taken [MAX_WRITES];
  longint write_ended [MAX_WRITES];
  realtime write_time [MAX_WRITES];
  longint write_restart [MAX_WRITES];
  int write_switch [MAX_WRITES];

  task automatic write_control(int offset, int group);
    longint taken;
    longint ended;
    realtime taken_time;
    if (write_count == MAX_WRITES) begin
      fail("too many CONTROL writes for the bench's record");
      return;
    end
    write_reg(CONTROL_ADDR, 32'(offset), taken, ended, taken_time);
    write_old[write_count] = current_offset;
    write_new[write_count] = offset;
    write_group[write_count] = group;
    write_taken[write_count] = taken;
    write_ended[write_count] = ended;
    write_time[write_count] = taken_time;
    write_switch[write_count] = -1;
    write_count++;
    current_offset = offset;
  endtask

  // first fast_bcr after the configuration
  task automatic start_stream(int offset, int late, bit full);
    longint taken;
    longint ended;
    realtime taken_time;
    late_lanes = late;
    full_load = full;
    initial_offset = offset;
    current_offset = offset;
    if (offset != 0)
      write_reg(CONTROL_ADDR, 32'(offset), taken, ended, taken_time);
    idle_end = core_cycle + 16 + LATENCY_CYCLES + 2 * offset;
    send_fast_bcr(core_cycle + 16);
  endtask

  // crossing counter, offset and number of every crossing as the bench reckons them
  int counter [MAX_CROSSINGS];
  int crossing_offset [MAX_CROSSINGS];
  int number [MAX_CROSSINGS];

  function automatic int event_number(int crossing, int offset);
    return (counter[crossing] - 1 - offset + 2 * ORBIT) % ORBIT;
  endfunction

  // The lanes are late_lanes crossings late. Each locked lane takes the delay
  // that matches its header to the counter and offset of the crossing, so a
  // restart off a multiple of four crossings changes the delay too.
  function automatic longint carried_index(int crossing);
    int delay;
    delay = ((crossing - counter[crossing] - late_lanes + crossing_offset[crossing]) % 4 + 4) % 4;
    return longint'(crossing - 1 - late_lanes - delay);
  endfunction

  // expected content of one event: output codes, energies and the merged list
  logic [8:0] cell_code [48];
  longint unsigned cell_energy [48];
  int merged_addr [MERGED];
  logic [8:0] merged_code [MERGED];
  int nonzero_count;
  longint model_index = -1000;
  bit model_locked = 1'b0;

  function automatic void model_event(longint index, bit locked);
    logic [335:0] codes;
    int candidate_addr [4 * TOP_K];
    logic [8:0] candidate_code [4 * TOP_K];
    bit taken [48];
    bit chosen [4 * TOP_K];
    int best;
    if (index == model_index && locked == model_locked)
      return;
    model_index = index;
    model_locked = locked;
    codes = locked ? transmitted_codes(index) : '0;

    // calibration and threshold
    for (int a = 0; a < 48; a++) begin
      cell_energy[a] = (input_value(codes[7 * a +: 7]) * GAIN) >> 8;
      cell_code[a] = encode(cell_energy[a]);
      if (cell_code[a] == 9'd0 || cell_code[a] < THRESHOLD) begin
        cell_code[a] = 9'd0;
        cell_energy[a] = 0;
      end
      taken[a] = 1'b0;
    end

    // each slice forwards its first TOP_K
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < TOP_K; k++) begin
        best = -1;
        for (int a = 12 * s; a < 12 * s + 12; a++)
          if (!taken[a] && (best < 0 || ranks_first(cell_code[a], a, cell_code[best], best)))
            best = a;
        taken[best] = 1'b1;
        candidate_addr[TOP_K * s + k] = best;
        candidate_code[TOP_K * s + k] = cell_code[best];
        chosen[TOP_K * s + k] = 1'b0;
      end
    end

    // merge of the four lists
    nonzero_count = 0;
    for (int k = 0; k < MERGED; k++) begin
      best = -1;
      for (int i = 0; i < 4 * TOP_K; i++)
        if (!chosen[i] && (best < 0 || ranks_first(candidate_code[i], candidate_addr[i], candidate_code[best],
                                                    candidate_addr[best])))
          best = i;
      chosen[best] = 1'b1;
      merged_addr[k] = candidate_addr[best];
      merged_code[k] = candidate_code[best];
      if (candidate_code[best] != 9'd0)
        nonzero_count++;
    end
  endfunction

  // parsed stream
  int frame_offset [MAX_CROSSINGS];
  logic [383:0] frame_bits [MAX_CROSSINGS];
  int frames_checked = 0;
  int resync_frames = 0;

  function automatic string frame_name(int crossing);
    return $sformatf("frame in crossing %0d (out_lane cycle %0d, offset %0d)", crossing, slot_cycle(crossing),
                     frame_offset[crossing]);
  endfunction

  // frames from the first valid crossing to last, each started where the
  // previous one ends or at its slot, whichever is later
  function automatic int parse_stream(int first, int last);
    logic [511:0] window;
    logic [383:0] frame;
    int offset;
    int cells;
    int length;
    int next;
    longint base;
    offset = 0;
    for (int c = first; c <= last; c++) begin
      base = slot_cycle(c) - first_bcr;
      if (base + 3 >= recorded) begin
        fail($sformatf("the run recorded out_lane only to cycle %0d, short of crossing %0d", first_bcr + recorded, c));
        return c - 1;
      end
      window = {words[base + 3], words[base + 2], words[base + 1], words[base]};
      if ($isunknown(window[255:0])) begin
        fail($sformatf("slot of crossing %0d (out_lane cycle %0d) holds unknown bits", c, slot_cycle(c)));
        return c - 1;
      end
      frame = 384'(window >> offset);
      frame_offset[c] = offset;
      frame_bits[c] = frame;
      cells = int'(frame[12:8]);
      if (cells > MERGED) begin
        fail($sformatf("%s has N %0d, above 16", frame_name(c), cells));
        return c - 1;
      end
      length = 136 + 9 * cells;
      next = offset + length - 256;
      if (next < 0)
        next = 0;
      if (next > 127) begin
        fail($sformatf("%s with %0d cells ends past offset 127 of the next slot", frame_name(c), cells));
        return c;
      end
      if (offset + length < 256 && (window[255:0] >> (offset + length)) != 256'h0)
        fail($sformatf("bits after the %s are not zero", frame_name(c)));
      offset = next;
    end
    return last;
  endfunction

  // the switch of each CONTROL write, from the headers inside its window
  function automatic void find_switches(int first, int last);
    int low;
    int high;
    int found;
    logic [7:0] header;
    bit is_old;
    bit is_new;
    for (int w = 0; w < write_count; w++) begin
      low = int'(crossing_of(write_taken[w]));
      high = int'(crossing_of(write_ended[w])) + SWITCH_BOUND;
      if (low < first || high > last) begin
        fail($sformatf("CONTROL write %0d has its window in crossings %0d to %0d, outside the parsed %0d to %0d", w,
                       low, high, first, last));
        continue;
      end
      found = -1;
      for (int c = low; c <= high; c++) begin
        header = frame_bits[c][7:0];
        is_old = header == 8'(event_number(c, write_old[w]));
        is_new = header == 8'(event_number(c, write_new[w]));
        if (found < 0 && is_new)
          found = c;
        else if (found < 0 && !is_old)
          fail($sformatf("%s carries event %0d inside the window of CONTROL write %0d, which expects %0d (offset %0d) or %0d (offset %0d)",
                         frame_name(c), header, w, 8'(event_number(c, write_old[w])), write_old[w],
                         8'(event_number(c, write_new[w])), write_new[w]));
        else if (found >= 0 && !is_new)
          fail($sformatf("%s carries event %0d, after the switch of CONTROL write %0d to offset %0d in crossing %0d",
                         frame_name(c), header, w, write_new[w], found));
      end
      if (found < 0) begin
        fail($sformatf("CONTROL write %0d from offset %0d to %0d, taken in crossing %0d, shows no switch by crossing %0d",
                       w, write_old[w], write_new[w], low, high));
        found = high + 1;
      end
      write_switch[w] = found;
      for (int c = found; c < MAX_CROSSINGS; c++)
        crossing_offset[c] = write_new[w];
    end
  endfunction

  // one frame against the numbering, the limit rule and its event's cells
  function automatic void check_frame(int c);
    logic [383:0] frame;
    logic [47:0] map;
    logic [8:0] code;
    longint unsigned sums [8];
    longint index;
    bit locked;
    bit sent [48];
    int limit;
    int room;
    int cells;
    int expected_cells;
    int offset;
    int position;
    int column;
    int sum;
    frame = frame_bits[c];
    offset = frame_offset[c];
    cells = int'(frame[12:8]);
    frames_checked++;

    // number and resync
    if (frame[7:0] != 8'(number[c]))
      fail($sformatf("%s carries event %0d, expected %0d (counter %0d, offset %0d)", frame_name(c), frame[7:0],
                     8'(number[c]), counter[c], crossing_offset[c]));
    if (number[c] == 2)
      resync_frames++;
    if (frame[15] != (number[c] == 2))
      fail($sformatf("%s of event %0d has resync %0b", frame_name(c), number[c], frame[15]));
    if (number[c] == 2 && offset != 0)
      fail($sformatf("%s of event 2 starts at offset %0d", frame_name(c), offset));

    // cell count from the numbers of the next two frames
    index = carried_index(c);
    locked = c >= LOCK_CROSSING;
    model_event(index, locked);
    limit = number[c + 1] == 2 ? 0 : number[c + 2] == 2 ? 120 : 127;
    if (120 + limit - offset < 0) begin
      fail($sformatf("%s leaves no room under limit %0d", frame_name(c), limit));
      room = 0;
    end else begin
      room = (120 + limit - offset) / 9;
    end
    expected_cells = nonzero_count;
    if (expected_cells > MERGED)
      expected_cells = MERGED;
    if (expected_cells > room)
      expected_cells = room;
    if (cells != expected_cells)
      fail($sformatf("%s of event %0d has N %0d, the limit rule gives %0d (limit %0d, %0d nonzero candidates)",
                     frame_name(c), number[c], cells, expected_cells, limit, nonzero_count));
    if (frame[13] != !locked)
      fail($sformatf("%s of event %0d has lane_fault %0b", frame_name(c), number[c], frame[13]));
    if (frame[14] != (cells < nonzero_count))
      fail($sformatf("%s of event %0d has folded %0b with N %0d of %0d", frame_name(c), number[c], frame[14], cells,
                     nonzero_count));

    // map, codes and coarse sums of the carried event
    if (cells > nonzero_count)
      cells = nonzero_count;
    for (int a = 0; a < 48; a++)
      sent[a] = 1'b0;
    for (int k = 0; k < cells; k++)
      sent[merged_addr[k]] = 1'b1;
    map = '0;
    for (int a = 0; a < 48; a++)
      map[a] = sent[a];
    if (frame[63:16] != map)
      fail($sformatf("%s of event %0d has map %012h, transmitted event %0d gives %012h", frame_name(c), number[c],
                     frame[63:16], index, map));
    position = 0;
    for (int a = 0; a < 48; a++) begin
      if (sent[a]) begin
        code = frame[64 + 9 * position +: 9];
        if (code != cell_code[a])
          fail($sformatf("%s of event %0d has code 0x%03h for cell %0d, transmitted event %0d gives 0x%03h",
                         frame_name(c), number[c], code, a, index, cell_code[a]));
        position++;
      end
    end
    for (int i = 0; i < 8; i++)
      sums[i] = 0;
    for (int a = 0; a < 48; a++) begin
      if (cell_code[a] != 9'd0) begin
        column = a / 4;
        sum = 2 * (((column + 1) % 12) / 3) + (a % 4) / 2;
        sums[sum] += sent[a] ? cell_energy[a] - output_value(cell_code[a]) : cell_energy[a];
      end
    end
    for (int i = 0; i < 8; i++) begin
      code = frame[64 + 9 * (int'(frame[12:8]) + i) +: 9];
      if (code != encode(sums[i] >> 3))
        fail($sformatf("%s of event %0d has coarse code 0x%03h in sum %0d, transmitted event %0d gives 0x%03h",
                       frame_name(c), number[c], code, i, index, encode(sums[i] >> 3)));
    end
  endfunction

  // the stream to the given crossing once its last slot has left the buffer:
  // parsed and its switches found, and every frame checked when complete
  task automatic analyse_stream(int last, bit complete);
    int first;
    int parsed;
    first = 1 + initial_offset;
    wait_cycle(slot_cycle(last + 3) + 4);
    quiet = !complete;
    for (int c = 0; c < MAX_CROSSINGS; c++) begin
      counter[c] = (c == 0 || restart_at[c]) ? 0 : (counter[c - 1] + 1) % ORBIT;
      crossing_offset[c] = initial_offset;
    end
    parsed = parse_stream(first, last + 2);
    if (parsed < last + 2) begin
      fail($sformatf("the stream was followed only to crossing %0d of %0d", parsed, last + 2));
    end else begin
      find_switches(first, last + 2);
      for (int c = first; c <= last + 2; c++)
        number[c] = event_number(c, crossing_offset[c]);
      if (complete)
        for (int c = first; c <= last; c++)
          check_frame(c);
    end
    quiet = 1'b0;
  endtask

  // restarts in crossings 56 and 116, then a few crossings before and after
  // event 2 of the old count
  task automatic test_restart();
    int gaps [8] = '{3, 2, 4, 5, 1, 6, 7, 8};
    int crossing;
    int restarts;
    reset_both();
    start_stream(0, 0, 1'b0);
    send_fast_bcr(crossing_cycle(56));
    crossing = 116;
    send_fast_bcr(crossing_cycle(crossing));
    restarts = 2;
    foreach (gaps[i]) begin
      wait_cycle(crossing_cycle(crossing) - 8);
      send_fast_bcr(crossing_cycle(crossing + gaps[i]));
      crossing += gaps[i] + 40;
      send_fast_bcr(crossing_cycle(crossing));
      restarts += 2;
    end
    wait_cycle(crossing_cycle(crossing + 40));
    analyse_stream(crossing + 40, 1'b1);
    $display("restart: %0d frames checked, %0d of event 2, %0d changes tested, %0d restarts", frames_checked,
             resync_frames, write_count, restarts);
  endtask

  // Each trial restarts the count and has its CONTROL write taken at a
  // chosen time from the restart, within half a crossing. The write starts
  // LEAD_EDGES hclk edges after the edge seen first, so the restart can come
  // before or after it.
  localparam int LEAD_EDGES = 12;
  localparam int SWEEP_FIRST_NS = -150;
  localparam int SWEEP_LAST_NS = 175;
  localparam int SWEEP_PASSES = 6;

  task automatic sweep_trial(int offset, int group, real target);
    realtime taken;
    longint restart;
    if (target < SWEEP_FIRST_NS - 50)
      target = SWEEP_FIRST_NS - 50;
    if (target > SWEEP_LAST_NS + 50)
      target = SWEEP_LAST_NS + 50;
    @(posedge hclk);
    taken = $realtime + (LEAD_EDGES + 2) * hclk_period;
    restart = first_bcr + 2 * longint'((taken - target - first_bcr_time) / (2.0 * core_period));
    send_fast_bcr(restart);
    repeat (LEAD_EDGES) @(posedge hclk);
    write_control(offset, group);
    write_restart[write_count - 1] = restart;
    if (write_time[write_count - 1] - taken > 1.0 || taken - write_time[write_count - 1] > 1.0)
      fail($sformatf("CONTROL write taken at %0.1f ns, the sweep placed it at %0.1f ns", write_time[write_count - 1],
                     taken));
    wait_cycle((restart > write_ended[write_count - 1] ? restart : write_ended[write_count - 1]) + 24);
  endtask

  function automatic real write_lead(int w);
    return write_time[w] - cycle_time(write_restart[w]);
  endfunction

  // The switch counters that a group must reach run from the lower offset to
  // four above the higher, so that the skipped or repeated numbers fall on
  // and around events 0, 1 and 2 in every way. A counter that no switch
  // reached is aimed at again halfway between the closest times that gave
  // the counters on either side.
  function automatic int sweep_gaps(int group, int from, int to, output real aims [16], input bit report);
    int low;
    int high;
    int trials;
    int gaps;
    int reached;
    real below;
    real above;
    real lead;
    string missing;
    low = from < to ? from : to;
    high = (from > to ? from : to) + 4;
    gaps = 0;
    trials = 0;
    missing = "";
    for (int s = low; s <= high; s++) begin
      reached = 0;
      below = -1.0e9;
      above = 1.0e9;
      for (int w = 0; w < write_count; w++) begin
        if (write_group[w] != group || write_switch[w] < 0)
          continue;
        if (s == low)
          trials++;
        lead = write_lead(w);
        if (counter[write_switch[w]] == s)
          reached++;
        else if (counter[write_switch[w]] < s && lead > below)
          below = lead;
        else if (counter[write_switch[w]] > s && counter[write_switch[w]] <= high + 8 && lead < above)
          above = lead;
      end
      if (reached == 0) begin
        aims[gaps] = below < -1.0e8 ? above - 25.0 : above > 1.0e8 ? below + 25.0 : (below + above) / 2.0;
        gaps++;
        missing = {missing, $sformatf(" %0d", s)};
      end
    end
    if (report && gaps > 0)
      fail($sformatf("the %0d changes of OFFSET from %0d to %0d reached no switch at counter%s", trials, from, to,
                     missing));
    else if (report)
      $display("offset %0d to %0d: %0d changes, switches at every counter from %0d to %0d", from, to, trials, low,
               high);
    return gaps;
  endfunction

  // every lane one crossing late, every code 127
  task automatic test_step(int step);
    int low;
    int high;
    int gaps [2];
    real aims [2][16];
    reset_both();
    start_stream(2, 1, 1'b1);
    low = step == 3 ? 0 : 2 - step;
    high = step == 3 ? 3 : 2;
    if (step == 3) begin
      wait_cycle(crossing_cycle(20));
      write_control(3, -1);
    end
    wait_cycle(crossing_cycle(40));

    // group 0 lowers the offset and group 1 raises it back
    for (int target = SWEEP_FIRST_NS; target <= SWEEP_LAST_NS; target += 25) begin
      sweep_trial(low, 0, real'(target));
      sweep_trial(high, 1, real'(target));
    end
    for (int pass = 1; pass < SWEEP_PASSES; pass++) begin
      analyse_stream(int'(crossing_of(core_cycle)), 1'b0);
      gaps[0] = sweep_gaps(0, high, low, aims[0], 1'b0);
      gaps[1] = sweep_gaps(1, low, high, aims[1], 1'b0);
      if (gaps[0] == 0 && gaps[1] == 0)
        break;
      for (int i = 0; i < (gaps[0] > gaps[1] ? gaps[0] : gaps[1]); i++) begin
        sweep_trial(low, 0, i < gaps[0] ? aims[0][i] : 0.0);
        sweep_trial(high, 1, i < gaps[1] ? aims[1][i] : 0.0);
      end
    end

    analyse_stream(int'(crossing_of(core_cycle)), 1'b1);
    gaps[0] = sweep_gaps(0, high, low, aims[0], 1'b1);
    gaps[1] = sweep_gaps(1, low, high, aims[1], 1'b1);
    $display("step_%0d: %0d frames checked, %0d of event 2, %0d changes tested", step, frames_checked, resync_frames,
             write_count);
  endtask

  // changes at the ends of two natural orbits, with no restart
  task automatic test_wrap();
    int wraps [2] = '{ORBIT, 2 * ORBIT};
    int offsets [2] = '{1, 2};
    int shifts [2] = '{2, 4};
    int switch_counter;
    reset_both();
    start_stream(2, 1, 1'b1);
    for (int i = 0; i < 2; i++) begin
      wait_cycle(crossing_cycle(wraps[i]) + shifts[i] - 3);
      write_control(offsets[i], -1);
    end
    wait_cycle(crossing_cycle(2 * ORBIT + 40));
    analyse_stream(2 * ORBIT + 40, 1'b1);
    for (int w = 0; w < write_count; w++) begin
      if (write_switch[w] < 0)
        continue;
      switch_counter = counter[write_switch[w]];
      if (switch_counter > 8)
        fail($sformatf("CONTROL write %0d switched at counter %0d, not at the orbit wrap", w, switch_counter));
      else
        $display("offset %0d to %0d at the wrap of orbit %0d: switch at counter %0d", write_old[w], write_new[w], w + 1,
                 switch_counter);
    end
    $display("wrap: %0d frames checked, %0d of event 2, %0d changes tested", frames_checked, resync_frames,
             write_count);
  endtask

  initial begin
    #0.2;
    $display("stream test %s, core_clk %0.3f ns, hclk %0.3f ns", test_name, core_period, hclk_period);
    case (test_name)
      "restart": test_restart();
      "step_1": test_step(1);
      "step_2": test_step(2);
      "step_3": test_step(3);
      "wrap": test_wrap();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
