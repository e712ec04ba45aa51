module tc_edge_check #(
  parameter string SIGNAL = "",
  parameter string CLOCK = ""
) (
  input logic clk,
  input logic reset_n,
  input logic test_mode,
  input logic watched
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime edge_time = -1.0;
  realtime mode_time = -1.0;
  logic last = 1'bx;
  int unsigned changes = 0;
  int unsigned errors = 0;

  always @(posedge clk)
    edge_time = $realtime;

  always @(test_mode)
    mode_time = $realtime;

  // a change is judged after a #0, so that a clock edge of the same time
  // step counts even where its process runs after the change. A change
  // while the domain's own reset is asserted is not judged, because that
  // reset clears every flop of the domain between edges anyway.
  task automatic judge(logic value);
    #0;
    if (test_mode === 1'b0 && mode_time != $realtime && reset_n === 1'b1) begin
      changes++;
      if (edge_time != $realtime) begin
        errors++;
        $display("ERROR: %s changed to %b at %0.3f ns between rising edges of %s", SIGNAL, value, $realtime, CLOCK);
        $error("%s changed between edges of %s", SIGNAL, CLOCK);
      end
    end
  endtask

  always @(watched) begin
    if ((last === 1'b0 || last === 1'b1) && (watched === 1'b0 || watched === 1'b1) && watched !== last)
      fork
        judge(watched);
      join_none
    last = watched;
  end

  // the bench prints its verdict before this block runs, so a failing
  // checker adds its own BENCH FAIL line for the rules that read it.
  final begin
    $display("reset edge check: %s judged %0d changes, %0d between edges of %s", SIGNAL, changes, errors, CLOCK);
    if (errors != 0)
      $display("BENCH FAIL");
  end

endmodule
