# Reset-domain crossing fix of release 3.1, in metal only on the routed compact derivative

source flow/lib.tcl

if {![info exists ::env(ECO_HOOKS)]} {
  error "ECO_HOOKS names no file of layout tool hooks for the ECO"
}
source $::env(ECO_HOOKS)
set base_dir $::env(BASE_DIR)

# The derivative's flow read up to 4.7 ps more hold slack than sign-off, so the
# changed ends keep 5 ps on the flow's extraction.
set eco_hold_margin 5.0
set spare_budget 20

# Routed derivative
set ::clock_tree_built 1
kvg_read_corners
kvg_read_lefs
read_db $base_dir/final.odb
kvg_read_sdc
kvg_set_rc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every cell is locked, fill included
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
kvg_open_edits

# Netlist queries
# A register's cell is named after its RTL register, with the synthesis
# suffix after a dollar sign. Each query stops the run when the netlist is not
# as this script expects it.
proc eco_register {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "crossing eco: [llength $found] register cells for $name"
  }
  return [lindex $found 0]
}

proc eco_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$pattern\$*" [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "crossing eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "crossing eco: net [$net getName] has no driving cell"
}

proc eco_expect {inst pattern} {
  if {![regexp $pattern [[$inst getMaster] getName]]} {
    error "crossing eco: [$inst getName] is a [[$inst getMaster] getName], expected $pattern"
  }
  return $inst
}

# The input pin of a gate that a net reaches
proc eco_pin_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != 1} {
    error "crossing eco: [$inst getName] takes [$net getName] on [llength $pins] pins"
  }
  return [lindex $pins 0]
}

proc eco_other_input {inst pin} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    error "crossing eco: [$inst getName] has [llength $nets] other inputs than $pin"
  }
  return [lindex $nets 0]
}

# Whether a net carries another's value through the buffers and inverter
# pairs that repair put on it
proc eco_same_as {net target} {
  set inverted 0
  for {set level 0} {$level < 8} {incr level} {
    if {$net eq $target && !$inverted} {
      return 1
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [eco_driver $net]
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [eco_net $driver A]
  }
  return 0
}

# Reset polarity
# A net of a reset tree is traced back through buffers and inverters to its
# synchronizer's output flop, whose only output is QN. The result is 1 where
# the net carries rst_n itself and 0 where it carries the inverse.
proc eco_reset_polarity {net synchronizer} {
  set true 1
  for {set level 0} {$level < 16} {incr level} {
    set driver [eco_driver $net]
    set master [[$driver getMaster] getName]
    if {[string first "$synchronizer\$" [$driver getName]] == 0} {
      return [expr {!$true}]
    }
    if {[regexp {^INV} $master]} {
      set true [expr {!$true}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "crossing eco: [$net getName] is not on the reset tree of $synchronizer"
    }
    set net [eco_net $driver A]
  }
  error "crossing eco: [$net getName] is too deep in the reset tree of $synchronizer"
}

proc eco_check_reset {net synchronizer polarity} {
  if {[eco_reset_polarity $net $synchronizer] != $polarity} {
    error "crossing eco: [$net getName] has the wrong polarity of $synchronizer"
  }
}

# Spares
# A spare is free while its outputs drive nothing. Ties stay with their group
# and serve as constants for the pins that the fix takes off a reset.
set spares {}
set tie_groups {}
set file [open $base_dir/spares.tsv]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name master kind group group_x group_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "crossing eco: spare $name is not in the database"
  }
  if {$kind in {tielo tiehi}} {
    lappend tie_groups [list $kind [[$inst getFirstOutput] getNet] {*}[$inst getLocation]]
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $master $inst
  }
}
close $file

proc eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

