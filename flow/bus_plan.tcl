# Bus plan of the placed or the routed design, written as JSON

source [file join [file dirname [info script]] lib.tcl]

set output $::env(BUS_PLAN_JSON)
set signoff_dir [expr {[info exists ::env(BUS_PLAN_SIGNOFF)] ? $::env(BUS_PLAN_SIGNOFF) : ""}]
set routed [expr {$signoff_dir ne ""}]
set stage [expr {$routed ? "final" : "place"}]
set database $build_dir/$stage.odb
set min_width 64
set max_logic_depth 4
set max_fan 4

# Inputs
set inputs [list $database]
if {$routed} {
  set timing_dir $signoff_dir/timing/func/SS
  set spef $signoff_dir/parasitics/SS.spef
  set sdc $timing_dir/effective.sdc
  set setup_report $timing_dir/setup.rpt
  lappend inputs $spef $sdc $setup_report
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "bus plan: missing input $file"
  }
}

kvg_read_lefs
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing at SS in function mode, as sign-off times it
# Sign-off wrote its constraints in ns and fF, and it times recovery and
# clock gating checks too, so the worst path is compared like for like.
if {$routed} {
  kvg_read_liberty slow
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  read_spef $spef
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "bus plan: cannot read the parasitic annotation report"
  }
}

# Master classes
set kinds {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set kind register
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set kind buffer
    } elseif {[regexp {^TIE} $name]} {
      set kind tie
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  if {[regexp {^(.+)\.[^.]+$} [plain $name] -> unit]} {
    return $unit
  }
  return kvg
}

# Endpoints
# A side of a bus is a register unit, a macro's pin bus or a port bus at one
# edge. Each endpoint gets a key "unit|bus|kind|edge" and the timer's name of
# its pin.
proc port_endpoint {bterm} {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  return [list "$bus|$bus|port|[kvg_pin_edge $bterm]" $name]
}

proc cell_endpoint {iterm kind} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set bus ""
  if {$kind eq "macro"} {
    regsub {\[\d+\]$} $pin {} bus
  }
  return [list "[unit_of [$inst getName]]|$bus|$kind|" "[plain [$inst getName]]/$pin"]
}

# Sinks: register data pins, macro inputs other than clocks, output ports
set sinks {}
foreach inst [$block getInsts] {
  set kind [dict get $kinds [[$inst getMaster] getName]]
  if {$kind ni {register macro}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {($kind eq "register" && $pin ne "D") || $pin in {clk wclk rclk}} {
      continue
    }
    lappend sinks [list {*}[cell_endpoint $iterm $kind] $net]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend sinks [list {*}[port_endpoint $bterm] [$bterm getNet]]
  }
}

# Cones
# Each sink's cone is traced back through buffers and inverters and through
# at most four levels of other logic, to registers, macros and ports. Every
# source found keeps the chain of nets that led to it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

set cones {}
set fanout {}
foreach sink $sinks {
  lassign $sink sink_key sink_pin sink_net
  set queue [list [list $sink_net 0 [list $sink_net]]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth chain
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign $driver type term
    if {$type eq "bterm"} {
      lappend found [list {*}[port_endpoint $term] $depth $chain]
      continue
    }
    set inst [$term getInst]
    set kind [dict get $kinds [[$inst getMaster] getName]]
    if {$kind in {register macro}} {
      lappend found [list {*}[cell_endpoint $term $kind] $depth $chain]
      continue
    }
    if {$kind eq "tie"} {
      continue
    }
    set next_depth [expr {$kind eq "logic" ? $depth + 1 : $depth}]
    if {$next_depth > $max_logic_depth} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        lappend queue [list [$input getNet] $next_depth [linsert $chain end [$input getNet]]]
      }
    }
  }
  set sink_unit [lindex [split $sink_key |] 0]
  foreach source $found {
    lassign $source source_key source_pin
    if {[lindex [split $source_key |] 0] eq $sink_unit} {
      continue
    }
    dict set fanout $source_pin $sink_key $sink_pin 1
  }
  lappend cones [list $sink_key $sink_pin $found]
}

# Pairs
# A source and a sink pair up when the sink takes at most four bits of the
# source's side and the source feeds at most four bits of the sink's side, so a
# mux stage (the crossbar) stays in a bus while broadcast control does not.
set groups {}
foreach cone $cones {
  lassign $cone sink_key sink_pin found
  set sink_unit [lindex [split $sink_key |] 0]
  set data {}
  foreach source $found {
    lassign $source source_key source_pin depth chain
    if {[lindex [split $source_key |] 0] eq $sink_unit} {
      continue
    }
    if {[dict size [dict get $fanout $source_pin $sink_key]] <= $max_fan} {
      dict lappend data $source_key [list $source_pin $depth $chain]
    }
  }
  dict for {source_key sources} $data {
    if {[llength $sources] > $max_fan} {
      continue
    }
    set key "$source_key>$sink_key"
    foreach source $sources {
      lassign $source source_pin depth chain
      dict set groups $key sources $source_pin 1
      dict set groups $key sinks $sink_pin 1
      foreach net $chain {
        dict set groups $key nets $net 1
      }
      if {![dict exists $groups $key depth] || [dict get $groups $key depth] < $depth} {
        dict set groups $key depth $depth
      }
    }
  }
}

