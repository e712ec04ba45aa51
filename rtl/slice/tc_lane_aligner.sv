module tc_lane_aligner (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bx_phase,
  input  logic        first_cycle,
  input  logic [31:0] lane,
  input  logic [1:0]  reference,
  input  logic        clear_error,
  output logic [27:0] aligned,
  output logic        locked,
  output logic        delay_error,
  output logic [1:0]  delay,
  output logic [4:0]  slip
);

  logic        capture_clk;
  logic        state_clk;
  logic [31:0] current_word;
  logic [31:0] previous_word;
  logic [63:0] word_pair;
  logic [31:0] framed;
  logic        header_valid;
  logic [1:0]  header;
  logic        in_sequence;
  logic [1:0]  distance;
  logic [1:0]  run;
  logic [1:0]  miss;
  logic [1:0]  last_header;
  logic [27:0] line [4];
  logic        next_locked;
  logic [4:0]  next_slip;
  logic [1:0]  next_run;
  logic [1:0]  next_miss;
  logic [1:0]  next_last_header;
  logic [1:0]  next_delay;
  logic        error_event;
  logic        primed;

  // lane capture
  tc_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (bx_phase),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
      previous_word <= '0;
    end else begin
      current_word <= lane;
      previous_word <= current_word;
    end
  end

  // funnel and header
  assign word_pair = {previous_word, current_word} << slip;
  assign framed = 32'(word_pair >> 32);
  assign header_valid = framed[31:30] == 2'b10;
  assign header = framed[29:28];
  assign in_sequence = header == last_header + 2'd1;
  assign distance = header - reference;

  // hunt and lock
  always_comb begin
    next_locked = locked;
    next_slip = slip;
    next_run = run;
    next_miss = miss;
    next_last_header = last_header;
    if (!primed) begin
      next_locked = 1'b0;
    end else if (!locked) begin
      // a run that breaks moves the slip on, so a constant pattern that
      // looks like a header cannot hold the search
      if (header_valid && (run == 2'd0 || in_sequence)) begin
        next_run = run + 2'd1;
        next_last_header = header;
        if (run == 2'd3) begin
          next_locked = 1'b1;
          next_miss = 2'd0;
        end
      end else begin
        next_slip = slip + 5'd1;
        next_run = 2'd0;
      end
    end else if (header_valid && in_sequence) begin
      next_miss = 2'd0;
      next_last_header = header;
    end else begin
      next_miss = miss + 2'd1;
      next_last_header = last_header + 2'd1;
      if (miss == 2'd3) begin
        next_locked = 1'b0;
        next_run = 2'd0;
      end
    end
  end

  // delay against the reference
  always_comb begin
    next_delay = delay;
    error_event = 1'b0;
    if (primed && next_locked && header_valid) begin
      next_delay = distance;
      error_event = locked && distance != delay;
    end
  end

  // state and delay line, first updated in crossing 1 because in crossing 0
  // the funnel holds only one sampled word
  tc_clock_gate u_state_gate (
    .clk       (core_clk),
    .enable    (first_cycle),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slip <= '0;
      run <= '0;
      miss <= '0;
      last_header <= '0;
      delay <= '0;
      line <= '{default: '0};
      primed <= 1'b0;
    end else if (!primed) begin
      primed <= 1'b1;
    end else begin
      locked <= next_locked;
      slip <= next_slip;
      run <= next_run;
      miss <= next_miss;
      last_header <= next_last_header;
      delay <= next_delay;
      line[0] <= framed[27:0];
      line[1] <= line[0];
      line[2] <= line[1];
      line[3] <= line[2];
    end
  end

  // sticky delay error, set wins over clear
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_error <= 1'b0;
    end else if (first_cycle && error_event) begin
      delay_error <= 1'b1;
    end else if (clear_error) begin
      delay_error <= 1'b0;
    end
  end

  assign aligned = locked ? line[delay] : '0;

endmodule
