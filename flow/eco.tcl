# Timing ECO of kvg on the routed database, with the wires extracted

source flow/lib.tcl

set ::clock_tree_built 1
kvg_open_corners route
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Before the ECO
kvg_extract route
if {$port_reference_with_wires} {
  kvg_read_sdc
  set_propagated_clock [all_clocks]
  kvg_extract route
}
puts "extracted: after detailed route"
report_worst_slack -max
report_worst_slack -min
kvg_report_hold_ends $build_dir/reports/hold_ends_eco.rpt

# Repair
# Only ends under the flow's margins are repaired, and each new cell is routed
# and extracted before the round is kept.
set cells_before [llength [[ord::get_db_block] getInsts]]
kvg_routed_repair $setup_margin $hold_margin
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added, fill included"
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing to repair
# and only confirms that.
set antenna_violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "antenna violations: $antenna_violations"

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
set clock_stage final
source flow/clock_report.tcl
