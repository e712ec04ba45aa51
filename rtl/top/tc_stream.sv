module tc_stream
  import tc_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               phase,

  input  logic                               event_valid,
  input  logic [11:0]                        event_number,
  input  logic [1:0]                         event_resync,
  input  logic [4*TOP_K*ADDR_BITS-1:0]       rank_addr,
  input  logic [4*TOP_K*CODE_BITS-1:0]       rank_code,
  input  logic [3:0]                         rank_fault,
  input  logic [8*COARSE_BITS-1:0]           coarse_sum,

  output logic [127:0]                       out_lane,
  output logic                               buffer_ready,
  output logic                               frame_written
);

  localparam int FRAME_BITS = 16 + CELLS + CODE_BITS * (MERGED + 8);

  // band from the merge to the packer
  logic [8*(CODE_BITS+ADDR_BITS)-1:0] band_list;
  logic [4*COARSE_BITS-1:0] band_sum;
  logic [4:0] band_count;
  logic [11:0] band_event;
  logic [1:0] band_resync;
  logic band_fault;
  logic band_valid;

  tc_merge u_merge (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .event_valid  (event_valid),
    .event_number (event_number),
    .event_resync (event_resync),
    .rank_addr    (rank_addr),
    .rank_code    (rank_code),
    .rank_fault   (rank_fault),
    .coarse_sum   (coarse_sum),
    .band_list    (band_list),
    .band_sum     (band_sum),
    .band_count   (band_count),
    .band_event   (band_event),
    .band_resync  (band_resync),
    .band_fault   (band_fault),
    .band_valid   (band_valid)
  );

  logic [FRAME_BITS-1:0] frame;
  logic [6:0] frame_offset;
  logic frame_valid;

  tc_packer u_packer (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .band_list    (band_list),
    .band_sum     (band_sum),
    .band_count   (band_count),
    .band_event   (band_event),
    .band_resync  (band_resync),
    .band_fault   (band_fault),
    .band_valid   (band_valid),
    .frame        (frame),
    .frame_offset (frame_offset),
    .frame_valid  (frame_valid)
  );

  logic [127:0] stream_word;

  tc_frame_append u_append (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .frame         (frame),
    .frame_offset  (frame_offset),
    .frame_valid   (frame_valid),
    .stream_word   (stream_word),
    .frame_written (frame_written)
  );

  tc_buffer u_buffer (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .stream_word  (stream_word),
    .out_lane     (out_lane),
    .buffer_ready (buffer_ready)
  );

endmodule
