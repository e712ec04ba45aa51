// One test_mode checker on each test_mode multiplexer of rtl/
// (tc_bypass_check.sv).
bind tc_core_reset tc_bypass_check #(.MUX("tc_core_reset rst_n")) u_bypass_check (
  .test_mode (test_mode), .bypass (core_rst_n), .normal (root));
bind tc_bridge_ahb tc_bypass_check #(.MUX("tc_bridge_ahb core_ready")) u_bypass_check (
  .test_mode (test_mode), .bypass (core_rst_n), .normal (core_synced));
bind tc_bridge_core tc_bypass_check #(.MUX("tc_bridge_core ahb_up")) u_bypass_check (
  .test_mode (test_mode), .bypass (hresetn), .normal (ahb_released));