# Buses
set buses {}
dict for {key group} $groups {
  set width [expr {min([dict size [dict get $group sources]], [dict size [dict get $group sinks]])}]
  if {$width >= $min_width} {
    lappend buses $key
  }
}
set buses [lsort $buses]
puts "bus plan: [llength $buses] buses of $min_width bits or wider in [dict size $groups] groups"

# Wire length by layer
# Wire over a macro is also counted by layer under "over LAYER", to show
# which buses cross the macro row and which keep to the strips and channels.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc wire_by_layer {net} {
  global dbu wire_cache macro_boxes
  if {[info exists wire_cache($net)]} {
    return $wire_cache($net)
  }
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set layer [[$shape getTechLayer] getName]
    set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
    if {[dict exists $lengths $layer]} {
      set length [expr {$length + [dict get $lengths $layer]}]
    }
    dict set lengths $layer $length

    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$dx >= $dy && $y > $bottom && $y < $top} {
        set over [expr {min($x1, $right) - max($x0, $left)}]
      } elseif {$dx < $dy && $x > $left && $x < $right} {
        set over [expr {min($y1, $top) - max($y0, $bottom)}]
      } else {
        continue
      }
      if {$over > 0} {
        set over [expr {$over / double($dbu)}]
        if {[dict exists $lengths "over $layer"]} {
          set over [expr {$over + [dict get $lengths "over $layer"]}]
        }
        dict set lengths "over $layer" $over
      }
    }
  }
  set wire_cache($net) $lengths
  return $lengths
}

# Placement of the units
# Registers and macros are counted by the region they sit in: the strips
# north and south of the slot macro row, the columns east and west of it, or
# the row itself.
set row_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$row_box ne ""} {
      lassign $row_box left bottom right top
      set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    set row_box $edges
  }
}

set regions {}
foreach inst [$block getInsts] {
  if {[dict get $kinds [[$inst getMaster] getName]] ni {register macro}} {
    continue
  }
  lassign $row_box left bottom right top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $right} {
    set region east
  } elseif {$x < $left} {
    set region west
  } elseif {$y > $top} {
    set region north
  } elseif {$y < $bottom} {
    set region south
  } else {
    set region row
  }
  dict update regions [unit_of [$inst getName]] counts {
    dict incr counts $region
  }
}

# JSON
proc json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc endpoint_json {key pins} {
  lassign [split $key |] unit bus kind edge
  set fields [list "\"unit\": [json $unit]" "\"kind\": [json $kind]"]
  if {$bus ne ""} {
    lappend fields "\"bus\": [json $bus]"
  }
  if {$kind eq "register"} {
    set names [lsort -unique [lmap pin $pins {regsub {(\[\d+\])?\$_.*$} [lindex [split $pin /] 0] {}}]]
    lappend fields "\"registers\": \[[join [lmap name $names {json $name}] {, }]\]"
  }
  if {$kind eq "port"} {
    set bits [lmap pin $pins {regexp -inline {\d+(?=\]$)} $pin}]
    lappend fields "\"edge\": [json $edge]" "\"bits\": \[[join [lsort -integer $bits] {, }]\]"
  }
  return "{[join $fields {, }]}"
}

proc sta_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  return [kvg_sta_pin {*}[split $name /]]
}

