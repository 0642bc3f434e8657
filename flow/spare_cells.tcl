# Spare cells on the routed database of release 1.1

source flow/lib.tcl
source flow/spare_plan.tcl

if {![info exists ::env(ECO_HOOKS)]} {
  error "ECO_HOOKS names no file of layout tool hooks for the ECO"
}
source $::env(ECO_HOOKS)
set base_dir $::env(BASE_DIR)

# Routed base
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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every placed cell but the fill is locked
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
kvg_open_edits

source flow/spare_groups.tcl

# Fill under the spares
set removed_fill 0
set spare_boxes {}
foreach spare $spares {
  set inst [$block findInst [lindex $spare 0]]
  dict lappend spare_boxes [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_masters} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $spare_boxes [$box yMin]]} {
    continue
  }
  foreach span [dict get $spare_boxes [$box yMin]] {
    lassign $span a b
    if {[$box xMin] < $b && [$box xMax] > $a} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "spare: $removed_fill fill cells removed under the spares"
global_connect

# Route the tie nets
set edit_result [kvg_finish_edits [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/spare_drc.rpt]]
puts "spare: tie nets routed: $edit_result"

foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# Fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# Changes against the base
set moved {}
foreach spare $spares {
  lassign $spare name master kind prefix x y orient
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
set added 0
set gone 0
set fill_added 0
set fill_changed 0
set now_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now_names $name 1
  if {![dict exists $start_places $name]} {
    incr added
    if {[[$inst getMaster] getName] in $filler_masters} {
      incr fill_added
    }
  } elseif {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    # Fill is laid again, so a fill name can come back in another place.
    if {[lindex [dict get $start_places $name] 0] in $filler_masters && [[$inst getMaster] getName] in $filler_masters} {
      incr fill_changed
    } else {
      lappend moved $name
    }
  }
}
dict for {name place} $start_places {
  if {![dict exists $now_names $name]} {
    incr gone
    if {[lindex $place 0] ni $filler_masters} {
      lappend moved $name
    }
  }
}
set out [open $build_dir/reports/spare_changes.txt w]
puts $out "groups: [llength $centres]"
puts $out "spare cells: [llength $spares]"
puts $out "cells added: $added (fill $fill_added)"
puts $out "cells removed: $gone (all fill)"
puts $out "cells moved: [llength $moved]"
puts $out "fill cells laid again in another place or with another master: $fill_changed"
foreach name $moved {
  puts $out "moved $name"
}
close $out
puts [exec cat $build_dir/reports/spare_changes.txt]
if {[llength $moved]} {
  error "spare: [llength $moved] cells moved or removed that must stay (see $build_dir/reports/spare_changes.txt)"
}

# Spare list
# The fix reads it.
spare_write_list $build_dir/spares.tsv

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the spare cells"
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
