module tc_packer
  import tc_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        phase,

  input  logic [8*(CODE_BITS+ADDR_BITS)-1:0]          band_list,
  input  logic [4*COARSE_BITS-1:0]                    band_sum,
  input  logic [4:0]                                  band_count,
  input  logic [11:0]                                 band_event,
  input  logic [1:0]                                  band_resync,
  input  logic                                        band_fault,
  input  logic                                        band_valid,

  output logic [16+CELLS+CODE_BITS*(MERGED+8)-1:0]    frame,
  output logic [6:0]                                  frame_offset,
  output logic                                        frame_valid
);

  localparam int ENTRY_BITS = CODE_BITS + ADDR_BITS;
  localparam int HALF = MERGED / 2;
  localparam int SLOTS = MERGED + 8;
  localparam int FIELD_BITS = CODE_BITS * SLOTS;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  function automatic logic [ENERGY_BITS-1:0] code_value(logic [CODE_BITS-1:0] code);
    logic [3:0] exponent;
    logic [4:0] mantissa;
    exponent = code[8:5];
    mantissa = code[4:0];
    if (exponent == 4'd0) begin
      return ENERGY_BITS'(mantissa);
    end
    return ENERGY_BITS'({1'b1, mantissa}) << (exponent - 4'd1);
  endfunction

  function automatic logic [2:0] coarse_index(logic [3:0] column, logic high_rows);
    logic [1:0] region;
    case (column)
      4'd2, 4'd3, 4'd4:  region = 2'd1;
      4'd5, 4'd6, 4'd7:  region = 2'd2;
      4'd8, 4'd9, 4'd10: region = 2'd3;
      default:           region = 2'd0;
    endcase
    return {region, high_rows};
  endfunction

  function automatic logic [CODE_BITS-1:0] coarse_code(logic [ENERGY_BITS-1:0] value);
    logic [3:0] exponent;
    logic [4:0] mantissa;
    exponent = 4'd0;
    for (int position = 5; position < ENERGY_BITS; position++) begin
      if (value[position]) begin
        exponent = 4'(position - 4);
      end
    end
    if (exponent == 4'd0) begin
      mantissa = value[4:0];
    end else begin
      mantissa = 5'(value >> (exponent - 4'd1));
    end
    return {exponent, mantissa};
  endfunction

  // largest cell count that keeps the next offset within the limit
  function automatic logic [4:0] room(logic [6:0] offset, int limit);
    logic [4:0] cells;
    cells = 5'd0;
    for (int count = 1; count <= MERGED; count++) begin
      if (int'(offset) + 9 * count <= 120 + limit) begin
        cells = 5'(count);
      end
    end
    return cells;
  endfunction

  logic first_clk;
  logic second_clk;

  tc_clock_gate u_gate_first (
    .clk       (core_clk),
    .enable    (~phase),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  tc_clock_gate u_gate_second (
    .clk       (core_clk),
    .enable    (phase),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // band capture, ranks 1 to 8 first
  logic [HALF-1:0][ENTRY_BITS-1:0] low_list;
  logic [3:0][COARSE_BITS-1:0] low_sum;
  logic [4:0] low_count;
  logic [11:0] low_event;
  logic [1:0] low_resync;
  logic low_fault;
  logic low_valid;
  logic [HALF-1:0][ENTRY_BITS-1:0] high_list;
  logic [3:0][COARSE_BITS-1:0] high_sum;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_list <= '0;
      low_sum <= '0;
      low_count <= 5'd0;
      low_event <= '0;
      low_resync <= 2'd0;
      low_fault <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      low_list <= band_list;
      low_sum <= band_sum;
      low_count <= band_count;
      low_event <= band_event;
      low_resync <= band_resync;
      low_fault <= band_fault;
      low_valid <= band_valid;
    end
  end

  // loop terms that do not depend on the offset
  logic [4:0] loop_count;
  logic signed [9:0] loop_term;
  logic loop_next_resync;
  logic loop_later_resync;

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_list <= '0;
      high_sum <= '0;
      loop_count <= 5'd0;
      loop_term <= '0;
      loop_next_resync <= 1'b0;
      loop_later_resync <= 1'b0;
    end else begin
      high_list <= band_list;
      high_sum <= band_sum;
      loop_count <= low_count;
      loop_term <= 10'sd9 * $signed({5'd0, low_count}) - 10'sd120;
      loop_next_resync <= low_resync[0];
      loop_later_resync <= low_resync[1];
    end
  end

  // offset loop. The limits follow the frames that come before event 2's,
  // whatever their numbers, so that it starts at offset 0.
  logic [6:0] offset;
  logic [4:0] room_cells;
  logic signed [9:0] limit;
  logic signed [9:0] all_next;
  logic signed [9:0] room_next;
  logic fits;
  logic [4:0] cell_count;
  logic [6:0] next_offset;

  always_comb begin
    if (loop_next_resync) begin
      limit = 10'sd0;
      room_cells = room(offset, 0);
    end else if (loop_later_resync) begin
      limit = 10'sd120;
      room_cells = room(offset, 120);
    end else begin
      limit = 10'sd127;
      room_cells = room(offset, 127);
    end
    all_next = $signed({3'd0, offset}) + loop_term;
    room_next = $signed({3'd0, offset}) + 10'sd9 * $signed({5'd0, room_cells}) - 10'sd120;
    fits = all_next <= limit;
    if (fits) begin
      cell_count = loop_count;
      next_offset = all_next < 0 ? 7'd0 : all_next[6:0];
    end else begin
      cell_count = room_cells;
      next_offset = room_next < 0 ? 7'd0 : room_next[6:0];
    end
    if (!low_valid) begin
      next_offset = 7'd0;
    end
  end

  // frame contents once the count is known
  entry_t [MERGED-1:0] list;

  assign list = {high_list, low_list};

  entry_t [MERGED-1:0] pack_list;
  logic [MERGED-1:0][ENERGY_BITS-1:0] pack_value;
  logic [MERGED-1:0][2:0] pack_index;
  logic [7:0][COARSE_BITS-1:0] pack_sum;
  logic [4:0] pack_count;
  logic [6:0] pack_offset;
  logic [7:0] pack_event;
  logic pack_fault;
  logic pack_folded;
  logic pack_resync;
  logic pack_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 7'd0;
      pack_list <= '0;
      pack_value <= '0;
      pack_index <= '0;
      pack_sum <= '0;
      pack_count <= 5'd0;
      pack_offset <= 7'd0;
      pack_event <= 8'd0;
      pack_fault <= 1'b0;
      pack_folded <= 1'b0;
      pack_resync <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      offset <= next_offset;
      pack_list <= list;
      for (int rank = 0; rank < MERGED; rank++) begin
        pack_value[rank] <= code_value(list[rank][ENTRY_BITS-1:ADDR_BITS]);
        pack_index[rank] <= coarse_index(list[rank][5:2], list[rank][1]);
      end
      pack_sum <= {high_sum, low_sum};
      pack_count <= cell_count;
      pack_offset <= offset;
      pack_event <= low_event[7:0];
      pack_fault <= low_fault;
      pack_folded <= cell_count < loop_count;
      pack_resync <= low_event == 12'd2;
      pack_valid <= low_valid;
    end
  end

  // sent cells, map and address order
  logic [MERGED-1:0] sent;
  logic [CELLS-1:0] map;
  logic [MERGED-1:0][3:0] position;

  always_comb begin
    map = '0;
    for (int rank = 0; rank < MERGED; rank++) begin
      sent[rank] = 5'(rank) < pack_count;
      map = map | (sent[rank] ? CELLS'(1) << pack_list[rank][ADDR_BITS-1:0] : '0);
    end
    for (int rank = 0; rank < MERGED; rank++) begin
      position[rank] = 4'd0;
      for (int other = 0; other < MERGED; other++) begin
        if (other != rank) begin
          position[rank] = position[rank] + 4'(sent[other] && pack_list[other][ADDR_BITS-1:0] < pack_list[rank][ADDR_BITS-1:0]);
        end
      end
    end
  end

  // folding, sums 0 to 3 in the first cycle and 4 to 7 in the second
  logic [3:0][COARSE_BITS-1:0] fold_sum;

  always_comb begin
    for (int sum = 0; sum < 4; sum++) begin
      fold_sum[sum] = pack_sum[4 * phase + sum];
      for (int rank = 0; rank < MERGED; rank++) begin
        fold_sum[sum] = fold_sum[sum] + (!sent[rank] && pack_index[rank] == {phase, 2'(sum)} ? COARSE_BITS'(pack_value[rank]) : '0);
      end
    end
  end

  logic [CELLS-1:0] place_map;
  logic [MERGED-1:0][3:0] place_position;
  logic [3:0][COARSE_BITS-1:0] fold_low;

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_map <= '0;
      place_position <= '0;
      fold_low <= '0;
    end else begin
      place_map <= map;
      place_position <= position;
      fold_low <= fold_sum;
    end
  end

  // sent codes in address order
  logic [MERGED-1:0][CODE_BITS-1:0] slot_code;

  always_comb begin
    for (int slot = 0; slot < MERGED; slot++) begin
      slot_code[slot] = '0;
      for (int rank = 0; rank < MERGED; rank++) begin
        slot_code[slot] = slot_code[slot] | (sent[rank] && place_position[rank] == 4'(slot) ? pack_list[rank][ENTRY_BITS-1:ADDR_BITS] : '0);
      end
    end
  end

  // coarse codes, sums 0 to 3 in the second cycle and 4 to 7 in the first
  logic [3:0][COARSE_BITS-1:0] fold_high;
  logic [3:0][COARSE_BITS-1:0] coarse_input;
  logic [3:0][CODE_BITS-1:0] coarse_now;
  logic [3:0][CODE_BITS-1:0] coarse_low;

  always_comb begin
    coarse_input = phase ? fold_low : fold_high;
    for (int sum = 0; sum < 4; sum++) begin
      coarse_now[sum] = coarse_code(coarse_input[sum][COARSE_BITS-1:3]);
    end
  end

  logic [MERGED-1:0][CODE_BITS-1:0] build_slot;
  logic [CELLS-1:0] build_map;
  logic [15:0] build_header;
  logic [4:0] build_count;
  logic [6:0] build_offset;
  logic build_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_high <= '0;
      coarse_low <= '0;
      build_slot <= '0;
      build_map <= '0;
      build_header <= '0;
      build_count <= 5'd0;
      build_offset <= 7'd0;
      build_valid <= 1'b0;
    end else begin
      fold_high <= fold_sum;
      coarse_low <= coarse_now;
      build_slot <= slot_code;
      build_map <= place_map;
      build_header <= {pack_resync, pack_folded, pack_fault, pack_count, pack_event};
      build_count <= pack_count;
      build_offset <= pack_offset;
      build_valid <= pack_valid;
    end
  end

  // coarse codes follow the last sent code
  logic [FIELD_BITS-1:0] field;

  always_comb begin
    field = FIELD_BITS'({coarse_now, coarse_low});
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (build_count[bit_index]) begin
        field = field << (CODE_BITS << bit_index);
      end
    end
    field = field | FIELD_BITS'(build_slot);
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      frame_offset <= 7'd0;
      frame_valid <= 1'b0;
    end else begin
      frame <= build_valid ? {field, build_map, build_header} : '0;
      frame_offset <= build_valid ? build_offset : 7'd0;
      frame_valid <= build_valid;
    end
  end

endmodule
