# Hand-off views of the routed block, one corner, mode or Liberty view a session

source flow/lib.tcl

if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
} else {
  set out_dir $build_dir/handoff
}
file mkdir $out_dir

# Views that do not depend on the corner come from the slow session, the
# parasitics from a session for each corner, the constraints from a session for
# each mode and each Liberty view from a session of its own. Shift is timed at
# the sign-off corners only.
set modes {func shift}
set corners {slow typical fast}
set view_corners {func {slow typical fast} shift {slow fast}}
set block_views {kvg.lef kvg.v kvg.gds}
set mode_views [lmap mode $modes {set mode kvg_$mode.sdc}]
set spef_views [lmap corner $corners {set corner kvg_$corner.spef}]
set lib_views {}
dict for {mode mode_corners} $view_corners {
  foreach corner $mode_corners {
    lappend lib_views kvg_${mode}_$corner.lib
  }
}

# Bump pads of a rail, as boxes in um
# Same grid as kvg_bump_points: 16 um pads on a 40 um grid centred on the die,
# VDD and VSS alternating like a chessboard.
proc bump_pads {net_name} {
  global bump_pitch bump_size die_width die_height
  set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
  set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
  set half [expr {$bump_size / 2.0}]
  set parity [expr {$net_name eq "VDD" ? 0 : 1}]
  set pads {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $i * $bump_pitch}]
      set y [expr {$first_y + $j * $bump_pitch}]
      lappend pads [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return $pads
}

