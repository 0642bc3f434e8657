# Picture of the routed design with the wide buses highlighted

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $build_dir/final.def
set block [ord::get_db_block]

# Bus ends
# A bus is traced from the output pins of its source registers, macros or ports to the data
# pins of its sink registers, macros or ports, so each list names the pins at both ends.
proc register_outputs {pattern} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc register_inputs {pattern} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set iterm [$inst findITerm D]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc macro_pins {pattern} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc port_pins {pattern} {
  global block
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pins $bterm
    }
  }
  return $pins
}

# Tracing
# The nets of a bus are those reached forward from its sources and backward from its sinks
# through combinational cells (port buffers, hold and repair buffers, the crossbar's AND-OR
# cells). Registers and macros end the trace, and twelve cell levels bound it.
proc passes {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

proc reach {pins direction} {
  set front {}
  foreach pin $pins {
    lappend front [$pin getNet]
  }
  set seen [dict create]
  for {set level 0} {$level <= 12 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![passes $inst]} {
          continue
        }
        set io [$iterm getIoType]
        if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_io [$other getIoType]
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "backward" && $other_io eq "INPUT")} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
  return $seen
}

proc bus_nets {sources sinks} {
  set forward [reach $sources forward]
  set backward [reach $sinks backward]
  set nets {}
  foreach net [dict keys $forward] {
    if {[dict exists $backward $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Buses
# Highlight groups have fixed colors, given here as drawn for the legend.
set buses {}
lappend buses [list 3 "#ff00ff" "AXI read data" \
  [port_pins m_axi_rdata*] [register_inputs fill.input_slice*]]
lappend buses [list 5 "#00a000" "fill" \
  [register_outputs fill.station_slice*] [macro_pins wd_in*]]
lappend buses [list 0 "#00ff00" "bank read, crossbar" \
  [concat [macro_pins rd_out*] [register_outputs bank*.read_slice*]] \
  [concat [register_inputs bank*.read_slice*] [register_inputs crossbar_slice*.port*]]]
foreach port {0 1 2 3} group {4 7 2 1} color {"#ff0000" "#4040ff" "#00ffff" "#ffff00"} {
  lappend buses [list $group $color "port $port" \
    [concat [register_outputs crossbar_slice*.port$port.*] [register_outputs port$port.*]] \
    [concat [register_inputs port$port.station_slice*] [register_inputs port$port.output_slice*] \
      [port_pins cons${port}_data*]]]
}

# Every sink must be reached, or the names or the netlist have changed under the picture.
foreach bus $buses {
  lassign $bus group color text sources sinks
  set nets [bus_nets $sources $sinks]
  set reached 0
  foreach sink $sinks {
    if {[lsearch -exact $nets [$sink getNet]] >= 0} {
      incr reached
    }
  }
  puts [format "%-20s %4d sources %4d of %4d sinks reached %5d nets" $text [llength $sources] \
    $reached [llength $sinks] [llength $nets]]
  if {[llength $sinks] == 0 || $reached < [llength $sinks]} {
    error "the $text bus does not reach all of its sinks"
  }
  foreach net $nets {
    gui::highlight_net [$net getName] $group
  }
}

# Legend under the die
# Label text keeps its size in pixels, about 7.5 a letter, whatever the scale.
set resolution 0.38
set x 2
foreach bus $buses {
  lassign $bus group color text
  add_label -position [list $x -11] -anchor "left center" -color $color -size 11 $text
  set x [expr {$x + $resolution * (7.5 * [string length $text] + 24)}]
}
# The label names the layout: the commit that make passes, else the build folder.
if {[info exists ::env(PICTURE_LABEL)]} {
  set run $::env(PICTURE_LABEL)
} else {
  set run [file tail [file normalize $build_dir]]
}
set die_right [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_label -position [list [expr {$die_right + 1.2}] -11] -anchor "right center" -color white -size 11 "$run final.def"

# Image
# Every other wire is drawn in dark grey on its routing layer, without vias, and the supply
# grid, fillers, cells and the macros' obstructions are left out, so the macros show as outlines.
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
    gui::set_display_controls "Layers/$name" color "#2c2c2c"
  } elseif {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/$name" visible false
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list -4 -15 [expr {[$die xMax] / double($dbu) + 5.7}] [expr {[$die yMax] / double($dbu) + 4.6}]] -resolution $resolution [file normalize $::env(PICTURE)]
