# Reset-assertion race fix of release 3.1, in metal only on the routed crossing fix

source flow/lib.tcl
source flow/eco_spares.tcl
set eco_name "race eco"
set eco_prefix eco31r_

if {![info exists ::env(ECO_HOOKS)]} {
  error "ECO_HOOKS names no file of layout tool hooks for the ECO"
}
source $::env(ECO_HOOKS)
set base_dir $::env(BASE_DIR)
set spare_list $::env(SPARES)

# As for the crossing fix, the changed ends keep 5 ps of hold on the flow's
# extraction.
set eco_hold_margin 5.0
set spare_budget 12

# Routed crossing fix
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
eco_read_spares $spare_list

# A net that the crossing fix made
proc eco_fix_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "race eco: no net $name from the crossing fix"
  }
  return $net
}

# The load of a net on the one input pin of the given cell type
proc eco_load_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "race eco: [$net getName] reaches [llength $found] cells of type $pattern, expected one"
  }
  return [lindex $found 0]
}

# An AND of two nets on a spare OA21 with A2 tied low, since the groups near
# these registers have no AND2 left
proc eco_and {a b name near} {
  set net [eco_gate OA21x2_ASAP7_75t_L [list A1 $a B $b] Y $name $near]
  eco_tie [eco_driver $net] A2 tielo
  return $net
}

# A new flop without reset, on the nearest ungated leaf of its source's clock
# and right behind the source in its scan chain
set new_flops {}
proc eco_flop {data source near role} {
  global block new_flops
  set flop [eco_take SDFHx1_ASAP7_75t_L $near]
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect [eco_net $source SE]
  set output [odb::dbNet_create $block $::eco_prefix$role]
  [$flop findITerm QN] connect $output
  eco_end $flop D
  eco_end $flop SI
  eco_clock_leaf $flop $source
  eco_chain_after $flop $source
  lappend new_flops [list $flop $source $role]
  return $output
}

# Error report under rst_n (D5)
# The send term is the inverse of an OR4 of the request, the synchronized
# acknowledge, the settle count's inverse and "nothing pending", and the
# request's next state is an AOI21 that sets it on "something pending". Both
# take "nothing pending" through a new OR with the request of one edge
# before, held by a flop without reset that takes the request's QN.
set request [eco_register event_sync.request]
set request_n [eco_net $request QN]
set request_gate [eco_expect [eco_driver [eco_net $request D]] {^AOI21}]
if {[eco_net $request_gate A1] ne $request_n} {
  error "race eco: [$request_gate getName] does not take the request's QN on A1"
}
set nothing_pending [eco_net $request_gate A2]
set send_or [eco_load_of $nothing_pending {^OR4}]
set settle_n [eco_net [eco_register event_sync.settle_count\[6\]] QN]
if {[eco_net $send_or C] ne $settle_n || [eco_net $send_or D] ne $nothing_pending} {
  error "race eco: [$send_or getName] does not take the settle count on C and nothing pending on D"
}
if {[eco_net [eco_expect [eco_driver [eco_net $send_or A]] {^INV}] A] ne $request_n} {
  error "race eco: [$send_or getName] does not take the request on A"
}
if {[eco_net [eco_expect [eco_driver [eco_net $send_or B]] {^INV}] A] ne [eco_net [eco_register event_sync.acknowledge_synchronizer.q] QN]} {
  error "race eco: [$send_or getName] does not take the synchronized acknowledge on B"
}
eco_end $request D

set request_before [eco_flop $request_n $request [list $request $send_or] request_before]
set waiting [eco_gate OA21x2_ASAP7_75t_L [list A1 $nothing_pending A2 $request_before] Y send_waits [list $send_or $request_gate]]
set waiting_gate [eco_driver $waiting]
eco_tie $waiting_gate B tiehi
eco_move $send_or D $waiting
eco_move $request_gate A2 $waiting
foreach register [concat [eco_registers event_sync.pending_flags*] [eco_registers event_sync.pending_overflow*] \
    [eco_registers event_sync.pending_index*] [eco_registers event_sync.held_flags*] [eco_registers event_sync.held_overflow*] \
    [eco_registers event_sync.held_index*]] {
  eco_end $register D
}

