# Metal-only fix on the spare database: the patch is built from spare cells

source flow/lib.tcl

if {![info exists ::env(ECO_HOOKS)]} {
  error "ECO_HOOKS names no file of layout tool hooks for the ECO"
}
source $::env(ECO_HOOKS)
set base_dir $::env(BASE_DIR)
source $build_dir/spare_patch.tcl

# The new ends must keep this hold slack on the flow's extraction, as in the
# functional ECO of release 1.1, and the patch may use at most this many spares.
set eco_hold_margin 5.0
set spare_budget 40

# Routed spare database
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

# Registers by their RTL name
# A register's cell is named after its RTL register, with the synthesis suffix
# after a dollar sign.
proc metal_register {name} {
  set block [ord::get_db_block]
  set found {}
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach inst [$block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] register cells for $name"
  }
  return [lindex $found 0]
}

proc metal_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

set source [metal_register $patch_instance.$patch_source_register]
lassign [$source getLocation] anchor_x anchor_y
set source_net [metal_pin_net $source QN]
set scan_enable_net [metal_pin_net $source SE]
puts "metal: source register [$source getName] at [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}]"

# Clock leaves
# A new flop hangs from the nearest leaf of the source register's clock that no
# clock gate lies above, so that it runs in every cycle.
proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set clock_root [metal_pin_net $source CLK]
while {![llength [$clock_root getBTerms]]} {
  set driver [metal_driver $clock_root]
  if {$driver eq ""} {
    error "metal: the clock of [$source getName] comes from no port"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set clock_root [$iterm getNet]
    }
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [metal_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  set up $net
  while {![llength [$up getBTerms]]} {
    set up_driver [metal_driver $up]
    if {$up_driver eq "" || ![regexp {^(BUF|INV|HB)} [[$up_driver getMaster] getName]]} {
      break
    }
    foreach iterm [$up_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set up [$iterm getNet]
      }
    }
  }
  if {$up eq $clock_root} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
puts "metal: [llength $leaves] ungated leaves of [$clock_root getName]"

proc metal_leaf {x y} {
  global leaves
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Reset
# The core reset leaves its synchronizer inverted (QN) and runs through a tree
# of buffers and inverters. The patch takes the true reset from the tree net
# whose driver lies nearest the source register.
set reset_register [metal_register $patch_reset_register]
set front [list [list [metal_pin_net $reset_register QN] 1]]
set reset_net ""
set reset_distance 1e18
for {set level 0} {$level < 12 && [llength $front]} {incr level} {
  set next {}
  foreach item $front {
    lassign $item net inverted
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
          if {$distance < $reset_distance} {
            set reset_distance $distance
            set reset_net $net
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [list [[[$iterm getInst] getFirstOutput] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend next [list [[[$iterm getInst] getFirstOutput] getNet] [expr {!$inverted}]]
      }
    }
  }
  set front $next
}
if {$reset_net eq ""} {
  error "metal: no true reset net in the tree of [$reset_register getName]"
}
puts "metal: reset from [$reset_net getName], [expr {$reset_distance / 1000.0}] um from the source register"

# Free spares
# A spare is free while its outputs drive nothing.
set spares {}
set file [open $base_dir/spares.tsv]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name master kind group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: spare $name is not in the database"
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

proc metal_take {master target_x target_y} {
  global spares
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    error "metal: no free spare $master left"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $spares $master] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  return $best
}

# Taking a spare over
# Its inputs leave the tie nets, which stay with the other spares.
set used {}
proc metal_use {inst} {
  global used
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lappend used $inst
}

# Nets of the patch
set nets {}
proc metal_net {key} {
  global nets block source_net reset_net
  if {$key eq "source_n"} {
    return $source_net
  }
  if {$key eq "port_rst_n"} {
    return $reset_net
  }
  if {[string match port_* $key]} {
    error "metal: the patch reads port $key, which the fix does not provide"
  }
  if {![dict exists $nets $key]} {
    set name fix_[string map {[ _ ] {}} $key]
    dict set nets $key [odb::dbNet_create $block $name]
  }
  return [dict get $nets $key]
}

# New registers
# Each bit is a spare scan flop on the source register's scan enable. All of
# them hang from the one ungated leaf nearest their middle, so that they see
# no skew among themselves, and they join the source register's chain right
# behind it.
set flops {}
foreach register $patch_new_registers {
  lassign $register name width
  for {set bit 0} {$bit < $width} {incr bit} {
    set inst [metal_take SDFHx1_ASAP7_75t_L $anchor_x $anchor_y]
    metal_use $inst
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm D] connect [metal_net new_${name}_d\[$bit\]]
    [$inst findITerm QN] connect [metal_net new_${name}_n\[$bit\]]
    lappend flops [list $patch_instance.$name\[$bit\] $inst]
  }
}
set xs {}
set ys {}
foreach item $flops {
  lassign [[lindex $item 1] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set clock_leaf [metal_leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach item $flops {
  [[lindex $item 1] findITerm CLK] connect $clock_leaf
}
puts "metal: new flops on [$clock_leaf getName]"

# Gates
# Each gate takes the free spare of its type nearest the cells it connects to
# that have a place already: the new flops, the source register, the reset
# tree and the loads that move. The gate with the most such neighbours goes
# first, so that the gates next to the old logic are taken near it.
set gate_keys {}
set key_points {}
proc metal_point {key x y} {
  global key_points
  dict lappend key_points $key [list $x $y]
}
lassign [$source getLocation] x y
metal_point source_n $x $y
lassign [[metal_driver $reset_net] getLocation] x y
metal_point port_rst_n $x $y
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    metal_point replacement_n $x $y
  }
}
foreach item $flops {
  lassign $item name inst
  regexp {\[(\d+)\]$} $name -> bit
  set register [lindex [split [string range $name [string length $patch_instance.] end] \[] 0]
  lassign [$inst getLocation] x y
  metal_point new_${register}_d\[$bit\] $x $y
  metal_point new_${register}_n\[$bit\] $x $y
}
set pending $patch_gates
while {[llength $pending]} {
  set best_index -1
  set best_count -1
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set count 0
    foreach pin [lindex $pending $index 1] {
      if {[dict exists $key_points [lindex $pin 1]]} {
        incr count [llength [dict get $key_points [lindex $pin 1]]]
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_index $index
    }
  }
  lassign [lindex $pending $best_index] master pins
  set pending [lreplace $pending $best_index $best_index]
  set xs {}
  set ys {}
  foreach pin $pins {
    if {[dict exists $key_points [lindex $pin 1]]} {
      foreach point [dict get $key_points [lindex $pin 1]] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  if {[llength $xs]} {
    set target_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set target_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  } else {
    set target_x $anchor_x
    set target_y $anchor_y
  }
  set inst [metal_take $master $target_x $target_y]
  metal_use $inst
  lassign [$inst getLocation] x y
  foreach pin $pins {
    lassign $pin pin_name key
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "metal: $master has no pin $pin_name"
    }
    $iterm connect [metal_net $key]
    metal_point $key $x $y
  }
}
if {[llength $used] > $spare_budget} {
  error "metal: the patch takes [llength $used] spares, more than the budget of $spare_budget"
}

# Moved loads
# Every logic load of the source register moves to the replacement. Its scan
# load, the next flop of the chain or a buffer in front of it, stays on the
# chain, which now runs through the new flops.
proc metal_scan_load {iterm} {
  set inst [$iterm getInst]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal] && ![metal_scan_load $load]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set replacement [metal_net replacement_n]
set moved_loads 0
set scan_loads {}
set patch_cells $used
foreach iterm [$source_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $patch_cells} {
    continue
  }
  if {[metal_scan_load $iterm]} {
    lappend scan_loads $iterm
  } else {
    $iterm disconnect
    $iterm connect $replacement
    incr moved_loads
  }
}
if {[llength $scan_loads] != 1} {
  error "metal: the source register has [llength $scan_loads] scan loads, expected one"
}
set first [lindex $flops 0 1]
set last [lindex $flops end 1]
set chain_next [lindex $scan_loads 0]
$chain_next disconnect
$chain_next connect [[$last findITerm QN] getNet]
[$first findITerm SI] connect $source_net
for {set index 1} {$index < [llength $flops]} {incr index} {
  [[lindex $flops $index 1] findITerm SI] connect [[[lindex $flops [expr {$index - 1}] 1] findITerm QN] getNet]
}
puts "metal: [llength $used] spares taken, [llength $flops] of them flops, $moved_loads loads moved to [$replacement getName]"

# New ends
# The new flops' data and scan inputs, and the scan input that now follows them.
proc metal_new_ends {} {
  global flops chain_next
  set ends {}
  foreach item $flops {
    lassign $item name inst
    lappend ends [list [$inst getName] D] [list [$inst getName] SI]
  }
  lappend ends [list [[$chain_next getInst] getName] [[$chain_next getMTerm] getName]]
  return $ends
}

# Route the patch
foreach inst $used {
  $inst setDoNotTouch 1
}
set edit_result [kvg_finish_edits [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/metal_drc.rpt]]
puts "metal: patch routed: $edit_result"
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
puts $out "loads moved to [$replacement getName]: $moved_loads"
puts $out "reset net: [$reset_net getName]"
foreach item $flops {
  lassign $item name inst
  puts $out "clock leaf of $name: [[[$inst findITerm CLK] getNet] getName]"
}
puts $out "base layer changes: [llength $changed]"
foreach line $changed {
  puts $out "  $line"
}
close $out
puts [exec cat $build_dir/reports/metal_changes.txt]
if {[llength $changed]} {
  error "metal: the fix changed the base layers (see $build_dir/reports/metal_changes.txt)"
}

set out [open $build_dir/spares_used.tsv w]
puts $out "# spare\tmaster\tserves"
foreach item $flops {
  lassign $item name inst
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$name"
}
foreach inst $used {
  if {[lsearch -exact -index 1 $flops $inst] < 0} {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\tgate"
  }
}
close $out

# Chain list
# The new flops follow the source register on its chain.
set file [open $base_dir/scan_chains.txt]
set lines [split [string trim [read $file]] \n]
close $file
set out [open $build_dir/scan_chains.txt w]
set shift 0
set chain_of_source ""
foreach line $lines {
  lassign $line chain position name
  if {$chain eq $chain_of_source} {
    set position [expr {$position + $shift}]
  }
  puts $out "$chain $position $name"
  if {$name eq [$source getName]} {
    set chain_of_source $chain
    foreach item $flops {
      incr position
      puts $out "$chain $position [[lindex $item 1] getName]"
    }
    set shift [llength $flops]
  }
}
close $out
if {$chain_of_source eq ""} {
  error "metal: [$source getName] is on no chain of the list"
}

kvg_save final
write_verilog -remove_cells $filler_masters $build_dir/final.v

# Timing on extracted wires
kvg_extract final
puts "extracted: after the metal-only fix"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set short {}
set out [open $build_dir/reports/metal_ends.txt w]
puts $out [format "%-48s %10s %10s" end "setup SS" "hold FF"]
foreach end [metal_new_ends] {
  lassign $end name pin
  set sta_pin [kvg_sta_pin $name $pin]
  set setup [get_property [lindex [find_timing_paths -to $sta_pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $sta_pin -path_delay min -scenes fast] 0] slack]
  puts $out [format "%-48s %10.1f %10.1f" $name/$pin $setup $hold]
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
  error "metal: [llength $short] new ends below the margins: [join [lrange $short 0 4] {; }]"
}