# The middle of a list of cells
proc eco_middle {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set used {}
proc eco_take {master near} {
  global spares used
  lassign [eco_middle $near] x y
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    error "crossing eco: no free spare $master left"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $spares $master] {
    set distance [eco_distance $inst $x $y]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lappend used $best
  puts "crossing eco: [$best getName] ($master) taken, [expr {$best_distance / 1000.0}] um from its cells"
  return $best
}

# A new gate from a spare: PINS pairs input pins with nets, and its output
# drives a new net of the given name. NEAR lists the cells it serves.
proc eco_gate {master pins output name near} {
  set block [ord::get_db_block]
  set inst [eco_take $master $near]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block eco31_$name]
  [$inst findITerm $output] connect $net
  return $net
}

proc eco_move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# A pin tied to the constant of the nearest spare group
proc eco_tie {inst pin kind} {
  global tie_groups
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach group $tie_groups {
    lassign $group group_kind net group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$group_kind eq $kind && $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  eco_move $inst $pin $best
  puts "crossing eco: [$inst getName]/$pin tied to [$best getName]"
}

set changed_ends {}
proc eco_end {inst pin} {
  global changed_ends
  lappend changed_ends [list [$inst getName] $pin]
}

# Error report, held set without reset
# Each held bit's gate is an OAI22 that holds on A1 and loads on B1. A1 is the
# buffered OR of the inverse of send and the active-high core reset, a net that
# the pending set shares, so the held bits move to a buffer of the inverse of
# send alone. B1 comes from an OR whose one input is the reset's OR3, also used
# by the request, so that input is tied low.
set held_bits [concat [eco_registers event_sync.held_flags*] [eco_registers event_sync.held_overflow*] [eco_registers event_sync.held_index*]]
if {[llength $held_bits] != 24} {
  error "crossing eco: [llength $held_bits] held event bits, expected 24"
}
set held_gates {}
foreach register $held_bits {
  set gate [eco_expect [eco_driver [eco_net $register D]] {^OAI22}]
  if {![eco_same_as [eco_net $gate A2] [eco_net $register QN]]} {
    error "crossing eco: [$gate getName] does not hold [$register getName] on A2"
  }
  lappend held_gates $gate
  eco_end $register D
}
set hold_net [eco_net [lindex $held_gates 0] A1]
set load_net [eco_net [lindex $held_gates 0] B1]
foreach gate $held_gates {
  if {[eco_net $gate A1] ne $hold_net || [eco_net $gate B1] ne $load_net} {
    error "crossing eco: the held event bits do not share their hold and load nets"
  }
}

set hold_or [eco_expect [eco_driver [eco_net [eco_expect [eco_driver $hold_net] {^BUF}] A]] {^OR2}]
set reset_high [eco_net $hold_or B]
eco_check_reset $reset_high core_reset_sync.rst_n_out 0
set not_send [eco_net $hold_or A]
set held_hold [eco_gate BUFx4_ASAP7_75t_L [list A $not_send] Y held_hold [concat $held_gates [eco_driver $not_send]]]
foreach gate $held_gates {
  eco_move $gate A1 $held_hold
}

set load_or [eco_expect [eco_driver $load_net] {^OR2}]
set reset_or [eco_expect [eco_driver [eco_net $load_or B]] {^OR3}]
if {[eco_net $reset_or C] ne $reset_high} {
  error "crossing eco: [$reset_or getName] does not take the core reset on C"
}
eco_tie $load_or B tielo

# Counter copies, settle gating and held totals without reset
# The acknowledge's next state, buffered, also loads every held total (AO32
# A1), and an OA21 of acknowledge, request and reset holds them (B2). Both
# take the settle count, and the hold term loses the reset.
set settle_n [eco_net [eco_register event_sync.settle_count\[6\]] QN]
set request_n [eco_net [eco_register count_sync.request_synchronizer.q] QN]
set count_acknowledge [eco_register count_sync.acknowledge]
eco_end $count_acknowledge D
set load_buffer [eco_expect [eco_driver [eco_net $count_acknowledge D]] {^BUF}]
set load_nor [eco_expect [eco_driver [eco_net $load_buffer A]] {^NOR2}]
eco_pin_on $load_nor $request_n

set totals [concat [eco_registers count_sync.held_tiles_fetched*] [eco_registers count_sync.held_hits*]]
if {[llength $totals] != 64} {
  error "crossing eco: [llength $totals] held totals, expected 64"
}
set total_gates {}
foreach register $totals {
  set gate [eco_expect [eco_driver [eco_net $register D]] {^AO32}]
  if {[eco_net $gate A1] ne [eco_net $load_buffer Y]} {
    error "crossing eco: [$gate getName] does not load on the acknowledge's next state"
  }
  lappend total_gates $gate
  eco_end $register D
}
set total_hold [eco_net [lindex $total_gates 0] B2]
set hold_oa [eco_expect [eco_driver [eco_net [eco_expect [eco_driver $total_hold] {^BUF}] A]] {^OA21}]
set reset_true [eco_net $hold_oa B]
eco_check_reset $reset_true core_reset_sync.rst_n_out 1
if {[eco_net $hold_oa A2] ne $request_n} {
  error "crossing eco: [$hold_oa getName] does not take the request on A2"
}

set near [list $load_nor $hold_oa [eco_driver $settle_n]]
set requested [eco_gate NOR2xp33_ASAP7_75t_L [list A $request_n B $settle_n] Y count_requested $near]
set acknowledge_next [eco_gate AND2x2_ASAP7_75t_L [list A $requested B $reset_true] Y count_acknowledge_next [list $load_buffer $load_nor]]
eco_move $load_buffer A $acknowledge_next
set not_load [eco_gate NAND2xp5_ASAP7_75t_L [list A $requested B $reset_true] Y count_hold [list $hold_oa]]
eco_move $hold_oa A2 $not_load
eco_tie $hold_oa B tiehi

# Error report acknowledge
# Capture takes the request only while neither the acknowledge nor
# event_valid is high, and the acknowledge rises with event_valid and holds
# while the request stands.
set acknowledge [eco_register event_sync.acknowledge]
set event_valid [eco_register event_sync.event_valid]
set acknowledge_n [eco_net $acknowledge QN]
set event_valid_n [eco_net $event_valid QN]
set event_request_n [eco_net [eco_register event_sync.request_synchronizer.q] QN]
set valid_gate [eco_expect [eco_driver [eco_net $event_valid D]] {^AND2}]
set capture_net [eco_net $valid_gate A]
set capture_gate [eco_expect [eco_driver $capture_net] {^AND2}]
set acknowledge_gate [eco_expect [eco_driver [eco_net $acknowledge D]] {^AND2}]
set request_true [eco_net $capture_gate B]
if {[eco_net $capture_gate A] ne $acknowledge_n || [eco_net $acknowledge_gate A] ne $request_true} {
  error "crossing eco: the event capture is not AND2(acknowledge QN, request) as expected"
}
if {[eco_net [eco_expect [eco_driver $request_true] {^INV}] A] ne $event_request_n} {
  error "crossing eco: [$request_true getName] is not the inverse of the request synchronizer's QN"
}
eco_check_reset [eco_net $acknowledge_gate B] apb_reset_sync.rst_n_out 1

set idle [eco_gate AND2x2_ASAP7_75t_L [list A $acknowledge_n B $event_valid_n] Y event_idle [list $capture_gate $acknowledge $event_valid]]
eco_move $capture_gate A $idle
set answered [eco_gate NOR2xp33_ASAP7_75t_L [list A $event_request_n B $idle] Y event_answered [list $acknowledge_gate $capture_gate]]
eco_move $acknowledge_gate A $answered
eco_end $acknowledge D
foreach register [concat [list $event_valid] [eco_registers event_sync.event_flags*] [eco_registers event_sync.event_overflow*] [eco_registers event_sync.event_index*]] {
  eco_end $register D
}

# BASE cleared from the second edge of an APB reset
# The base bits load on a buffered AO32 whose A terms are the write and whose
# B terms both take the active-high APB reset. A new flop keeps that reset for
# one pclk edge: the B terms take its AND with the reset, and the write term
# takes the reset's inverse.
set base_bits [eco_registers apb.base*]
if {[llength $base_bits] != 28} {
  error "crossing eco: [llength $base_bits] BASE bits, expected 28"
}
set base_gate [eco_expect [eco_driver [eco_net [lindex $base_bits 0] D]] {^AO32}]
set select_gate [eco_expect [eco_driver [eco_net [eco_expect [eco_driver [eco_net $base_gate A1]] {^BUF}] A]] {^AO32}]
set apb_reset_high [eco_net $select_gate B1]
if {[eco_net $select_gate B2] ne $apb_reset_high} {
  error "crossing eco: [$select_gate getName] does not take the APB reset on both B pins"
}
eco_check_reset $apb_reset_high apb_reset_sync.rst_n_out 0
set apb_reset_true [eco_net $base_gate A3]
eco_check_reset $apb_reset_true apb_reset_sync.rst_n_out 1
if {[eco_net $select_gate A3] ne [eco_net [eco_register apb.enable] QN]} {
  error "crossing eco: [$select_gate getName] does not take the enable on A3"
}
foreach register $base_bits {
  eco_end $register D
}

# The new flop hangs from the nearest leaf of pclk that no clock gate lies
# above, and joins the chain of the first BASE bit right behind it.
set chain_source [lindex $base_bits 0]
set reset_flop [eco_take SDFHx1_ASAP7_75t_L [list $select_gate $chain_source]]
[$reset_flop findITerm D] connect $apb_reset_high
[$reset_flop findITerm SE] connect [eco_net $chain_source SE]
set reset_seen_n [odb::dbNet_create $block eco31_reset_seen_n]
[$reset_flop findITerm QN] connect $reset_seen_n
eco_end $reset_flop D
eco_end $reset_flop SI

set clock_root [eco_net $chain_source CLK]
while {![llength [$clock_root getBTerms]]} {
  set clock_root [eco_net [eco_expect [eco_driver $clock_root] {^(BUF|INV|HB)}] A]
}
set best_leaf ""
set best_distance 1e18
lassign [$reset_flop getLocation] flop_x flop_y
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set up $net
  set leaf_driver ""
  while {![llength [$up getBTerms]]} {
    set up_driver [eco_driver $up]
    if {![regexp {^(BUF|INV|HB)} [[$up_driver getMaster] getName]]} {
      break
    }
    if {$leaf_driver eq ""} {
      set leaf_driver $up_driver
    }
    set up [eco_net $up_driver A]
  }
  if {$up eq $clock_root && $leaf_driver ne ""} {
    set distance [eco_distance $leaf_driver $flop_x $flop_y]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $net
    }
  }
}
if {$best_leaf eq ""} {
  error "crossing eco: no ungated leaf of [$clock_root getName]"
}
[$reset_flop findITerm CLK] connect $best_leaf
puts "crossing eco: [$reset_flop getName] on [$best_leaf getName]"

