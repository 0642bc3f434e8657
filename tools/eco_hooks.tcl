# Layout tool hooks of the functional ECO, sourced by flow/functional_eco.tcl

# Incremental place and route of a netlist edit
# The first call opens the tool's edit session before the edit. The second
# places the new cells, routes the changed nets, routes them in detail and
# closes the session, and returns the tool's figures of the edit.
proc kvg_open_edits {} {
  follow_edits
}

proc kvg_finish_edits {route_args} {
  global platform_dir
  set result [follow_edits -detailed -route_args $route_args \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
  global_route -end_incremental
  return $result
}
