# Global-route trial of the placed design, for the channel width

source flow/lib.tcl

kvg_open place slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -allow_congestion -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/route_trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
