# Functional ECO of kvg on the routed database of release 1.0

source flow/lib.tcl

# The ECO's own hooks give kvg_open_edits and kvg_finish_edits ROUTE_ARGS.
if {![info exists ::env(ECO_HOOKS)]} {
  error "ECO_HOOKS names no file of layout tool hooks for the ECO"
}
source $::env(ECO_HOOKS)

set base_dir $::env(BASE_DIR)
set patch_file $build_dir/eco_patch.tcl

# The new registers' ends are held to this hold margin on the flow's extraction.
# It covers the largest gap between the flow's and sign-off's fast-corner hold
# slack measured so far (3.9 ps, run 4) and is checked again on the ECO layout
# by make hold-compare.
set eco_hold_margin 5.0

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
source $patch_file

# Start state
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: start with [dict size $start_places] cells, [llength $eco_cells] to add, [llength $eco_ends] ends to reconnect"

# Unchanged cells are locked
# Every placed cell but the fill is locked, so that only the new cells are
# placed. The fill gives way where a new cell needs room.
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

# Nets of the patch
# A new net takes the name the patch gives it. A boundary net is the one on a
# register's or macro's output pin, or on a port, in the routed database.
proc eco_net {key} {
  set block [ord::get_db_block]
  lassign $key kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the routed database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: cell $name ([[$inst getMaster] getName]) has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_${name}_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      # Every input port of the base drives one port buffer, which repair may
      # have turned into a pair of inverters. New logic is connected to the
      # nearest net behind it with the port's polarity, as the old logic was.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set front [list [list [$bterm getNet] 0]]
      for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach item $front {
          lassign $item net inverted
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
              set flip $inverted
            } elseif {[regexp {^INV} $master]} {
              set flip [expr {!$inverted}]
            } else {
              continue
            }
            set out [[$cell getFirstOutput] getNet]
            if {!$flip} {
              return $out
            }
            lappend next [list $out $flip]
          }
        }
        set front $next
      }
      error "eco: port $name has no buffered net of its own polarity"
    }
    default {
      error "eco: cannot connect a net of kind $kind ($key)"
    }
  }
}

# Connections
# Port nets are dont_touch in the base. Those that get a new pin are freed for
# the edit, so that the router can reach the new pin, and held again after it.
set freed {}
proc eco_connect {iterm net} {
  global freed
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed $net
  }
  $iterm connect $net
}

# New cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell named $name is already in the database"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
  lassign $connection name pin
  set key [lrange $connection 2 end]
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  eco_connect $iterm [eco_net $key]
}

# Changed ends
set dead_nets {}
foreach end $eco_ends {
  lassign $end kind name pin
  if {$kind ne "pin"} {
    error "eco: only register and macro ends are handled, not $end"
  }
  set key [lrange $end 3 end]
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  eco_connect $iterm [eco_net $key]
  if {$old ne "NULL"} {
    lappend dead_nets $old
  }
}

# Dead gates
# A combinational cell whose outputs drive nothing any more is removed, and
# its inputs' nets are looked at in turn. Registers, macros, clock gates and
# clock tree cells are never removed.
proc eco_removable {inst} {
  if {[[$inst getMaster] isBlock] || [kvg_is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
      if {[llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![eco_removable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    lappend dead_nets {*}$inputs
  }
}
puts "eco: [llength $added] cells added, [llength $removed] dead cells removed"

# First places
# Each new cell starts at the middle of the placed cells it connects to, so
# that legalization moves it only a short way.
set pending $added
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
  set still {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced]} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $still
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells connect to no placed cell"
}
global_connect

# Slew and load of the new nets
# Synthesis sized the new cones without wires, so their nets are repaired on
# placement estimates before routing. Every cell of the base is held with
# dont_touch meanwhile, so that only new cells are resized and only new
# buffers are added. The slew margin keeps in hand what extraction adds.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
}
set cells_before_repair [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
puts "eco: repair_design added [expr {[llength [$block getInsts]] - $cells_before_repair}] buffers to the new nets"
foreach name $held {
  [$block findInst $name] setDoNotTouch 0
}

# Place and route the edit
set edit_result [kvg_finish_edits [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/eco_drc.rpt]]
puts "eco: edit placed and routed: $edit_result"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $freed] {
  $net setDoNotTouch 1
}
puts "eco: [llength [lsort -unique $freed]] dont_touch nets freed for the edit and held again"

# Fill
# The gaps that the edit left are filled again.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Changes against the base
set now_places {}
foreach inst [$block getInsts] {
  dict set now_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Fill is laid again, so a fill name may come back with another master. Only
# cells that are not fill count as moved.
set moved {}
set fill_changed {}
set gone {}
dict for {name place} $start_places {
  if {![dict exists $now_places $name]} {
    lappend gone $name
  } elseif {[dict get $now_places $name] ne $place} {
    if {[lindex $place 0] in $filler_masters && [lindex [dict get $now_places $name] 0] in $filler_masters} {
      lappend fill_changed $name
    } else {
      lappend moved $name
    }
  }
}
set new_names {}
dict for {name place} $now_places {
  if {![dict exists $start_places $name]} {
    lappend new_names $name
  }
}
set out [open $build_dir/reports/eco_changes.txt w]
puts $out "cells added: [llength $new_names]"
puts $out "cells removed: [llength $gone]"
puts $out "cells moved: [llength $moved]"
puts $out "fill cells laid again with another master: [llength $fill_changed]"
puts $out "logic cells added: [llength $added]"
puts $out "dead cells removed: [llength $removed]"
foreach name [lsort $moved] {
  puts $out "moved $name [dict get $start_places $name] -> [dict get $now_places $name]"
}
foreach item [lsort -index 0 $removed] {
  puts $out "removed [join $item { }]"
}
foreach name [lsort $gone] {
  if {[lsearch -index 0 -exact $removed $name] < 0} {
    puts $out "removed fill $name [lindex [dict get $start_places $name] 0]"
  }
}
close $out
puts "eco: [llength $new_names] cells added, [llength $gone] removed (fill included), [llength $moved] moved, [llength $fill_changed] fill cells changed"
if {[llength $moved]} {
  error "eco: [llength $moved] cells of the base moved (see $build_dir/reports/eco_changes.txt)"
}

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the functional ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# The changed ends
# Setup at the slow corner and hold at the fast corner at every reconnected
# end, with the hold margin above.
set short {}
set out [open $build_dir/reports/eco_ends.txt w]
puts $out [format "%-48s %10s %10s" end "setup SS" "hold FF"]
foreach end $eco_ends {
  lassign $end kind name pin
  set sta_pin [kvg_sta_pin $name $pin]
  set setup [get_property [lindex [find_timing_paths -to $sta_pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $sta_pin -path_delay min -scenes fast] 0] slack]
  puts $out [format "%-48s %10.1f %10.1f" $name/$pin $setup $hold]
  if {$setup < $setup_margin || $hold < $eco_hold_margin} {
    lappend short "$name/$pin (setup $setup, hold $hold)"
  }
}
close $out
puts [exec cat $build_dir/reports/eco_ends.txt]
if {[llength $short]} {
  error "eco: [llength $short] changed ends below the margins: [join [lrange $short 0 4] {; }]"
}
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
set clock_stage final
source flow/clock_report.tcl