# Counter copies under a second rst_n (D6)
# The acknowledge's next state, AND2 of the settled request and the core
# reset, drives a buffer that loads every held total on AO32 A1 and the
# acknowledge's D. The totals now load on an AND of the settled request and
# the inverse of the acknowledge of one edge before, held by a flop without
# reset that takes the acknowledge. The acknowledge takes its next state
# straight from the AND2, and the hold term's NAND2 takes the new flop in
# place of the reset.
set count_acknowledge [eco_register count_sync.acknowledge]
set acknowledge_next [eco_fix_net eco31_count_acknowledge_next]
set requested [eco_fix_net eco31_count_requested]
set count_hold [eco_fix_net eco31_count_hold]
set load_buffer [eco_expect [eco_driver [eco_net $count_acknowledge D]] {^BUF}]
if {[eco_net $load_buffer A] ne $acknowledge_next} {
  error "race eco: [$load_buffer getName] does not buffer the acknowledge's next state"
}
set hold_nand [eco_expect [eco_driver $count_hold] {^NAND2}]
if {[eco_net $hold_nand A] ne $requested} {
  error "race eco: [$hold_nand getName] does not take the settled request on A"
}
eco_check_reset [eco_net $hold_nand B] core_reset_sync.rst_n_out 1

set totals [concat [eco_registers count_sync.held_tiles_fetched*] [eco_registers count_sync.held_hits*]]
if {[llength $totals] != 64} {
  error "race eco: [llength $totals] held totals, expected 64"
}
foreach register $totals {
  set gate [eco_expect [eco_driver [eco_net $register D]] {^AO32}]
  if {[eco_net $gate A1] ne [eco_net $load_buffer Y]} {
    error "race eco: [$gate getName] does not load on the buffered next state"
  }
  eco_end $register D
}
set hold_buffer [eco_expect [eco_driver [eco_net [eco_driver [eco_net [lindex $totals 0] D]] B2]] {^BUF}]
set hold_oa [eco_expect [eco_driver [eco_net $hold_buffer A]] {^OA21}]
if {[eco_net $hold_oa A2] ne $count_hold} {
  error "race eco: [$hold_oa getName] does not take the hold term of the crossing fix on A2"
}
set acknowledge_true [eco_net $hold_oa A1]
if {[eco_net [eco_expect [eco_driver $acknowledge_true] {^INV}] A] ne [eco_net $count_acknowledge QN]} {
  error "race eco: [$hold_oa getName] does not take the acknowledge on A1"
}

set acknowledge_before_n [eco_flop $acknowledge_true $count_acknowledge [list $count_acknowledge $hold_nand] acknowledge_before_n]
set total_load [eco_and $requested $acknowledge_before_n total_load [list $load_buffer $hold_nand]]
eco_move $count_acknowledge D $acknowledge_next
eco_move $load_buffer A $total_load
eco_move $hold_nand B $acknowledge_before_n
eco_end $count_acknowledge D

# Error report under presetn (D8)
# The idle term of the crossing fix, AND2 of the acknowledge's and
# event_valid's QN, feeds the acknowledge's NOR2 and the capture's AND2. It
# now takes the QN of a flop without reset that holds event_valid of one edge
# before, so the acknowledge rises one edge after STATUS has taken the report,
# and the capture takes a new AND of that term and event_valid's QN.
set event_valid [eco_register event_sync.event_valid]
set event_valid_n [eco_net $event_valid QN]
set idle [eco_fix_net eco31_event_idle]
set idle_gate [eco_expect [eco_driver $idle] {^AND2}]
if {[eco_net $idle_gate B] ne $event_valid_n} {
  error "race eco: [$idle_gate getName] does not take event_valid's QN on B"
}
set answered_gate [eco_expect [eco_driver [eco_fix_net eco31_event_answered]] {^NOR2}]
if {[eco_net $answered_gate B] ne $idle} {
  error "race eco: [$answered_gate getName] does not take the idle term on B"
}
set capture_gate [eco_load_of $idle {^AND2}]
if {[eco_net $capture_gate A] ne $idle} {
  error "race eco: [$capture_gate getName] does not take the idle term on A"
}
set event_valid_true [eco_net [eco_load_of $event_valid_n {^INV}] Y]

