localparam int MAX_CROSSINGS = 8192;
localparam int MAX_WORDS = 2 * MAX_CROSSINGS;
localparam int MAX_CONFIG = 512;
localparam int LATENCY_MARGIN = 400;
localparam int ORBIT = 3564;
localparam int STATUS_LEAD = 64;

// case contents
string case_name = "";
int case_crossings = 0;
int case_words = 0;
int case_offset = 0;
int case_config = 0;
logic [31:0] case_info [0:3];
logic [383:0] case_lanes [0:MAX_CROSSINGS-1];
logic [127:0] case_stream [0:MAX_WORDS-1];
logic [31:0] case_status [0:3];
logic [31:0] case_config_pairs [0:2*MAX_CONFIG-1];
logic [11:0] config_addr [0:MAX_CONFIG-1];
logic [31:0] config_data [0:MAX_CONFIG-1];

// player and recorder, in core cycles
longint core_cycle = 0;
longint release_cycle = 0;
logic core_low_seen = 1'b1;
logic play_on = 1'b0;
longint play_t0 = 0;
longint late_bcr_cycle = -1;
longint extra_bcr_cycle = -1;
logic record_on = 1'b0;
int record_length = 0;
logic [127:0] observed [0:MAX_WORDS+LATENCY_MARGIN+7];
logic idle_check = 1'b0;
int idle_errors = 0;
int measured_latency = -1;
int frames_decoded = 0;