set clear [eco_gate NOR2xp33_ASAP7_75t_L [list A $apb_reset_true B $reset_seen_n] Y base_clear [list $select_gate $reset_flop]]
eco_move $select_gate B1 $clear
eco_move $select_gate B2 $clear
set write_enable [eco_gate AND2x2_ASAP7_75t_L [list A [eco_net $select_gate A3] B $apb_reset_true] Y base_write_enable [list $select_gate]]
eco_move $select_gate A3 $write_enable

# Scan chain through the new flop
# The scan load of the first BASE bit, the next flop or a buffer in front of
# it, moves behind the new flop.
proc eco_scan_load {iterm} {
  set inst [$iterm getInst]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal] && ![eco_scan_load $load]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set source_n [eco_net $chain_source QN]
set scan_loads {}
foreach iterm [$source_n getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $reset_flop && [eco_scan_load $iterm]} {
    lappend scan_loads $iterm
  }
}
if {[llength $scan_loads] != 1} {
  error "crossing eco: [$chain_source getName] has [llength $scan_loads] scan loads, expected one"
}
set chain_next [lindex $scan_loads 0]
$chain_next disconnect
$chain_next connect $reset_seen_n
[$reset_flop findITerm SI] connect $source_n
eco_end [$chain_next getInst] [[$chain_next getMTerm] getName]

