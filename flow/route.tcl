set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
file mkdir $build/route

# global route
# Without -allow_congestion the global route stops on any overflow, so the steps below see none.
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
read_budgets
puts [format "global route: setup wns %.1f tns %.1f, hold wns %.1f" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# repair on global routes
global_route -start_incremental
read_budgets $input_setup_margin
defer_input_hold
repair_design
repair_timing -setup
repair_hold $hold_margin
resume_input_hold
read_budgets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
if {[llength [unbuffered_ports]]} {
  error "ports without a buffer: [unbuffered_ports]"
}

# judgement before detailed routing
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set figures [format "global route repaired: setup wns %.1f tns %.1f, hold wns %.1f" \
  $setup_slack [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $figures
report_checks -path_delay max -fields {fanout capacitance slew} > $build/route/global_setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $build/route/global_hold.rpt
save_stage global_route
if {$setup_slack < $route_entry_slack} {
  error "setup slack $setup_slack ps at global route is below $route_entry_slack ps, so detailed routing does not start"
}

# antennas
# The kit has no antenna rules, so this finds nothing today, and it stays for a technology that has them.
if {[check_antennas] > 0} {
  repair_antennas
}

# detailed route
detailed_route -output_drc $build/route/drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage route

# extracted timing
# The database and DEF are written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/$top.spef
read_spef $build/route/$top.spef
read_budgets
report_checks -path_delay max -fields {fanout capacitance slew} > $build/route/setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $build/route/hold.rpt
puts [format "routed: setup wns %.1f tns %.1f, hold wns %.1f" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
