# Static IR drop of the power grid with estimated power, at the typical corner

source flow/lib.tcl

kvg_open place typical
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Estimated power
# Each macro draws its Liberty power at the default activity behind its clock
# gate, plus the specification's own figure. The logic's estimate is shared out
# by cell area.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + [master_area $master]}]
  }
}
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set extra [expr {[$master getName] eq $ram_master ? $ram_extra_power_w : $queue_extra_power_w}]
    set power [expr {[lindex [sta::instance_power [sta::find_instance $name] $corner] 3] + $extra}]
    set macro_power [expr {$macro_power + $power}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set power 0.0
  } else {
    set power [expr {$logic_power_w * [master_area $master] / $logic_area}]
  }
  set_pdnsim_inst_power -inst $name -power $power
}
puts [format "power: macros %.1f mW, logic %.1f mW" [expr {1000 * $macro_power}] [expr {1000 * $logic_power_w}]]

# Drop per rail
file mkdir $build_dir/ir
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set channel [open $build_dir/ir/$net.vsrc w]
  foreach point [kvg_bump_points $net] {
    puts $channel "[lindex $point 0], [lindex $point 1], 1.6, [expr {$net eq "VDD" ? $supply_voltage : 0.0}]"
  }
  close $channel
  analyze_power_grid -net $net -vsrc $build_dir/ir/$net.vsrc -voltage_file $build_dir/ir/$net.voltage.csv
}
