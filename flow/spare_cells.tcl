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

# Strips and east column
set row_x0 1e9
set row_y0 1e9
set row_x1 -1e9
set row_y1 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
puts "spare: macro row [expr {$row_x0 / double($dbu)}] [expr {$row_y0 / double($dbu)}] [expr {$row_x1 / double($dbu)}] [expr {$row_y1 / double($dbu)}]"

# Group centres
proc spare_columns {x0 x1 pitch} {
  global spare_first_x dbu
  set xs {}
  for {set x [expr {$x0 + $spare_first_x * $dbu}]} {$x < $x1} {set x [expr {$x + $pitch * $dbu}]} {
    lappend xs [expr {round($x)}]
  }
  return $xs
}

set centres {}
for {set row 0} {$row < $spare_south_rows} {incr row} {
  set y [expr {round($core_y0 + ($row + 0.5) * ($row_y0 - $core_y0) / double($spare_south_rows))}]
  foreach x [spare_columns $core_x0 $core_x1 $spare_south_pitch] {
    lappend centres [list south $x $y]
  }
}
for {set row 0} {$row < $spare_north_rows} {incr row} {
  set y [expr {round($row_y1 + ($row + 0.5) * ($core_y1 - $row_y1) / double($spare_north_rows))}]
  foreach x [spare_columns $core_x0 $core_x1 $spare_north_pitch] {
    lappend centres [list north $x $y]
  }
}
for {set group 0} {$group < $spare_east_groups} {incr group} {
  set x [expr {round(($row_x1 + $core_x1) / 2.0)}]
  set y [expr {round($row_y0 + ($group + 1) * ($row_y1 - $row_y0) / double($spare_east_groups + 1))}]
  lappend centres [list east $x $y]
}
puts "spare: [llength $centres] groups"

# Free space
# A row's taken spans are its cells other than fill, and every placement
# blockage, soft ones at the channel mouths included, since those keep room
# for the macros' hold buffers.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_base [lindex $row_ys 0]
set row_height [expr {[lindex [dict get $segments $row_base] 0 5] - $row_base}]
set taken {}
proc spare_take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
proc spare_take_box {box} {
  global row_base row_height
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - $row_base + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    spare_take [expr {$row_base + $index * $row_height}] [$box xMin] [$box xMax]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    continue
  }
  spare_take_box [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  spare_take_box [$blockage getBBox]
}

# The spans of one row that are still free
proc spare_free {item} {
  global taken
  lassign $item y x0 x1 orient site top
  set spans {}
  set x $x0
  set used {}
  if {[dict exists $taken $y]} {
    set used [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span $used {
    lassign $span a b
    if {$a > $x} {
      lappend spans [list $x [expr {min($a, $x1)}]]
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < $x1} {
    lappend spans [list $x $x1]
  }
  return $spans
}

# Nearest free place
# The cell takes the free, site-aligned place whose centre lies nearest the
# group centre, searching the rows above and below it.
proc spare_place {centre width} {
  global segments row_ys row_height row_base spare_search_rows
  lassign $centre kind cx cy
  set middle [expr {int(($cy - $row_base) / $row_height)}]
  set best {}
  set best_cost 1e18
  for {set offset -$spare_search_rows} {$offset <= $spare_search_rows} {incr offset} {
    set y [expr {$row_base + ($middle + $offset) * $row_height}]
    if {![dict exists $segments $y]} {
      continue
    }
    set dy [expr {abs($y + $row_height / 2.0 - $cy)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach item [dict get $segments $y] {
      lassign $item y x0 x1 orient site top
      foreach span [spare_free $item] {
        lassign $span a b
        set a [expr {$x0 + int(ceil(($a - $x0) / double($site))) * $site}]
        if {$a + $width > $b} {
          continue
        }
        set x [expr {$x0 + round(($cx - $width / 2.0 - $x0) / double($site)) * $site}]
        set x [expr {max($a, min($x, $x0 + int(floor(($b - $width - $x0) / double($site))) * $site))}]
        set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
  }
  if {![llength $best]} {
    error "spare: no free place near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]"
  }
  lassign $best x y orient
  spare_take $y $x [expr {$x + $width}]
  return $best
}

# Groups
set spares {}
set tie_nets {}
set group 0
foreach centre $centres {
  set prefix [format "spare_g%02d" $group]
  set cells [list [list $spare_tie_low tielo 1] [list $spare_tie_high tiehi 1]]
  foreach {master kind count} $spare_mix {
    lappend cells [list $master $kind $count]
  }
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  foreach net [list $low $high] {
    $net setSigType SIGNAL
  }
  foreach cell $cells {
    lassign $cell master_name kind count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_$kind$index
      set inst [odb::dbInst_create $block $master $name]
      lassign [spare_place $centre [$master getWidth]] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK" && [$iterm getSigType] ne "RESET" && [$iterm getSigType] ne "SCAN"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {$kind eq "tielo"} {
            $iterm connect $low
          } elseif {$kind eq "tiehi"} {
            $iterm connect $high
          }
        } elseif {[$iterm isInputSignal]} {
          if {$kind in $spare_high_kinds} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }
      $inst setDoNotTouch 1
      lappend spares [list $name $master_name $kind $prefix $x $y $orient]
    }
  }
  lappend tie_nets $low $high
  incr group
}
puts "spare: [llength $spares] cells in [llength $centres] groups"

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
# The fix reads it: one line a cell, with its group's centre and its place in um.
set out [open $build_dir/spares.tsv w]
puts $out "# name\tmaster\tkind\tgroup\tgroup_x\tgroup_y\tx\ty\torient"
set group 0
foreach spare $spares {
  lassign $spare name master kind prefix x y orient
  set centre [lindex $centres [scan [string range $prefix 7 end] %d]]
  puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name $master $kind $prefix \
    [expr {[lindex $centre 1] / double($dbu)}] [expr {[lindex $centre 2] / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
close $out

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
