// Assertion on the test_mode multiplexers of the reset paths.
//
// The layout's constraints (constraints/tc_top.flow.sdc) take the paths that
// start at test_mode as false, inside core_clk. That holds if no change of
// test_mode ever launches a transition: this checker fails the simulation
// when test_mode changes while the two inputs of a test_mode multiplexer
// differ, since the multiplexer's output would then change with it.
// tc_bypass_binds.sv binds one checker to each of the three multiplexers in
// rtl/, which are the only readers of test_mode. The checker judges the RTL's
// function only: a hazard of the gates that a mapped multiplexer becomes is
// outside it.

package tc_bypass_check_pkg;
  int unsigned errors = 0;
endpackage

module tc_bypass_check #(
  parameter string MUX = ""
) (
  input logic test_mode,
  input logic bypass,  // the input that test_mode at 1 selects
  input logic normal   // the input that test_mode at 0 selects
);

  logic last = 1'bx;
  int unsigned changes = 0;

  // test_mode's first value, which may come without an event
  initial #0 if (last === 1'bx) last = test_mode;

  always @(test_mode) begin
    if ((last === 1'b0 || last === 1'b1) && (test_mode === 1'b0 || test_mode === 1'b1) && test_mode !== last) begin
      changes++;
      if (bypass !== normal) begin
        tc_bypass_check_pkg::errors++;
        $display("ERROR: test_mode changed to %b at time %0t while the inputs of %s differ (port side %b, register side %b)",
                 test_mode, $time, MUX, bypass, normal);
        $error("test_mode changed the output of %s", MUX);
      end
    end
    last = test_mode;
  end

  final
    $display("test_mode check: %s saw %0d changes of test_mode", MUX, changes);

endmodule
