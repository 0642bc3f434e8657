# Picture of the placed design with the standard cells colored by unit

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $build_dir/place.def
set block [ord::get_db_block]

# Units
# The gui has eight highlight groups with fixed colors. Seven go to the units, and cells of no
# unit (step FIFO, delivery, event collection, the bank access registers and macro clock gates
# in the south strip, buffers that reach no register) keep the plain cell color. The legend
# colors are the highlight colors as drawn over black.
set units {
  {index  7 {^control\.(index_queue|window)}                          "#4d4dcf" "index queue, window"}
  {sched  3 {^control\.(lookahead|slot_table)}                        "#cf4dcf" "look-ahead, slot table"}
  {fill   0 {^(control\.fetch|fill)\.}                                "#4dcf4f" "fetch, fill"}
  {read   4 {^bank[0-3]\.(read_slice|data_)}                          "#cf4d4f" "bank read registers"}
  {cross  2 {^(crossbar_slice[0-3]\.|port[0-3]\.(station|crossbar_))} "#4dcfd1" "crossbar, stations"}
  {output 1 {^port[0-3]\.(output_slice|out_)}                         "#cfcf4f" "port output registers"}
  {apb    5 {^(apb|[a-z_]*_sync)[._]}                                 "#4d8e4f" "APB, crossings"}
}
set order {}
foreach unit $units {
  lassign $unit key group
  lappend order $key
  set group_of($key) $group
}
lappend order rest

# Named cells
# Registers, clock gates and synchronizers keep their hierarchical names, so a cell whose name
# holds a dot takes the first unit whose pattern matches, or none. Macros, taps and tie cells
# are left out.
set named {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[string first . $name] < 0} {
    lappend unnamed $inst
    continue
  }
  set unit rest
  foreach entry $units {
    lassign $entry key group pattern
    if {[regexp $pattern $name]} {
      set unit $key
      break
    }
  }
  set unit_of([$inst getId]) $unit
  set distance([$inst getId]) 0
  lappend named $inst
}

# Loads and drivers of the unnamed cells
# Clock, reset, scan enable and select nets reach far beyond one unit, so nets of more than
# 32 pins do not count as connections.
foreach inst $unnamed {
  set id [$inst getId]
  set loads_of($id) {}
  set drivers_of($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    foreach other $iterms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {$output} {
        lappend loads_of($id) [$other_inst getId]
      } elseif {[$other getIoType] eq "OUTPUT"} {
        lappend drivers_of($id) [$other_inst getId]
      }
    }
  }
}

proc majority {votes_name} {
  global order
  upvar $votes_name votes
  set best ""
  set best_votes 0
  foreach unit $order {
    if {[info exists votes($unit)] && $votes($unit) > $best_votes} {
      set best $unit
      set best_votes $votes($unit)
    }
  }
  return $best
}

# Unnamed cells by their loads
# Logic is counted with the nearest registers it feeds. In every round an unnamed cell looks at
# those of its loads that have a unit, keeps the ones closest to a named register and takes the
# unit most of them have, one level further away. Ties go to the unit listed first, and named
# cells of no unit vote as "rest". Taking the nearest registers rather than all of them keeps
# deep control cones with the unit they mostly serve (the look-ahead compare also ends in the
# index queue's ready flag, several levels past the slot table).
for {set round 1} {$round <= 40} {incr round} {
  array unset next
  foreach inst $unnamed {
    set id [$inst getId]
    set nearest ""
    array unset votes
    foreach load $loads_of($id) {
      if {![info exists unit_of($load)]} {
        continue
      }
      if {$nearest eq "" || $distance($load) < $nearest} {
        set nearest $distance($load)
        array unset votes
      }
      if {$distance($load) == $nearest} {
        incr votes($unit_of($load))
      }
    }
    if {$nearest ne ""} {
      set next($id) [list [expr {$nearest + 1}] [majority votes]]
    }
  }
  set changes 0
  foreach {id entry} [array get next] {
    lassign $entry steps unit
    if {![info exists unit_of($id)] || $unit_of($id) ne $unit || $distance($id) != $steps} {
      incr changes
    }
    set unit_of($id) $unit
    set distance($id) $steps
  }
  puts "load round $round: $changes cells changed"
  if {$changes == 0} {
    break
  }
}

