# Layout tool hooks, sourced by flow/lib.tcl after its own procedures

# Hold repair
# The layout tool pads ends that already meet the hold margin unless told not
# to, which cost about 3,500 buffers on paths that needed none.
proc kvg_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair on extracted wires
# The tool's own routed repair extracts, repairs, routes again and keeps a
# round only where it gained, with the fill laid again around new cells.
proc kvg_routed_repair {setup_margin hold_margin} {
  global platform_dir route_bottom_layer route_top_layer
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
}

# Delays as sign-off's timer computes them
# The layout tool adds a delay where two inputs of one cell switch together,
# which sign-off's timer does not, so reports that are held to sign-off's
# figures turn it off.
proc kvg_signoff_delays {} {
  set ::sta_joint_inputs 0
}

# Optimization effort and the price of speed
# A grade may set optimization_effort (normal, high or top) and
# area_per_period (percent of area that 1% of the period is worth); the layout
# tool's defaults stand where it sets neither.
proc kvg_optimization_settings {} {
  if {[info exists ::optimization_effort]} {
    set_effort $::optimization_effort
  }
  if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
  }
}