set worst_bus ""
set rows {}
foreach key $buses {
  set group [dict get $groups $key]
  lassign [split $key >] source_key sink_key
  set sources [dict keys [dict get $group sources]]
  set sinks_of_bus [dict keys [dict get $group sinks]]
  set width [expr {min([llength $sources], [llength $sinks_of_bus])}]
  set stations {}
  foreach side [list $source_key $sink_key] {
    lassign [split $side |] unit bus kind
    if {$kind eq "register"} {
      lappend stations [json $unit]
    }
  }
  set fields [list \
    "\"source\": [endpoint_json $source_key $sources]" \
    "\"destination\": [endpoint_json $sink_key $sinks_of_bus]" \
    "\"width\": $width" \
    "\"source_bits\": [llength $sources]" \
    "\"destination_bits\": [llength $sinks_of_bus]" \
    "\"logic_depth\": [dict get $group depth]" \
    "\"stations\": \[[join $stations {, }]\]" \
    "\"nets\": [dict size [dict get $group nets]]"]

  if {$routed} {
    set layers {}
    foreach net [dict keys [dict get $group nets]] {
      dict for {layer length} [wire_by_layer $net] {
        if {[dict exists $layers $layer]} {
          set length [expr {$length + [dict get $layers $layer]}]
        }
        dict set layers $layer $length
      }
    }
    set routed_layers [lsort [lsearch -all -inline -not [dict keys $layers] {over *}]]
    set over_layers [lsort [lsearch -all -inline [dict keys $layers] {over *}]]
    set total [tcl::mathop::+ 0.0 {*}[lmap layer $routed_layers {dict get $layers $layer}]]
    set over [tcl::mathop::+ 0.0 {*}[lmap layer $over_layers {dict get $layers $layer}]]
    set layer_fields [lmap layer $routed_layers {format "%s: %.2f" [json $layer] [dict get $layers $layer]}]
    set over_fields [lmap layer $over_layers {format "%s: %.2f" [json [lindex $layer 1]] [dict get $layers $layer]}]
    lappend fields "\"wire_um\": [format %.2f $total]" "\"layers_um\": {[join $layer_fields {, }]}" \
      "\"over_macros_um\": [format %.2f $over]" "\"over_macros_layers_um\": {[join $over_fields {, }]}"

    # Worst setup path that runs through both sides of the bus
    set from [lmap pin $sources {sta_pin $pin}]
    set to [lmap pin $sinks_of_bus {sta_pin $pin}]
    set slack ""
    foreach end [find_timing_paths -through $from -through $to -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$slack eq "" || [$end slack] < $slack} {
        set slack [$end slack]
        set end_pin [get_full_name [$end pin]]
      }
    }
    if {$slack eq ""} {
      error "bus plan: no setup path through $key"
    }
    set slack [expr {$slack * 1e12}]
    lappend fields "\"slack_ps\": [format %.2f $slack]" "\"slack_endpoint\": [json $end_pin]"
    if {$worst_bus eq "" || $slack < $worst_bus} {
      set worst_bus $slack
    }
  }
  lappend rows "    {[join $fields {, }]}"
}

set summary [list "\"mode\": [json [expr {$routed ? "routed" : "placed"}]]" "\"database\": [json $database]" \
  "\"min_width\": $min_width" "\"max_logic_depth\": $max_logic_depth" "\"max_fan\": $max_fan"]

# Worst setup slack against sign-off's report
if {$routed} {
  # Output ports read 20 to 40 ps tighter in this timer than in sign-off's
  # (the reference pin's arrival), so the comparison takes the worst path
  # that ends inside the block.
  set worst ""
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property [get_property $path endpoint] direction] ne "output"} {
      set worst [expr {[$path slack] * 1e12}]
      break
    }
  }
  if {$worst eq ""} {
    error "bus plan: no setup path that ends inside the block"
  }
  set report [open $setup_report]
  set text [read $report]
  close $report
  set reported [lmap {line value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {set value}]
  if {![llength $reported]} {
    error "bus plan: no slack in $setup_report"
  }
  set signoff_first [expr {[lindex $reported 0] * 1000.0}]
  set signoff_worst [expr {[tcl::mathfunc::min {*}$reported] * 1000.0}]
  puts [format "bus plan: worst setup slack %.2f ps, sign-off %.2f ps (its first path %.2f ps), worst bus %.2f ps" \
    $worst $signoff_worst $signoff_first $worst_bus]
  if {abs($worst - $signoff_worst) > 1.0} {
    error [format "bus plan: worst setup slack %.2f ps differs from sign-off's %.2f ps by more than 1 ps" $worst $signoff_worst]
  }
  lappend summary "\"signoff\": [json $signoff_dir]" "\"unannotated_drivers\": $unannotated" \
    "\"worst_setup_ps\": [format %.2f $worst]" "\"signoff_worst_setup_ps\": [format %.2f $signoff_worst]" \
    "\"signoff_first_path_ps\": [format %.2f $signoff_first]" "\"worst_bus_setup_ps\": [format %.2f $worst_bus]"
}

set unit_fields {}
dict for {unit counts} $regions {
  lappend unit_fields "    [json $unit]: {[join [lmap {region count} $counts {format "%s: %d" [json $region] $count}] {, }]}"
}

set file [open $output w]
puts $file "{"
puts $file "  [join $summary ",\n  "],"
puts $file "  \"buses\": \["
puts $file [join $rows ",\n"]
puts $file "  \],"
puts $file "  \"regions\": {"
puts $file [join $unit_fields ",\n"]
puts $file "  }"
puts $file "}"
close $file
puts "bus plan: wrote $output"