set taken_n [eco_flop $event_valid_true $event_valid [list $idle_gate $event_valid] taken_n]
set capture_idle [eco_and $idle $event_valid_n capture_idle [list $capture_gate $idle_gate]]
eco_move $idle_gate B $taken_n
eco_move $capture_gate A $capture_idle
eco_end [eco_register event_sync.acknowledge] D
foreach register [concat [list $event_valid] [eco_registers event_sync.event_flags*] [eco_registers event_sync.event_overflow*] [eco_registers event_sync.event_index*]] {
  eco_end $register D
}

# BASE under a short presetn (D7)
# The clear term of the crossing fix, NOR2 of the APB reset and the inverse
# of reset_seen, takes the enable in place of the reset, so BASE clears at
# every edge after one that saw the reset, once the enable is low. Each BASE
# bit loads on an AO32 whose data term is gated by the APB reset on A3, which
# kept the data out while the clear needed the reset. The clear can now come
# after the release, so A3 takes the inverse of the clear, an OR of the enable
# and the inverse of reset_seen, buffered for the 28 bits.
set reset_seen_n [eco_fix_net eco31_reset_seen_n]
set clear_gate [eco_expect [eco_driver [eco_fix_net eco31_base_clear]] {^NOR2}]
if {[eco_net $clear_gate B] ne $reset_seen_n} {
  error "race eco: [$clear_gate getName] does not take reset_seen on B"
}
eco_check_reset [eco_net $clear_gate A] apb_reset_sync.rst_n_out 1
set enable_true [eco_net [eco_load_of [eco_net [eco_register apb.enable] QN] {^INV}] Y]
set base_bits [eco_registers apb.base*]
if {[llength $base_bits] != 28} {
  error "race eco: [llength $base_bits] BASE bits, expected 28"
}
set base_gates {}
foreach register $base_bits {
  set gate [eco_expect [eco_driver [eco_net $register D]] {^AO32}]
  eco_check_reset [eco_net $gate A3] apb_reset_sync.rst_n_out 1
  lappend base_gates $gate
  eco_end $register D
}
eco_move $clear_gate A $enable_true
set keep_data [eco_gate OA21x2_ASAP7_75t_L [list A1 $enable_true A2 $reset_seen_n] Y base_keep_data [list $clear_gate]]
eco_tie [eco_driver $keep_data] B tiehi
set data_enable [eco_gate BUFx4_ASAP7_75t_L [list A $keep_data] Y base_data_enable $base_gates]
foreach gate $base_gates {
  eco_move $gate A3 $data_enable
}

if {[llength $used] > $spare_budget} {
  error "race eco: the fix takes [llength $used] spares, more than the budget of $spare_budget"
}

# Route the fix
foreach inst $used {
  $inst setDoNotTouch 1
}
set edit_result [kvg_finish_edits [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/metal_drc.rpt]]
puts "race eco: routed: $edit_result"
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
foreach entry $new_flops {
  lassign $entry flop source role
  puts $out "new flop [$flop getName] ($role) on [[eco_net $flop CLK] getName], after [$source getName] in its chain"
}
puts $out "base layer changes: [llength $changed]"
foreach line $changed {
  puts $out "  $line"
}
close $out
puts [exec cat $build_dir/reports/metal_changes.txt]
if {[llength $changed]} {
  error "race eco: the fix changed the base layers (see $build_dir/reports/metal_changes.txt)"
}

# The crossing fix's spares come first
set file [open $base_dir/spares_used.tsv]
set lines [split [string trim [read $file]] \n]
close $file
set out [open $build_dir/spares_used.tsv w]
foreach line $lines {
  puts $out $line
}
set roles {}
foreach entry $new_flops {
  lassign $entry flop source role
  dict set roles [$flop getName] $role
}
foreach inst $used {
  set name [$inst getName]
  set serves [expr {[dict exists $roles $name] ? [dict get $roles $name] : "gate"}]
  puts $out "$name\t[[$inst getMaster] getName]\t$serves"
}
close $out

set inserts {}
foreach entry $new_flops {
  lassign $entry flop source role
  dict set inserts [$source getName] [$flop getName]
}
eco_write_chains $base_dir/scan_chains.txt $build_dir/scan_chains.txt $inserts

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the race fix"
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
  error "race eco: [llength $short] changed ends below the margins: [join [lrange $short 0 4] {; }]"
}