always @(posedge core_clk) begin
  longint cycle;
  longint index;
  cycle = core_cycle + 1;
  core_cycle <= cycle;

  if (!core_rst_n) begin
    core_low_seen = 1'b1;
  end else if (core_low_seen) begin
    core_low_seen = 1'b0;
    release_cycle = cycle;
  end

  // out_lane as it stood in the cycle that ends here
  index = cycle - 1 - play_t0;
  if (record_on && index >= 0 && index < record_length)
    observed[index] = out_lane;
  if (idle_check && out_lane !== 128'h0) begin
    if (idle_errors < 4)
      fail($sformatf("out_lane is %032h in cycle %0d while it must be idle", out_lane, cycle - 1));
    idle_errors++;
  end

  index = cycle - play_t0;
  if (play_on && index >= 0 && index < 2 * case_crossings)
    in_lane <= case_lanes[index / 2];
  else
    in_lane <= '0;
  fast_bcr <= (play_on && index == 0) || cycle == late_bcr_cycle || cycle == extra_bcr_cycle;
end

task automatic core_cycles(int count);
  repeat (count) @(posedge core_clk);
endtask

task automatic wait_cycle(longint cycle);
  wait (core_cycle >= cycle);
endtask

function automatic bit readable(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

task automatic load_case(string name);
  string folder;
  folder = {cases_folder, "/", name};
  case_name = name;
  if (!readable({folder, "/info.hex"})) begin
    fail($sformatf("case %s has no info.hex in %s", name, cases_folder));
    finish_run();
  end
  $readmemh({folder, "/info.hex"}, case_info);
  case_crossings = int'(case_info[0]);
  case_words = int'(case_info[1]);
  case_offset = int'(case_info[2]);
  case_config = int'(case_info[3]);
  if (case_crossings < 1 || case_crossings > MAX_CROSSINGS || case_words < 1 || case_words > MAX_WORDS
      || case_offset > 3 || case_config > MAX_CONFIG) begin
    fail($sformatf("case %s: info.hex gives %0d crossings, %0d words, offset %0d, %0d writes", name,
                   case_crossings, case_words, case_offset, case_config));
    finish_run();
  end
  $readmemh({folder, "/lanes.hex"}, case_lanes, 0, case_crossings - 1);
  $readmemh({folder, "/stream.hex"}, case_stream, 0, case_words - 1);
  $readmemh({folder, "/status.hex"}, case_status);

  // configuration writes, as address and data pairs or in two files
  if (case_config > 0) begin
    if (readable({folder, "/config.hex"})) begin
      $readmemh({folder, "/config.hex"}, case_config_pairs, 0, 2 * case_config - 1);
      for (int i = 0; i < case_config; i++) begin
        config_addr[i] = case_config_pairs[2 * i][11:0];
        config_data[i] = case_config_pairs[2 * i + 1];
      end
    end else begin
      $readmemh({folder, "/config_addr.hex"}, config_addr, 0, case_config - 1);
      $readmemh({folder, "/config_data.hex"}, config_data, 0, case_config - 1);
    end
  end
  $display("case %s: %0d crossings, %0d stream words, offset %0d, %0d configuration writes", name,
           case_crossings, case_words, case_offset, case_config);
endtask

// configuration of the loaded case, written back to back
task automatic configure_case();
  ahb_reply_t reply;
  bit control_written;
  control_written = 1'b0;
  ahb_clear_replies();
  for (int i = 0; i < case_config; i++) begin
    ahb_push(ahb_item(i == 0 ? NONSEQ : SEQ, 1'b1, WORD, config_addr[i], config_data[i], 1'b1, INCR));
    if (config_addr[i] == CONTROL_ADDR)
      control_written = 1'b1;
  end
  ahb_flush();
  for (int i = 0; i < case_config; i++) begin
    ahb_take(reply);
    if (reply.error || reply.aborted)
      fail($sformatf("configuration write %0d to 0x%03h was not accepted", i, config_addr[i]));
  end
  ahb_clear_replies();
  if (!control_written)
    write_reg(CONTROL_ADDR, case_offset);
  expect_reg(CONTROL_ADDR, case_offset, "CONTROL");
endtask

function automatic logic [31:0] configured_value(logic [11:0] addr);
  logic [31:0] value;
  value = reset_value(addr);
  for (int i = 0; i < case_config; i++)
    if (config_addr[i] == addr)
      value = config_data[i] & field_mask(addr);
  return value;
endfunction

// fast_bcr on the given phase of the core cycles counted from the reset release
function automatic longint bcr_cycle(int phase);
  longint cycle;
  cycle = core_cycle + 8;
  cycle = cycle + ((phase - (cycle - release_cycle)) % 4 + 4) % 4;
  return cycle;
endfunction

task automatic start_case(int phase);
  play_t0 = bcr_cycle(phase);
  record_length = 2 * case_offset + LATENCY_MARGIN + case_words;
  record_on = 1'b1;
  play_on = 1'b1;
endtask

function automatic longint case_end_cycle();
  return play_t0 + record_length + 2;
endfunction

task automatic check_lane_status();
  logic [31:0] data;
  if (core_cycle > play_t0 + 2 * case_crossings)
    fail("LANE_STATUS was read after the lanes had ended");
  for (int s = 0; s < 4; s++) begin
    read_reg(LANE_STATUS_ADDR + 12'(4 * s), data);
    if (data !== case_status[s])
      fail($sformatf("LANE_STATUS%0d reads 0x%08h, expected 0x%08h", s, data, case_status[s]));
  end
endtask

task automatic status_near_end();
  int crossing;
  crossing = case_crossings > STATUS_LEAD ? case_crossings - STATUS_LEAD : 0;
  wait_cycle(play_t0 + 2 * crossing);
  check_lane_status();
endtask

task automatic finish_case(bit print_throughput = 1'b0);
  wait_cycle(case_end_cycle());
  play_on = 1'b0;
  record_on = 1'b0;
  late_bcr_cycle = -1;
  analyse_case();
  receive_frames(print_throughput);
endtask

task automatic play_case(int phase = 0, bit print_throughput = 1'b0);
  start_case(phase);
  status_near_end();
  finish_case(print_throughput);
endtask

// stream against the model, from the first nonzero word
task automatic analyse_case();
  int first_expected;
  int first_seen;
  int base;
  int mismatches;
  first_expected = -1;
  for (int k = 0; k < case_words && first_expected < 0; k++)
    if (case_stream[k] != 128'h0)
      first_expected = k;
  first_seen = -1;
  for (int j = 0; j < record_length && first_seen < 0; j++)
    if (observed[j] !== 128'h0)
      first_seen = j;
  if (first_expected < 0) begin
    fail($sformatf("case %s has no nonzero stream word, so the latency cannot be measured", case_name));
    return;
  end
  if (first_seen < 0) begin
    fail($sformatf("out_lane stayed idle for %0d cycles after fast_bcr", record_length));
    return;
  end

  measured_latency = first_seen - 2 * case_offset - first_expected;
  $display("FIGURE latency_cycles %0d", measured_latency);
  if (measured_latency != LATENCY_CYCLES)
    fail($sformatf("latency is %0d cycles, the bench expects %0d", measured_latency, LATENCY_CYCLES));
  if (measured_latency < 0) begin
    fail("out_lane left idle before the first word was due");
    return;
  end

  base = 2 * case_offset + measured_latency;
  mismatches = 0;
  for (int k = 0; k < case_words; k++) begin
    if (base + k >= record_length || observed[base + k] !== case_stream[k]) begin
      if (mismatches < 6)
        fail($sformatf("case %s word %0d (slot %0d) in cycle %0d: out_lane %032h, expected %032h", case_name, k,
                       k / 2, play_t0 + base + k, base + k < record_length ? observed[base + k] : 128'hx,
                       case_stream[k]));
      mismatches++;
    end
  end
  if (mismatches > 0)
    fail($sformatf("case %s: %0d of %0d stream words differ", case_name, mismatches, case_words));
  else
    $display("case %s: %0d stream words match, latency %0d cycles", case_name, case_words, measured_latency);
endtask

// frames decoded from out_lane, from slot 0 at offset 0 and each length from the header
task automatic receive_frames(bit print_throughput);
  logic [383:0] window;
  logic [383:0] frame;
  logic [15:0] header;
  int base;
  int offset;
  int next;
  int cells;
  int length;
  int slot;
  int event_number;
  int errors;
  longint first_cycle;
  longint last_cycle;
  real cycles_per_event;

  if (measured_latency < 0)
    return;
  base = 2 * case_offset + measured_latency;
  offset = 0;
  errors = 0;
  frames_decoded = 0;
  first_cycle = 0;
  last_cycle = 0;
  for (slot = 0; 2 * slot + 3 <= case_words && base + 2 * slot + 2 < record_length && errors < 4; slot++) begin
    window = {observed[base + 2 * slot + 2], observed[base + 2 * slot + 1], observed[base + 2 * slot]};
    frame = window >> offset;
    header = frame[15:0];
    cells = int'(header[12:8]);
    event_number = slot % ORBIT;
    length = 136 + 9 * cells;
    next = offset + length - 256;
    if (next < 0)
      next = 0;

    if (cells > 16 || $countones(frame[63:16]) != cells) begin
      fail($sformatf("frame in slot %0d: N is %0d and the map holds %0d cells", slot, cells,
                     $countones(frame[63:16])));
      errors++;
    end
    if (header[7:0] != 8'(event_number)) begin
      fail($sformatf("frame in slot %0d carries event %0d", slot, header[7:0]));
      errors++;
    end
    if (header[15] != (event_number == 2) || (header[15] && offset != 0)) begin
      fail($sformatf("frame in slot %0d at offset %0d has resync %0b", slot, offset, header[15]));
      errors++;
    end
    if (next > 127) begin
      fail($sformatf("frame in slot %0d at offset %0d with %0d cells overruns the next slot", slot, offset, cells));
      errors++;
    end
    if (offset + length < 256 && (window[255:0] >> (offset + length)) != 256'h0) begin
      fail($sformatf("bits after the frame in slot %0d are not zero", slot));
      errors++;
    end

    if (frames_decoded == 0)
      first_cycle = play_t0 + base + 2 * slot;
    last_cycle = play_t0 + base + 2 * slot;
    frames_decoded++;
    offset = next;
  end

  if (frames_decoded < 2) begin
    fail("the receiver decoded fewer than two frames");
    return;
  end
  cycles_per_event = real'(last_cycle - first_cycle) / real'(frames_decoded - 1);
  $display("receiver: %0d frames in cycles %0d to %0d", frames_decoded, first_cycle, last_cycle);
  if (print_throughput)
    $display("FIGURE cycles_per_event %0.3f", cycles_per_event);
  if (cycles_per_event != 2.0)
    fail($sformatf("the receiver found %0.3f cycles per event", cycles_per_event));
endtask
