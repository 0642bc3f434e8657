# Reset-domain crossing fix of release 3.1, in metal only on the routed compact derivative

source flow/lib.tcl
source flow/eco_spares.tcl
set eco_name "crossing eco"
set eco_prefix eco31_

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
set start_places [eco_places]

# Every cell is locked, fill included
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
kvg_open_edits

eco_read_spares $base_dir/spares.tsv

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

set best_leaf [eco_clock_leaf $reset_flop $chain_source]

set clear [eco_gate NOR2xp33_ASAP7_75t_L [list A $apb_reset_true B $reset_seen_n] Y base_clear [list $select_gate $reset_flop]]
eco_move $select_gate B1 $clear
eco_move $select_gate B2 $clear
set write_enable [eco_gate AND2x2_ASAP7_75t_L [list A [eco_net $select_gate A3] B $apb_reset_true] Y base_write_enable [list $select_gate]]
eco_move $select_gate A3 $write_enable

eco_chain_after $reset_flop $chain_source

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
set changed [eco_place_changes $start_places]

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
eco_write_chains $base_dir/scan_chains.txt $build_dir/scan_chains.txt [dict create [$chain_source getName] [$reset_flop getName]]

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