if {[llength $used] > $spare_budget} {
  error "crossing eco: the fix takes [llength $used] spares, more than the budget of $spare_budget"
}

# Route the fix
foreach inst $used {
  $inst setDoNotTouch 1
}
set edit_result [kvg_finish_edits [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/metal_drc.rpt]]
puts "crossing eco: routed: $edit_result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Base layers
# No cell may be added, removed, moved, resized or turned.
set changed {}
set now_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now_names $name 1
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_places $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_places $name] ne $place} {
    lappend changed "changed $name [dict get $start_places $name] -> $place"
  }
}
dict for {name place} $start_places {
  if {![dict exists $now_names $name]} {
    lappend changed "removed $name"
  }
}

# Report and spare list
set out [open $build_dir/reports/metal_changes.txt w]
puts $out "spares taken: [llength $used]"
set by_master {}
foreach inst $used {
  dict incr by_master [[$inst getMaster] getName]
}
dict for {master count} $by_master {
  puts $out "  $master $count"
}
set left 0
dict for {master list} $spares {
  incr left [llength $list]
}
puts $out "spares left: $left"
puts $out "held event bits moved to eco31_held_hold: [llength $held_gates]"
puts $out "new flop [$reset_flop getName] on [$best_leaf getName], after [$chain_source getName] in its chain"
puts $out "base layer changes: [llength $changed]"
foreach line $changed {
  puts $out "  $line"
}
close $out
puts [exec cat $build_dir/reports/metal_changes.txt]
if {[llength $changed]} {
  error "crossing eco: the fix changed the base layers (see $build_dir/reports/metal_changes.txt)"
}

