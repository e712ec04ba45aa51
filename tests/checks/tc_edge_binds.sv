bind tc_bridge_core tc_edge_check #(.SIGNAL("tc_bridge_core ahb_up"), .CLOCK("core_clk")) u_edge_check (
  .clk (core_clk), .reset_n (rst_n), .test_mode (test_mode), .watched (ahb_up));
bind tc_bridge_ahb tc_edge_check #(.SIGNAL("tc_bridge_ahb core_ready"), .CLOCK("hclk")) u_edge_check (
  .clk (hclk), .reset_n (hresetn), .test_mode (test_mode), .watched (core_ready));
