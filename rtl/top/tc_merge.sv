module tc_merge
  import tc_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  phase,

  input  logic                                  event_valid,
  input  logic [11:0]                           event_number,
  input  logic [1:0]                            event_resync,
  input  logic [4*TOP_K*ADDR_BITS-1:0]          rank_addr,
  input  logic [4*TOP_K*CODE_BITS-1:0]          rank_code,
  input  logic [3:0]                            rank_fault,
  input  logic [8*COARSE_BITS-1:0]              coarse_sum,

  output logic [8*(CODE_BITS+ADDR_BITS)-1:0]    band_list,
  output logic [4*COARSE_BITS-1:0]              band_sum,
  output logic [4:0]                            band_count,
  output logic [11:0]                           band_event,
  output logic [1:0]                            band_resync,
  output logic                                  band_fault,
  output logic                                  band_valid
);

  localparam int ENTRY_BITS = CODE_BITS + ADDR_BITS;
  localparam int LIST = (TOP_K <= 8) ? 8 : 16;
  localparam int PAIR = 2 * LIST;
  localparam int PAIR_LEVELS = $clog2(PAIR);
  localparam int TAIL = PAIR - MERGED;
  localparam int FOLD = MERGED + 2 * TAIL;

  // an entry is {code, addr}
  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef entry_t [PAIR-1:0] pair_t;
  typedef entry_t [MERGED-1:0] merged_t;
  typedef entry_t [FOLD-1:0] fold_t;

  // padding ranks below every real cell, so it never reaches the list
  localparam entry_t PAD = {{CODE_BITS{1'b0}}, {ADDR_BITS{1'b1}}};

  function automatic logic ahead(entry_t first, entry_t second);
    logic [ENTRY_BITS-1:0] first_key;
    logic [ENTRY_BITS-1:0] second_key;
    first_key = {first[ENTRY_BITS-1:ADDR_BITS], ~first[ADDR_BITS-1:0]};
    second_key = {second[ENTRY_BITS-1:ADDR_BITS], ~second[ADDR_BITS-1:0]};
    return first_key > second_key;
  endfunction

  // odd-even merge of two sorted halves of a pair
  function automatic logic pair_exchange(int upper, int stride);
    int start;
    start = stride % LIST;
    return upper >= start && (upper - start) % (2 * stride) < stride && upper + stride < PAIR;
  endfunction

  function automatic pair_t merge_levels(pair_t list, int first_level, int last_level);
    entry_t held;
    int stride;
    for (int level = first_level; level <= last_level; level++) begin
      stride = LIST >> level;
      for (int upper = 0; upper < PAIR; upper++) begin
        if (pair_exchange(upper, stride) && ahead(list[upper + stride], list[upper])) begin
          held = list[upper];
          list[upper] = list[upper + stride];
          list[upper + stride] = held;
        end
      end
    end
    return list;
  endfunction

  // bitonic merge of the top half
  function automatic merged_t bitonic_levels(merged_t list, int first_level, int last_level);
    entry_t held;
    int stride;
    for (int level = first_level; level <= last_level; level++) begin
      stride = (MERGED / 2) >> level;
      for (int upper = 0; upper < MERGED; upper++) begin
        if ((upper & stride) == 0 && ahead(list[upper + stride], list[upper])) begin
          held = list[upper];
          list[upper] = list[upper + stride];
          list[upper + stride] = held;
        end
      end
    end
    return list;
  endfunction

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

  // slice lists
  pair_t [1:0] input_pair;
  logic [8*COARSE_BITS-1:0] input_sum;
  logic [11:0] input_event;
  logic [1:0] input_resync;
  logic input_fault;
  logic input_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pair <= '0;
      input_sum <= '0;
      input_event <= '0;
      input_resync <= '0;
      input_fault <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int rank = 0; rank < LIST; rank++) begin
          if (rank < TOP_K) begin
            input_pair[slice / 2][(slice % 2) * LIST + rank] <= {rank_code[(slice * TOP_K + rank) * CODE_BITS +: CODE_BITS], rank_addr[(slice * TOP_K + rank) * ADDR_BITS +: ADDR_BITS]};
          end else begin
            input_pair[slice / 2][(slice % 2) * LIST + rank] <= PAD;
          end
        end
      end
      input_sum <= coarse_sum;
      input_event <= event_number;
      input_resync <= event_resync;
      input_fault <= |rank_fault;
      input_valid <= event_valid;
    end
  end

  // pair merge, first levels
  pair_t [1:0] early_pair;
  logic [8*COARSE_BITS-1:0] early_sum;
  logic [11:0] early_event;
  logic [1:0] early_resync;
  logic early_fault;
  logic early_valid;

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_pair <= '0;
      early_sum <= '0;
      early_event <= '0;
      early_resync <= '0;
      early_fault <= 1'b0;
      early_valid <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        early_pair[side] <= merge_levels(input_pair[side], 0, PAIR_LEVELS - 3);
      end
      early_sum <= input_sum;
      early_event <= input_event;
      early_resync <= input_resync;
      early_fault <= input_fault;
      early_valid <= input_valid;
    end
  end

  // pair merge, last two levels
  pair_t [1:0] sorted_pair;
  logic [8*COARSE_BITS-1:0] sorted_sum;
  logic [11:0] sorted_event;
  logic [1:0] sorted_resync;
  logic sorted_fault;
  logic sorted_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_pair <= '0;
      sorted_sum <= '0;
      sorted_event <= '0;
      sorted_resync <= '0;
      sorted_fault <= 1'b0;
      sorted_valid <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        sorted_pair[side] <= merge_levels(early_pair[side], PAIR_LEVELS - 2, PAIR_LEVELS - 1);
      end
      sorted_sum <= early_sum;
      sorted_event <= early_event;
      sorted_resync <= early_resync;
      sorted_fault <= early_fault;
      sorted_valid <= early_valid;
    end
  end

  // top half of both pairs, and the candidates below it
  merged_t cleaned;
  fold_t cleaned_fold;

  always_comb begin
    for (int rank = 0; rank < MERGED; rank++) begin
      if (ahead(sorted_pair[1][MERGED - 1 - rank], sorted_pair[0][rank])) begin
        cleaned[rank] = sorted_pair[1][MERGED - 1 - rank];
        cleaned_fold[rank] = sorted_pair[0][rank];
      end else begin
        cleaned[rank] = sorted_pair[0][rank];
        cleaned_fold[rank] = sorted_pair[1][MERGED - 1 - rank];
      end
    end
    for (int rank = 0; rank < TAIL; rank++) begin
      cleaned_fold[MERGED + rank] = sorted_pair[0][MERGED + rank];
      cleaned_fold[MERGED + TAIL + rank] = sorted_pair[1][MERGED + rank];
    end
  end

  merged_t half_list;
  fold_t half_fold;
  logic [8*COARSE_BITS-1:0] half_sum;
  logic [11:0] half_event;
  logic [1:0] half_resync;
  logic half_fault;
  logic half_valid;

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_list <= '0;
      half_fold <= '0;
      half_sum <= '0;
      half_event <= '0;
      half_resync <= '0;
      half_fault <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      half_list <= bitonic_levels(cleaned, 0, 0);
      half_fold <= cleaned_fold;
      half_sum <= sorted_sum;
      half_event <= sorted_event;
      half_resync <= sorted_resync;
      half_fault <= sorted_fault;
      half_valid <= sorted_valid;
    end
  end

  // final order, and the value of each candidate below the list
  merged_t final_list;
  logic [FOLD-1:0][ENERGY_BITS-1:0] fold_value;
  logic [FOLD-1:0][2:0] fold_index;
  logic [8*COARSE_BITS-1:0] final_sum;
  logic [11:0] final_event;
  logic [1:0] final_resync;
  logic final_fault;
  logic final_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_list <= '0;
      fold_value <= '0;
      fold_index <= '0;
      final_sum <= '0;
      final_event <= '0;
      final_resync <= '0;
      final_fault <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      final_list <= bitonic_levels(half_list, 1, 2);
      for (int candidate = 0; candidate < FOLD; candidate++) begin
        fold_value[candidate] <= code_value(half_fold[candidate][ENTRY_BITS-1:ADDR_BITS]);
        fold_index[candidate] <= coarse_index(half_fold[candidate][5:2], half_fold[candidate][1]);
      end
      final_sum <= half_sum;
      final_event <= half_event;
      final_resync <= half_resync;
      final_fault <= half_fault;
      final_valid <= half_valid;
    end
  end

  // partial sums, sums 0 to 3 in the first cycle and 4 to 7 in the second
  logic [3:0][COARSE_BITS-1:0] partial_sum;

  always_comb begin
    for (int sum = 0; sum < 4; sum++) begin
      partial_sum[sum] = final_sum[(4 * phase + sum) * COARSE_BITS +: COARSE_BITS];
      for (int candidate = 0; candidate < FOLD; candidate++) begin
        partial_sum[sum] = partial_sum[sum] + (fold_index[candidate] == {phase, 2'(sum)} ? COARSE_BITS'(fold_value[candidate]) : '0);
      end
    end
  end

  // last level on the half that goes out, and the cells with a code
  entry_t [MERGED/2-1:0] band_half;
  entry_t held;
  logic [4:0] nonzero_count;

  always_comb begin
    band_half = phase ? final_list[MERGED-1:MERGED/2] : final_list[MERGED/2-1:0];
    held = '0;
    for (int upper = 0; upper < MERGED / 2; upper += 2) begin
      if (ahead(band_half[upper + 1], band_half[upper])) begin
        held = band_half[upper];
        band_half[upper] = band_half[upper + 1];
        band_half[upper + 1] = held;
      end
    end
    nonzero_count = 5'd0;
    for (int rank = 0; rank < MERGED; rank++) begin
      nonzero_count = nonzero_count + 5'(|final_list[rank][ENTRY_BITS-1:ADDR_BITS]);
    end
  end

  // band to the packer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_list <= '0;
      band_sum <= '0;
      band_count <= 5'd0;
      band_event <= '0;
      band_resync <= '0;
      band_fault <= 1'b0;
      band_valid <= 1'b0;
    end else begin
      band_list <= band_half;
      band_sum <= partial_sum;
      band_count <= nonzero_count;
      band_event <= final_event;
      band_resync <= final_resync;
      band_fault <= final_fault;
      band_valid <= final_valid;
    end
  end

endmodule
