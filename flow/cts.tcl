# Clock trees of kvg, the macro clock lead, and repair at the slow and fast corners

source flow/lib.tcl
source flow/scan.tcl

kvg_open_corners place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every switching port must meet a buffer before any logic, which synthesis
# does not give the ports that feed gates directly (the APB address decode, the
# reset gating of the valid outputs, the last flop of a scan chain, the clear
# pin of the reset synchronizer). Each such port gets a buffer at its pin, and
# the net between them is kept from repair, which would else take the buffer
# out again. Ports that meet only buffers and inverters keep their nets, which
# are kept from repair too, so that no later step hangs logic on them.
set port_buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    set_dont_touch [kvg_sta_net $net]
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [kvg_sta_net $net] -buffer_name $name -net_name $name -location $location
  } else {
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [list $port] -buffer_name $name -net_name $name -location $location
  }
  set_dont_touch [kvg_sta_net [$bterm getNet]]
  incr buffered
}
puts "port buffers: $buffered"
detailed_placement

# Clock wires
# The trees are estimated as M5, where their trunks are routed, instead of the
# platform's mean clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Trees
# One tree for clk from its pin at the south centre, with a subtree behind every
# clock gate, and one small tree for pclk from its pin in the north-west.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew $clock_max_skew
report_cts

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock lead
# Every SRAM is clocked ahead of the registers that drive and take its pins, so
# that its 50 ps hold needs no buffers and its read path gains the same time.
# The tree balances each macro against the registers, so while a macro leads
# too little its clock gate is fed from one level further up the tree, through
# a buffer that stands at the driver of that level. The buffer keeps the long
# wire to the gate off the tree, which would else slow the registers beside it,
# and is as strong as the tree's own, so that the gate sees a sharp edge.
# Where a step gave too much, a buffer goes in just ahead of the gate. Each
# round is measured on new estimates at the slow corner, and the fast corner
# follows (about 35 ps), which the clock report records.
set macro_lead 60.0
set lead_short 10.0
set lead_excess 15.0
set lead_tap_buffer BUFx12_ASAP7_75t_L
set lead_trim_buffer BUFx4_ASAP7_75t_L

proc kvg_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc kvg_cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {ENA SE}} {
      return $iterm
    }
  }
  return "NULL"
}

proc kvg_is_lead_buffer {inst} {
  return [string match lead_* [$inst getName]]
}

proc kvg_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The first cell ahead of a macro clock pin that belongs to the macro alone: its
# clock gate, or the first of the buffers put ahead of that gate.
proc kvg_lead_head {macro pin_name} {
  set net [[$macro findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set cell [[kvg_clock_driver $net] getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      break
    }
    set net [[kvg_cell_input $cell] getNet]
  }
  if {$net eq "NULL"} {
    error "the clock pin $pin_name of [$macro getName] has no clock gate ahead of it"
  }
  while {1} {
    set driver [kvg_clock_driver [[kvg_cell_input $cell] getNet]]
    if {$driver eq "NULL" || ![kvg_is_lead_buffer [$driver getInst]]} {
      return $cell
    }
    set cell [$driver getInst]
  }
}

# Feeds a clock gate, or the buffer put ahead of it, from one level further up
# the tree. The first step puts a tap buffer at the driver of the gate's net.
proc kvg_lead_step_up {head} {
  global lead_tap_buffer
  set input [kvg_cell_input $head]
  set input_sta [kvg_sta_pin [$head getName] [[$input getMTerm] getName]]
  if {![string match lead_tap_* [$head getName]]} {
    set driver [kvg_clock_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    set name lead_tap_[regsub -all {[^A-Za-z0-9]+} [$head getName] _]
    insert_buffer -buffer_cell $lead_tap_buffer -load_pins [list $input_sta] -buffer_name $name -net_name $name \
      -location [kvg_location [$driver getInst]]
    set head [[kvg_clock_driver [[kvg_cell_input $head] getNet]] getInst]
    set input [kvg_cell_input $head]
    set input_sta [kvg_sta_pin [$head getName] [[$input getMTerm] getName]]
  }
  set tap [$input getNet]
  set driver [kvg_clock_driver $tap]
  if {$driver eq "NULL"} {
    return ""
  }
  set upper [kvg_cell_input [$driver getInst]]
  if {$upper eq "NULL"} {
    return ""
  }
  disconnect_pin [kvg_sta_net $tap] $input_sta
  connect_pin [kvg_sta_net [$upper getNet]] $input_sta
  set upper_driver [kvg_clock_driver [$upper getNet]]
  if {$upper_driver ne "NULL"} {
    lassign [kvg_location [$upper_driver getInst]] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $head setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  return [[$upper getNet] getName]
}

# Puts a buffer in just ahead of a clock gate or its tap.
proc kvg_lead_trim {head} {
  global lead_trim_buffer
  set input [kvg_cell_input $head]
  set input_sta [kvg_sta_pin [$head getName] [[$input getMTerm] getName]]
  set name lead_trim_[regsub -all {[^A-Za-z0-9]+} [$head getName] _]
  insert_buffer -buffer_cell $lead_trim_buffer -load_pins [list $input_sta] -buffer_name $name -net_name $name \
    -location [kvg_location $head]
}

proc kvg_lead_round {macro} {
  global macro_lead lead_short lead_excess
  set registers [kvg_macro_registers $macro]
  if {![llength $registers]} {
    error "no register drives or takes the pins of [$macro getName]"
  }
  set target $macro_lead
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [kvg_clock_arrival [kvg_sta_pin $register CLK] slow]}]
  }
  set reference [expr {$total / [llength $registers]}]

  set changed 0
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk wclk rclk}} {
      continue
    }
    set lead [expr {$reference - [kvg_clock_arrival [kvg_sta_pin [$macro getName] [$mterm getName]] slow]}]
    set head [kvg_lead_head $macro [$mterm getName]]
    if {$lead < $target - $lead_short} {
      set upper [kvg_lead_step_up $head]
      if {$upper eq ""} {
        continue
      }
      puts [format "macro lead: %s/%s leads by %.1f ps, its gate is fed from %s" \
        [$macro getName] [$mterm getName] $lead $upper]
      incr changed
    } elseif {$lead > $target + $lead_excess} {
      kvg_lead_trim $head
      puts [format "macro lead: %s/%s leads by %.1f ps, a buffer goes in ahead of %s" \
        [$macro getName] [$mterm getName] $lead [$head getName]]
      incr changed
    }
  }
  return $changed
}

