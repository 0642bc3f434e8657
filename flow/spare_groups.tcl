# Spare groups: centres from the macro row, free sites near each centre, and
# the cells of each group with their inputs tied, locked and kept from repair.
# The including script has opened the block and set block, db and dbu.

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
set north_pitch [expr {min($spare_north_pitch, (($core_x1 - $core_x0) / double($dbu) - 1.5 * $spare_first_x) / ($spare_north_groups - 1))}]
for {set row 0} {$row < $spare_north_rows} {incr row} {
  set y [expr {round($row_y1 + ($row + 0.5) * ($core_y1 - $row_y1) / double($spare_north_rows))}]
  foreach x [spare_columns $core_x0 $core_x1 $north_pitch] {
    lappend centres [list north $x $y]
  }
}
for {set group 0} {$group < $spare_east_groups} {incr group} {
  set x [expr {round(($row_x1 + $core_x1) / 2.0)}]
  set y [expr {round($row_y0 + ($group + 1) * ($row_y1 - $row_y0) / double($spare_east_groups + 1))}]
  lappend centres [list east $x $y]
}
puts "spare: [llength $centres] groups, north pitch [format %.2f $north_pitch] um"
if {[llength $centres] != $spare_group_count} {
  error "the spare plan has $spare_group_count groups, the core takes [llength $centres]"
}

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

# Spare list
# One line a cell, with its group's centre and its place in um.
proc spare_write_list {path} {
  global spares centres dbu
  set out [open $path w]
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
}
