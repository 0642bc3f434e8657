# Routing of kvg: global route, repair, fill and detailed route on M1 to M7

source flow/lib.tcl

# The port budgets count from the built tree, so the constraints are read with
# the tree marked as built.
set ::clock_tree_built 1
kvg_open_corners cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Layers
# Signals and clocks stay on M1 to M7, since M8 and M9 carry the supply mesh.
# M1 only reaches the cell pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global route
# It runs without -allow_congestion, so any overflow left stops the flow here.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
if {$port_reference_with_wires} {
  kvg_read_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
puts "global route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair on global routes
kvg_report_hold_ends $build_dir/reports/hold_ends_route.rpt
set setup_margin_route 0.0
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
kvg_repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "global route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
kvg_save global_route

# A layout that misses setup or hold by this much on global routes goes back to
# the tree or placement instead of into detailed routing.
set route_slack_floor -40.0
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side}
  if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst $side slack in: $text"
  }
  if {$slack < $route_slack_floor} {
    error "worst $side slack $slack ps on global routes is below $route_slack_floor ps"
  }
}

# Fill
# Decaps and plain fillers of both thresholds close every gap in the rows
# before detailed routing, so that every well is continuous and tapped and the
# router sees the decaps' own metal. The largest cells go first, which keeps
# the count of instances low.
filler_placement $filler_masters
global_connect
check_placement -verbose
kvg_save fill

# Detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/route_drc.rpt
kvg_save route