set block [ord::get_db_block]
set lead_rounds 8
for {set round 1} {$round <= $lead_rounds} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr changed [kvg_lead_round $inst]
    }
  }
  estimate_parasitics -placement
  puts "macro lead: round $round changed $changed clock paths"
  if {!$changed} {
    break
  }
}

# Port budgets against the built tree
kvg_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Input registers to the mean
# The AXI read data meets the fill input registers right behind the port
# buffers, and its hold budget counts from the mean clock arrival of the port
# registers. The tree taps the clock gates of those registers deep, so that
# they are clocked up to 27 ps after the mean at the fast corner, and every bit
# would need about 25 ps of hold buffers. While a slice's registers are clocked
# after the mean of all registers at the slow corner, its gate is fed from one
# level further up the tree. A lead beyond the mean was tried and only moved
# the hold misses to the paths from these registers to the fill stations.
set input_lead_rounds 4

proc kvg_mean_arrival {registers corner} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [kvg_clock_arrival [kvg_sta_pin $register CLK] $corner]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc kvg_gate_head {gate} {
  set head $gate
  while {1} {
    set driver [kvg_clock_driver [[kvg_cell_input $head] getNet]]
    if {$driver eq "NULL" || ![kvg_is_lead_buffer [$driver getInst]]} {
      return $head
    }
    set head [$driver getInst]
  }
}

set all_registers {}
set input_registers {}
foreach inst [$block getInsts] {
  # Spare flops stay clocked by a tie cell until a fix wires them, so they
  # have no clock arrival. They are the only registers kept from repair.
  if {![kvg_is_register $inst] || [$inst isDoNotTouch]} {
    continue
  }
  lappend all_registers [$inst getName]
  if {[regexp {^fill\.input_slice([0-3])\.} [$inst getName] -> slice]} {
    dict lappend input_registers $slice [$inst getName]
  }
}
for {set round 1} {$round <= $input_lead_rounds} {incr round} {
  set mean [kvg_mean_arrival $all_registers slow]
  set changed 0
  dict for {slice registers} $input_registers {
    set lead [expr {$mean - [kvg_mean_arrival $registers slow]}]
    set line [format "input registers: fill.input_slice%d leads the mean by %.1f ps at the slow corner" $slice $lead]
    if {$lead >= 0.0} {
      puts $line
      continue
    }
    set gate [$block findInst fill.input_slice$slice.clock_gate.gate]
    if {$gate eq "NULL"} {
      error "no clock gate fill.input_slice$slice.clock_gate.gate"
    }
    set upper [kvg_lead_step_up [kvg_gate_head $gate]]
    if {$upper ne ""} {
      puts "$line, its gate is fed from $upper"
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}

# Chains by clock leaf
scan_leaf_order
estimate_parasitics -placement

# Repair at both corners
kvg_report_hold_ends $build_dir/reports/hold_ends_cts.rpt
set setup_margin_cts 5.0
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
kvg_repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach corner $timing_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
source flow/clock_report.tcl

kvg_save cts
