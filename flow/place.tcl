# Placement of kvg at the slow corner, with ideal clocks

source flow/lib.tcl
source flow/scan.tcl

kvg_open pdn slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Pins and scan chains by location
global_placement -density $place_density -skip_io
kvg_place_pins
scan_stitch

# Timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port bands
# The bands only steer the port registers during placement. Later stages
# legalize around the tree and the hold buffers, and a register pushed a site
# past its band would then fail the placement check, so the bands end here.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Spare cells
# A grade that carries its spares from the start places the groups of the
# spare plan into free sites here, before the clock tree, and lists them.
set block [ord::get_db_block]
if {$spares_at_placement} {
  source flow/spare_plan.tcl
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  source flow/spare_groups.tcl
  spare_write_list $build_dir/spares.tsv
  check_placement -verbose
}

# Reports
set cells 0
set slvt 0
set std_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area_placed [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($std_area + $macro_area) / $core_area_placed}]
puts [format "placed: %d cells, %.1f um2 of standard cells, utilization %.1f%%, SLVT %.1f%% of cells" \
  $cells $std_area [expr {100 * $utilization}] [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_share_limit * $cells} {
  error "SLVT share [expr {100.0 * $slvt / $cells}]% is over [expr {100 * $slvt_share_limit}]%"
}

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

kvg_save place
write_verilog $build_dir/place.v
