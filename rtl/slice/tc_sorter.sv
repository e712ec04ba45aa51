module tc_sorter
  import tc_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  first_cycle,
  input  logic                                  bx_phase,
  input  logic [1:0]                            slice_id,
  input  logic [SLICE_CELLS-1:0][CODE_BITS-1:0] code,
  output logic [SLICE_CELLS-1:0]                forwarded,
  output logic [TOP_K*ADDR_BITS-1:0]            rank_addr,
  output logic [TOP_K*CODE_BITS-1:0]            rank_code
);

  logic                                  rank_clk;
  logic                                  list_clk;
  logic [SLICE_CELLS-1:0]                wins [SLICE_CELLS];
  logic [SLICE_CELLS-1:0]                ahead [SLICE_CELLS];
  logic [3:0]                            count [SLICE_CELLS];
  logic [3:0]                            position [SLICE_CELLS];
  logic [3:0]                            first_column;
  logic [SLICE_CELLS-1:0][ADDR_BITS-1:0] address;
  logic [TOP_K*ADDR_BITS-1:0]            list_addr;
  logic [TOP_K*CODE_BITS-1:0]            list_code;
  logic [TOP_K*ADDR_BITS-1:0]            selected_addr;
  logic [TOP_K*CODE_BITS-1:0]            selected_code;

  // pairwise keys, the lower address wins a tie
  always_comb begin
    for (int i = 0; i < SLICE_CELLS; i++) begin
      for (int j = 0; j < SLICE_CELLS; j++) begin
        wins[i][j] = i < j && code[i] >= code[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLICE_CELLS; i++) begin
      for (int j = 0; j < SLICE_CELLS; j++) begin
        if (j < i) begin
          ahead[i][j] = wins[j][i];
        end else if (j > i) begin
          ahead[i][j] = !wins[i][j];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // rank of each cell
  always_comb begin
    for (int i = 0; i < SLICE_CELLS; i++) begin
      count[i] = '0;
      for (int j = 0; j < SLICE_CELLS; j++) begin
        count[i] = count[i] + 4'(ahead[i][j]);
      end
    end
  end

  tc_clock_gate u_rank_gate (
    .clk       (core_clk),
    .enable    (first_cycle),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '{default: '0};
      forwarded <= '0;
    end else begin
      for (int i = 0; i < SLICE_CELLS; i++) begin
        position[i] <= count[i];
        forwarded[i] <= count[i] < 4'(TOP_K);
      end
    end
  end

  // global cell addresses
  assign first_column = 4'(slice_id) * 4'd3;

  always_comb begin
    for (int i = 0; i < SLICE_CELLS; i++) begin
      address[i] = {first_column + 4'(i / 4), 2'(i % 4)};
    end
  end

  // select by rank
  always_comb begin
    selected_addr = '0;
    selected_code = '0;
    for (int rank = 0; rank < TOP_K; rank++) begin
      for (int i = 0; i < SLICE_CELLS; i++) begin
        if (position[i] == 4'(rank)) begin
          selected_addr[ADDR_BITS*rank +: ADDR_BITS] = selected_addr[ADDR_BITS*rank +: ADDR_BITS] | address[i];
          selected_code[CODE_BITS*rank +: CODE_BITS] = selected_code[CODE_BITS*rank +: CODE_BITS] | code[i];
        end
      end
    end
  end

  // the list is held one more crossing to meet the slice latency
  tc_clock_gate u_list_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_addr <= '0;
      list_code <= '0;
      rank_addr <= '0;
      rank_code <= '0;
    end else begin
      list_addr <= selected_addr;
      list_code <= selected_code;
      rank_addr <= list_addr;
      rank_code <= list_code;
    end
  end

endmodule
