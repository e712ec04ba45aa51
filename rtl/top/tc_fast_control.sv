module tc_fast_control
  import tc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fast_bcr,
  input  logic [1:0]  offset,
  output logic        bx_phase,
  output logic        bcr,
  output logic        phase_set,
  output logic        bcr_error,
  output logic        orbit_error,
  output logic        event_valid,
  output logic [11:0] event_number,
  output logic [1:0]  event_resync
);

  localparam logic [11:0] LAST_CROSSING = 12'(ORBIT_CROSSINGS - 1);
  localparam logic [3:0] ELAPSED_FULL = 4'hf;

  logic        fast_bcr_q;
  logic        next_phase;
  logic        crossing_zero;
  logic        crossing_clk;
  logic [11:0] crossing;
  logic [11:0] next_crossing;
  logic [11:0] base;
  logic [3:0]  elapsed;
  logic [1:0]  offset_line [SLICE_CROSSINGS];
  logic [11:0] count_line [SLICE_CROSSINGS-1];
  logic [1:0]  event_offset;
  logic [12:0] back;
  logic [11:0] next_number;
  logic        next_valid;
  logic [1:0]  next_resync;

  // input register and phase
  assign next_phase = phase_set ? !bx_phase : fast_bcr;
  assign crossing_zero = phase_set && crossing == 12'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fast_bcr_q <= 1'b0;
      phase_set <= 1'b0;
      bx_phase <= 1'b0;
      bcr <= 1'b0;
    end else begin
      fast_bcr_q <= fast_bcr;
      phase_set <= phase_set || fast_bcr;
      bx_phase <= next_phase;
      bcr <= next_phase && (fast_bcr || crossing_zero);
    end
  end

  // fast_bcr_q is high with bx_phase for a fast_bcr in the first cycle of a
  // crossing, and without it for one in the second cycle
  assign bcr_error = fast_bcr_q && !bx_phase;

  // a fast_bcr in the first cycle that does not find crossing 0
  assign orbit_error = fast_bcr_q && bx_phase && crossing != 12'd0;

  // crossing counter
  assign next_crossing = fast_bcr_q ? 12'd1 : crossing == LAST_CROSSING ? 12'd0 : crossing + 12'd1;

  // event number and validity for the next crossing, from the counter of
  // its aligner pass, so that a restart leaves the events in flight alone
  assign base = fast_bcr_q ? 12'd0 : crossing;
  assign event_offset = offset_line[SLICE_CROSSINGS-1];
  assign back = {1'b0, count_line[SLICE_CROSSINGS-2]} - 13'd1 - {11'd0, event_offset};
  assign next_number = back[12] ? back[11:0] + 12'(ORBIT_CROSSINGS) : back[11:0];
  assign next_valid = elapsed >= 4'(SLICE_CROSSINGS) + {2'd0, event_offset};

  // whether the event one (bit 0) or two (bit 1) crossings behind is event 2.
  // Such an event is always valid, because the counter never runs ahead of
  // elapsed.
  assign next_resync[0] = count_line[SLICE_CROSSINGS-3] == 12'd3 + {10'd0, offset_line[SLICE_CROSSINGS-2]};
  assign next_resync[1] = count_line[SLICE_CROSSINGS-4] == 12'd3 + {10'd0, offset_line[SLICE_CROSSINGS-3]};

  // once per crossing, in its second cycle
  tc_clock_gate u_crossing_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (crossing_clk)
  );

  // count_line[i] holds the counter of an aligner pass and offset_line[i+1]
  // the offset that it used
  always_ff @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= 12'd0;
      elapsed <= 4'd0;
      offset_line <= '{default: 2'd0};
      count_line <= '{default: 12'd0};
      event_number <= 12'd0;
      event_valid <= 1'b0;
      event_resync <= 2'd0;
    end else begin
      crossing <= next_crossing;
      elapsed <= elapsed + 4'(elapsed != ELAPSED_FULL);
      offset_line[0] <= offset;
      for (int stage = 1; stage < SLICE_CROSSINGS; stage++) begin
        offset_line[stage] <= offset_line[stage-1];
      end
      count_line[0] <= base;
      for (int stage = 1; stage < SLICE_CROSSINGS - 1; stage++) begin
        count_line[stage] <= count_line[stage-1];
      end
      event_number <= next_number;
      event_valid <= next_valid;
      event_resync <= next_resync;
    end
  end

endmodule
