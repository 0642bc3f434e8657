# Hold buffers of a routed kvg by the end they serve and by that end's slack before repair

source flow/lib.tcl

kvg_read_lefs
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Stage of each buffer
# A buffer belongs to the first stage whose database holds it: the tree
# stage's repair, the repair on global routes, or the ECO on extracted wires.
proc hold_names {path} {
  set names {}
  set def [open $path]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $def
  return $names
}
set tree_names [hold_names $build_dir/cts.def]
set route_names [hold_names $build_dir/route.def]

# Slack before repair
# Each stage writes the fast corner's hold slack of its ends before it repairs.
proc hold_read_ends {path} {
  set ends {}
  if {![file exists $path]} {
    error "no hold ends report $path"
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
      dict set ends $pin $slack
    }
  }
  close $file
  return $ends
}
set slack_before [dict create tree [hold_read_ends $build_dir/reports/hold_ends_cts.rpt] \
  route [hold_read_ends $build_dir/reports/hold_ends_route.rpt] \
  eco [hold_read_ends $build_dir/reports/hold_ends_eco.rpt]]

proc hold_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc hold_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc hold_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The ends behind a buffer: the register, macro and port pins that it reaches
# through buffers and logic, up to 16 levels.
proc hold_ends {inst} {
  set ends {}
  set seen {}
  set nets [list [[hold_output $inst] getNet]]
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
          lappend ends [list pin [$cell getName]/[[$iterm getMTerm] getName]]
          continue
        }
        set output [hold_output $cell]
        if {$output ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $ends
}

# The first driver ahead of a buffer chain that is not itself a buffer.
proc hold_source {inst} {
  set cell $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[hold_input $cell] getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    if {[string match port_buffer_* [$driver getName]]} {
      return [list port [$driver getName]]
    }
    if {![hold_is_buffer $driver]} {
      return [list cell [$driver getName]]
    }
    set cell $driver
  }
  return [list none ""]
}

# Class of one end
proc hold_class {end source} {
  lassign $end kind name
  if {$kind eq "port"} {
    return output_port
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  set pin [file tail $name]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  if {$pin eq "SI"} {
    return scan_shift
  }
  if {[lindex $source 0] eq "port"} {
    return input_port
  }
  return register
}

# Slack bins, in ps, of the worst end a buffer serves, against the flow's margin

set counts {}
set class_totals {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  if {[dict exists $tree_names [$inst getName]]} {
    set stage tree
  } elseif {[dict exists $route_names [$inst getName]]} {
    set stage route
  } else {
    set stage eco
  }
  set source [hold_source $inst]
  set ends [hold_ends $inst]
  set classes {}
  set worst ""
  foreach end $ends {
    dict incr classes [hold_class $end $source]
    set key [string map {\\[ [ \\] ]} [lindex $end 1]]
    if {[dict exists $slack_before $stage $key]} {
      set slack [dict get $slack_before $stage $key]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $classes] 0]
  if {$class eq ""} {
    set class unconnected
  }
  set margin $hold_margin
  if {$worst eq ""} {
    set bin "not reported"
  } elseif {$worst < -10.0} {
    set bin "below -10"
  } elseif {$worst < 0.0} {
    set bin "-10 to 0"
  } elseif {$worst < $margin} {
    set bin "0 to $margin"
  } else {
    set bin "$margin and above"
  }
  dict incr counts "$stage\t$class\t$bin"
  dict incr class_totals $class
  incr total
}

set report [open $build_dir/reports/hold_buffers.rpt w]
puts $report "stage\tclass\tslack before repair (ps)\tbuffers"
foreach key [lsort [dict keys $counts]] {
  puts $report "$key\t[dict get $counts $key]"
}
foreach class [lsort [dict keys $class_totals]] {
  puts $report "all\t$class\t\t[dict get $class_totals $class]"
}
puts $report "total\t\t\t$total"
close $report
puts "hold buffers: $total, by class in $build_dir/reports/hold_buffers.rpt"
