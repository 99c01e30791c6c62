source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts $cts(corners)
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# The tree is final here: a long-wire buffer that repair put on a clock net
# would sit outside its balance, so every clock net is left alone.
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "route: [llength $clock_nets] clock nets kept from repair"
with_test_enable_free {
  repair_design {*}[repair_design_options route]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $cts(hold_margin)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_groute

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route(end_iterations) -verbose 1
save_stage 5_route
