# Capacity held back on each layer for pin access, rails and via blockage.
# met1 carries the rails and met2 the pin stubs, so they keep the least.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met5

global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/route.guide