# Unnamed cells by their drivers
# Cells whose loads reach no named register (bank address logic into the macros, port
# buffers) take the unit most of their drivers have, again in rounds.
set remaining {}
foreach inst $unnamed {
  if {![info exists unit_of([$inst getId])]} {
    lappend remaining $inst
  }
}
for {set round 1} {$round <= 40} {incr round} {
  array unset next
  foreach inst $remaining {
    set id [$inst getId]
    array unset votes
    foreach driver $drivers_of($id) {
      if {[info exists unit_of($driver)]} {
        incr votes($unit_of($driver))
      }
    }
    set unit [majority votes]
    if {$unit ne ""} {
      set next($id) $unit
    }
  }
  set changes 0
  foreach {id unit} [array get next] {
    if {![info exists unit_of($id)] || $unit_of($id) ne $unit} {
      incr changes
    }
    set unit_of($id) $unit
  }
  puts "driver round $round: $changes cells changed"
  if {$changes == 0} {
    break
  }
}

# Highlights
foreach inst [concat $named $unnamed] {
  set id [$inst getId]
  set unit rest
  if {[info exists unit_of($id)]} {
    set unit $unit_of($id)
  }
  incr count($unit)
  if {$unit ne "rest"} {
    gui::highlight_inst [$inst getName] $group_of($unit)
  }
}
foreach unit $order {
  if {![info exists count($unit)]} {
    error "no cell matches unit $unit"
  }
  puts [format "%-8s %6d cells" $unit $count($unit)]
}

# Legend under the die
# Label text keeps its size in pixels, about 7.5 a letter, whatever the scale. Cells less than
# a pixel tall are not drawn unless highlighted, so the scale must stay at or below the row
# height of 0.27 um for the plain cells to show.
set resolution 0.27
set x 2
set y -10.5
foreach unit $units {
  lassign $unit key group pattern color text
  add_label -position [list $x $y] -anchor "left center" -color $color -size 11 $text
  set x [expr {$x + $resolution * (7.5 * [string length $text] + 24)}]
  if {$key eq "read"} {
    set x 2
    set y -16.5
  }
}
add_label -position [list $x $y] -anchor "left center" -color "#a0a0a0" -size 11 "other"
# The label names the layout: the commit that make passes, else the build folder.
if {[info exists ::env(PICTURE_LABEL)]} {
  set run $::env(PICTURE_LABEL)
} else {
  set run [file tail [file normalize $build_dir]]
}
set die_right [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
add_label -position [list [expr {$die_right + 1.2}] $y] -anchor "right center" -color white -size 11 "$run place.def"

# Macro names
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[regexp {^bank(\d)\.slice(\d)} [$inst getName] -> bank slice]} {
    add_label -position [list $x [expr {$y + 2.5}]] -color "#b0b0b0" -size 9 "bank$bank"
    add_label -position [list $x [expr {$y - 2.5}]] -color "#b0b0b0" -size 9 "slice$slice"
  } else {
    add_label -position [list $x $y] -color "#b0b0b0" -size 9 "queue"
  }
}

# Image
# Without the macros' own shapes the macros are drawn as outlines and the channels stay open.
# Only the pin layers are shown, in grey, for the pins at the edges. Taps are left out because
# their columns would read as cells.
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[string match {M[4-7]} $name]} {
    gui::set_display_controls "Layers/$name" color "#707070"
  } elseif {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/$name" visible false
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list -4 -20 [expr {[$die xMax] / double($dbu) + 5.7}] [expr {[$die yMax] / double($dbu) + 4.6}]] -resolution $resolution [file normalize $::env(PICTURE)]
