module tc_frame_append
  import tc_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        phase,

  input  logic [16+CELLS+CODE_BITS*(MERGED+8)-1:0]    frame,
  input  logic [6:0]                                  frame_offset,
  input  logic                                        frame_valid,

  output logic [127:0]                                stream_word,
  output logic                                        frame_written
);

  localparam int FRAME_BITS = 16 + CELLS + CODE_BITS * (MERGED + 8);

  logic second_clk;

  tc_clock_gate u_gate_second (
    .clk       (core_clk),
    .enable    (phase),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // frame placed at its offset in three words
  logic [383:0] placed;

  assign placed = 384'({{(384 - FRAME_BITS){1'b0}}, frame} << frame_offset);

  // the third word carries into the first word of the next slot
  logic [127:0] carry;
  logic [127:0] slot_first;
  logic [127:0] slot_second;
  logic slot_valid;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
      slot_first <= '0;
      slot_second <= '0;
      slot_valid <= 1'b0;
    end else begin
      carry <= placed[383:256];
      slot_first <= carry | placed[127:0];
      slot_second <= placed[255:128];
      slot_valid <= frame_valid;
    end
  end

  // first word of a slot leaves at the end of the first cycle
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_word <= '0;
      frame_written <= 1'b0;
    end else begin
      stream_word <= phase ? slot_second : slot_first;
      frame_written <= !phase && slot_valid;
    end
  end

endmodule