# Read-back check
# It runs in a session of its own, so the netlist, the constraints, the LEF and
# the Liberty views are read here from their files alone.
if {[info exists ::env(HANDOFF_CHECK)]} {
  set failures {}
  foreach name [concat $block_views $mode_views $spef_views $lib_views] {
    set path $out_dir/$name
    if {![file exists $path]} {
      lappend failures "$name is missing"
    } elseif {[file size $path] == 0} {
      lappend failures "$name is empty"
    }
  }
  if {[llength $failures]} {
    error "hand-off views in $out_dir: [join $failures {, }]"
  }

  # Netlist
  kvg_read_lefs
  kvg_read_liberty slow
  if {[catch {read_verilog $out_dir/kvg.v; link_design kvg} message]} {
    error "kvg.v does not link: $message"
  }

  # Constraints stand alone
  # Each SDC is first run in an interpreter that knows only SDC commands, so a
  # source, a file read, a variable or a proc stops it. The object queries in it
  # are answered from the netlist and must each match something. It is then read
  # as constraints of its own mode.
  set sdc_commands {
    current_design set_units set_clock_groups
    set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_input_delay set_output_delay set_input_transition set_driving_cell set_load
    set_timing_derate set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    all_inputs all_outputs all_clocks all_registers list
  }
  proc sdc_clock {args} {
    lappend ::sdc_clocks [lindex $args [lsearch -exact $args -name]+1]
    return {}
  }
  proc sdc_query {command args} {
    if {$command eq "get_clocks"} {
      foreach name $args {
        if {$name ni $::sdc_clocks} {
          error "get_clocks $name: no such clock"
        }
      }
      return $args
    }
    set found [$command -quiet {*}$args]
    if {![llength $found]} {
      error "$command $args matches nothing in kvg.v"
    }
    return [lmap object $found {get_full_name $object}]
  }
  foreach name $mode_views {
    set ::sdc_clocks {}
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
      $reader hide $command
    }
    foreach command $sdc_commands {
      $reader alias $command list
    }
    $reader alias create_clock sdc_clock
    $reader alias create_generated_clock sdc_clock
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
      $reader alias $command sdc_query $command
    }
    set in [open $out_dir/$name]
    set text [read $in]
    close $in
    if {[catch {$reader eval $text} message]} {
      error "$name does not stand alone: $message"
    }
    interp delete $reader
    set mode [regsub {^kvg_(\w+)\.sdc$} $name {\1}]
    if {[catch {read_sdc -mode $mode $out_dir/$name} message]} {
      error "$name does not read: $message"
    }
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    if {[lsort $::sdc_clocks] ne {clk pclk} || $delays == 0} {
      error "$name holds the clocks {$::sdc_clocks} and $delays port delays"
    }
    puts "$name: SDC commands alone, every object found in kvg.v, clocks $::sdc_clocks, $delays port delays, read as mode $mode"
  }

  # Abstract
  if {[catch {read_lef $out_dir/kvg.lef} message]} {
    error "kvg.lef does not parse: $message"
  }
  set master [[ord::get_db] findMaster kvg]
  if {$master eq "NULL"} {
    error "kvg.lef holds no macro kvg"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  puts "kvg.lef: [llength $lef_pins] signal pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

  # Supply pins
  # Each rail needs its pin, with an M9 shape under every one of its bump pads.
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach {net_name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      error "kvg.lef has no $net_name pin"
    }
    if {[$mterm getSigType] ne $use} {
      error "kvg.lef: $net_name is USE [$mterm getSigType], not $use"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      error "kvg.lef: $net_name has no M9 shape"
    }
    set pads [bump_pads $net_name]
    foreach pad $pads {
      lassign [lmap value $pad {expr {round($value * $dbu)}}] left bottom right top
      set covered 0
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "kvg.lef: no M9 shape of $net_name under the pad at ([lindex $pad 0], [lindex $pad 1]) um"
      }
    }
    puts "kvg.lef: $net_name (USE $use) has [llength $shapes] M9 shapes under [llength $pads] pads"
  }

  # Every Liberty view must parse, list the same signal pins as the LEF and
  # state the derates that its delay arcs carry.
  foreach name $lib_views {
    set library [file rootname $name]
    if {[catch {read_liberty $out_dir/$name} message]} {
      error "$name does not parse: $message"
    }
    set cell [get_lib_cells -quiet $library/kvg]
    if {$cell eq ""} {
      error "$name holds no cell kvg"
    }
    set lib_pins [lmap pin [get_lib_pins -quiet $library/kvg/*] {get_name $pin}]
    set missing [lmap pin_name $lef_pins {if {$pin_name in $lib_pins} continue; set pin_name}]
    set extra [lmap pin_name $lib_pins {if {$pin_name in $lef_pins} continue; set pin_name}]
    if {[llength $missing] || [llength $extra]} {
      error "$name against kvg.lef: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      error "$name has no timing arcs"
    }
    set in [open $out_dir/$name]
    set head [read $in 2000]
    close $in
    if {![regexp {comment : "Delay arcs derated for on-chip variation: late ([0-9.]+), early ([0-9.]+)"} $head -> late early]
        || $late <= 1.0 || $early >= 1.0} {
      error "$name carries no derate"
    }
    puts "$name: [llength $lib_pins] pins, $arcs arc sets, delay arcs derated late $late and early $early"
  }
  puts "hand-off views in $out_dir: all present and read back"
  exit 0
}

# Constraints of one mode
# The parasitics are read before the constraints, as at sign-off, because the
# register that each port budget refers to is chosen from the clock arrivals.
if {[info exists ::env(MODE)] && ![info exists ::env(CORNER)]} {
  set mode $::env(MODE)
  if {$mode ni $modes} {
    error "MODE must be one of $modes, not $mode"
  }
  set target $out_dir/kvg_$mode.sdc
  file delete -force $target

  kvg_read_lefs
  kvg_read_liberty slow
  read_db $build_dir/final.odb
  read_spef $out_dir/kvg_slow.spef
  set ::clock_tree_built 1
  read_sdc ${sdc_prefix}_$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # write_sdc names no unit, so the units in force go in after current_design.
  with_output_to_variable units {report_units}
  if {![regexp {time (\S+)} $units -> time_unit] || ![regexp {capacitance (\S+)} $units -> cap_unit]} {
    error "no time or capacitance unit in: $units"
  }
  set written [file dirname $out_dir]/handoff_sdc/kvg_$mode.written.sdc
  file mkdir [file dirname $written]
  write_sdc $written
  set in [open $written]
  set text [read $in]
  close $in
  if {![regsub -line {^current_design kvg$} $text "&\nset_units -time $time_unit -capacitance $cap_unit" text]} {
    error "$written has no current_design line"
  }
  set out [open $target w]
  puts $out "# kvg constraints in mode $mode, generated by make handoff (flow/handoff.tcl) from ${sdc_prefix}_$mode.sdc"
  puts -nonewline $out $text
  close $out
  exit 0
}

set corner $::env(CORNER)
if {$corner ni $corners} {
  error "CORNER must be one of $corners, not $corner"
}

# Liberty view of one mode at one corner
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  if {![dict exists $view_corners $mode] || $corner ni [dict get $view_corners $mode]} {
    error "no Liberty view of mode $mode at the $corner corner"
  }
  set library kvg_${mode}_$corner
  set target $out_dir/$library.lib
  file delete -force $target

  # Constraints without drivers
  # The timing model adds an input's driving cell into every arc that starts
  # there, clock included, so the model is written from a copy of the
  # constraints without set_driving_cell.
  set work_dir [file dirname $out_dir]/handoff_work/$library
  file delete -force $work_dir
  file mkdir $work_dir
  set dropped 0
  foreach path [glob constraints/*.sdc] {
    set in [open $path]
    set out [open $work_dir/[file tail $path] w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} $line]} {
          error "$path: a set_driving_cell line continues on the next line"
        }
        incr dropped
        continue
      }
      puts $out $line
    }
    close $in
    close $out
  }
  if {!$dropped} {
    error "no set_driving_cell line found in constraints/"
  }

  # Routed block at this corner
  # The parasitics are read before the constraints, as in the mode sessions,
  # and the port budgets count from the built tree.
  kvg_read_lefs
  kvg_read_liberty $corner
  read_db $build_dir/final.odb
  read_spef $out_dir/kvg_$corner.spef
  set ::clock_tree_built 1
  read_sdc $work_dir/[file tail ${sdc_prefix}]_$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # Timing model
  set model $work_dir/kvg.written.lib
  write_timing_model -library_name $library -cell_name kvg $model

  # Global derates of the mode
  # The written SDC states them as the timer holds them. Where the cell and
  # wire derates differ, the larger late and the smaller early factor are used.
  write_sdc $work_dir/kvg.written.sdc
  set in [open $work_dir/kvg.written.sdc]
  set text [read $in]
  close $in
  set late_factors {}
  set early_factors {}
  foreach {line options factor} [regexp -all -inline -line {^set_timing_derate ((?:-\w+ )+)([0-9.]+)$} $text] {
    if {"-cell_check" in $options} {
      continue
    }
    if {"-late" in $options} {
      lappend late_factors $factor
    } elseif {"-early" in $options} {
      lappend early_factors $factor
    }
  }
  if {![llength $late_factors] || ![llength $early_factors]} {
    error "${sdc_prefix}_$mode.sdc sets no global late and early derate"
  }
  set late [format %.4g [tcl::mathfunc::max {*}$late_factors]]
  set early [format %.4g [tcl::mathfunc::min {*}$early_factors]]

  # Derated view
  # The model holds the derates in its setup and hold checks but writes its
  # delay arcs without them. It writes each delay arc twice, the early times in
  # the group with an sdf_cond, so every cell_rise and cell_fall table is scaled
  # here by the late or the early factor. Transitions, checks and the clock tree
  # paths are left as written.
  set arc_types {
    combinational combinational_rise combinational_fall rising_edge falling_edge preset clear
    three_state_enable three_state_disable three_state_enable_rise three_state_enable_fall
    three_state_disable_rise three_state_disable_fall
  }
  set other_types {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
  set in [open $model]
  set derated $work_dir/kvg.derated.lib
  set out [open $derated w]
  set in_cell 0
  set pin_name {}
  set group {}
  set depth 0
  set arcs {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*library\s*\(} $line]} {
      puts $out $line
      puts $out "  comment : \"Delay arcs derated for on-chip variation: late $late, early $early\";"
      continue
    }
    if {[regexp {^\s*cell\s*\(} $line]} {
      set in_cell 1
    }
    if {!$in_cell && [regexp {^\s*comment\s*:} $line]} {
      continue
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name
    if {![llength $group] && ![regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
      puts $out $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }

    set type combinational
    set related {}
    set is_early 0
    foreach entry $group {
      regexp {^\s*timing_type\s*:\s*(\w+)} $entry -> type
      regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $entry -> related
      if {[regexp {^\s*sdf_cond\s*:} $entry]} {
        set is_early 1
      }
    }
    if {$type in $arc_types} {
      set factor [expr {$is_early ? $early : $late}]
      dict lappend arcs "$pin_name from $related ($type)" $is_early
      set in_table 0
      foreach entry $group {
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $entry]} {
          set in_table 1
        }
        if {$in_table && [string first \" $entry] >= 0} {
          if {![regexp {^([^"]*)"([^"]*)"([^"]*)$} $entry -> before values after]} {
            error "$model: cannot scale the line: $entry"
          }
          set values [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}]
          set entry "$before\"[join $values ,]\"$after"
        }
        if {$in_table && [string first "\}" $entry] >= 0} {
          set in_table 0
        }
        puts $out $entry
      }
    } elseif {$type in $other_types || [regexp {^(setup|hold|recovery|removal|skew|nochange|non_seq)_} $type]} {
      puts $out [join $group \n]
    } else {
      error "$model: timing type $type of pin $pin_name is neither a delay arc nor a check"
    }
    set group {}
  }
  close $in
  close $out
  if {[llength $group]} {
    error "$model ends inside a timing group of pin $pin_name"
  }

  # A timer reads an arc's late group for setup and its early group for hold,
  # so a view that lacks either would be wrong for one of them.
  if {![dict size $arcs]} {
    error "$model has no delay arcs"
  }
  dict for {arc kinds} $arcs {
    if {0 ni $kinds || 1 ni $kinds} {
      error "$model: the arc of $arc has no [expr {0 in $kinds ? "early" : "late"}] group"
    }
  }
  file rename -force $derated $target
  puts "$library.lib: [dict size $arcs] delay arcs, late groups derated by $late and early groups by $early"
  exit 0
}

# Parasitics and block views at this corner
# Old views are deleted first, so that no view is written through a link
# into another folder.
set views [list kvg_$corner.spef]
if {$corner eq "slow"} {
  lappend views {*}$block_views
}
foreach name $views {
  file delete -force $out_dir/$name
}

kvg_read_lefs
kvg_read_liberty $corner
read_db $build_dir/final.odb
kvg_set_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/kvg_$corner.spef

if {$corner eq "slow"} {
  # Supply pins
  # The grid has no supply terminals, so for the abstract alone each rail gets
  # one here, with a shape on every M9 strap of the rail under each of its bump
  # pads. A strap counts when its middle lies under the pad, as for the sign-off
  # feed points. The database on disk is left as it is.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {net_name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $use
    $bterm setIoType INOUT
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps $box
        }
      }
    }
    set shapes {}
    foreach pad [bump_pads $net_name] {
      lassign [lmap value $pad {expr {round($value * $dbu)}}] left bottom right top
      set bpin [odb::dbBPin_create $bterm]
      foreach box $straps {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$middle < $left || $middle > $right} {
          continue
        }
        set shape [list [$box xMin] [expr {max($bottom, [$box yMin])}] [$box xMax] [expr {min($top, [$box yMax])}]]
        odb::dbBox_create $bpin [$box getTechLayer] {*}$shape
        lappend shapes $shape
      }
      if {![llength [$bpin getBoxes]]} {
        error "no M9 strap of $net_name under the pad at ([lindex $pad 0], [lindex $pad 1]) um"
      }
      $bpin setPlacementStatus FIRM
    }

    # Every sign-off feed point must fall on the pin.
    foreach point [kvg_bump_points $net_name] {
      lassign [lmap value $point {expr {round($value * $dbu)}}] x y
      set found 0
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "feed point ($point) of $net_name lies on no pin shape"
      }
    }
    puts "$net_name pin: [llength [$bterm getBPins]] pads, [llength $shapes] M9 shapes"
  }

  # Abstract and copies
  write_abstract_lef $out_dir/kvg.lef

  # The copies are streamed rather than made with file copy, which would copy a
  # link as a link and keep the source's date, older than the views for make.
  foreach {source target} {final.v kvg.v final.gds kvg.gds} {
    set in [open $build_dir/$source rb]
    set out [open $out_dir/$target wb]
    fcopy $in $out
    close $in
    close $out
  }
}