set out [open $build_dir/spares_used.tsv w]
puts $out "# spare\tmaster\tserves"
foreach inst $used {
  set serves [expr {$inst eq $reset_flop ? "apb.reset_seen" : "gate"}]
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$serves"
}
close $out

# Chain list
set file [open $base_dir/scan_chains.txt]
set lines [split [string trim [read $file]] \n]
close $file
set out [open $build_dir/scan_chains.txt w]
set shift 0
set chain_of_source ""
foreach line $lines {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> chain position name]} {
    error "crossing eco: unread line of the chain list: $line"
  }
  if {$chain eq $chain_of_source} {
    set position [expr {$position + $shift}]
  }
  puts $out "$chain $position $name"
  if {$name eq [$chain_source getName]} {
    set chain_of_source $chain
    puts $out "$chain [expr {$position + 1}] [$reset_flop getName]"
    set shift 1
  }
}
close $out
if {$chain_of_source eq ""} {
  error "crossing eco: [$chain_source getName] is on no chain of the list"
}

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the crossing fix"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set short {}
set out [open $build_dir/reports/metal_ends.txt w]
puts $out [format "%-56s %10s %10s" end "setup SS" "hold FF"]
foreach end [lsort -unique $changed_ends] {
  lassign $end name pin
  set sta_pin [kvg_sta_pin $name $pin]
  set setup [get_property [lindex [find_timing_paths -to $sta_pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $sta_pin -path_delay min -scenes fast] 0] slack]
  puts $out [format "%-56s %10.1f %10.1f" $name/$pin $setup $hold]
  if {$setup < $setup_margin || $hold < $eco_hold_margin} {
    lappend short "$name/$pin (setup $setup, hold $hold)"
  }
}
close $out
puts [exec cat $build_dir/reports/metal_ends.txt]
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
set clock_stage final
source flow/clock_report.tcl
if {[llength $short]} {
  error "crossing eco: [llength $short] changed ends below the margins: [join [lrange $short 0 4] {; }]"
}
