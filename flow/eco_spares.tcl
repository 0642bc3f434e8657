# Procedures of the metal-only ECOs on the spares of the compact derivative
# The including script sets eco_name, the prefix of its messages, and
# eco_prefix, the prefix of the nets it creates.

# Netlist queries
# A register's cell is named after its RTL register, with the synthesis
# suffix after a dollar sign. Each query stops the run when the netlist is not
# as this script expects it.
proc eco_register {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$::eco_name: [llength $found] register cells for $name"
  }
  return [lindex $found 0]
}

proc eco_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$pattern\$*" [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$::eco_name: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$::eco_name: net [$net getName] has no driving cell"
}

proc eco_expect {inst pattern} {
  if {![regexp $pattern [[$inst getMaster] getName]]} {
    error "$::eco_name: [$inst getName] is a [[$inst getMaster] getName], expected $pattern"
  }
  return $inst
}

# The input pin of a gate that a net reaches
proc eco_pin_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != 1} {
    error "$::eco_name: [$inst getName] takes [$net getName] on [llength $pins] pins"
  }
  return [lindex $pins 0]
}

proc eco_other_input {inst pin} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    error "$::eco_name: [$inst getName] has [llength $nets] other inputs than $pin"
  }
  return [lindex $nets 0]
}

# Whether a net carries another's value through the buffers and inverter
# pairs that repair put on it
proc eco_same_as {net target} {
  set inverted 0
  for {set level 0} {$level < 8} {incr level} {
    if {$net eq $target && !$inverted} {
      return 1
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [eco_driver $net]
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [eco_net $driver A]
  }
  return 0
}

# Reset polarity
# A net of a reset tree is traced back through buffers and inverters to its
# synchronizer's output flop, whose only output is QN. The result is 1 where
# the net carries rst_n itself and 0 where it carries the inverse.
proc eco_reset_polarity {net synchronizer} {
  set true 1
  for {set level 0} {$level < 16} {incr level} {
    set driver [eco_driver $net]
    set master [[$driver getMaster] getName]
    if {[string first "$synchronizer\$" [$driver getName]] == 0} {
      return [expr {!$true}]
    }
    if {[regexp {^INV} $master]} {
      set true [expr {!$true}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "$::eco_name: [$net getName] is not on the reset tree of $synchronizer"
    }
    set net [eco_net $driver A]
  }
  error "$::eco_name: [$net getName] is too deep in the reset tree of $synchronizer"
}

proc eco_check_reset {net synchronizer polarity} {
  if {[eco_reset_polarity $net $synchronizer] != $polarity} {
    error "$::eco_name: [$net getName] has the wrong polarity of $synchronizer"
  }
}

# Spares
# A spare is free while its outputs drive nothing. Ties stay with their group
# and serve as constants for the pins that a fix takes off a reset.
proc eco_read_spares {path} {
  global spares tie_groups
  set block [ord::get_db_block]
  set spares {}
  set tie_groups {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] name master kind group group_x group_y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$::eco_name: spare $name is not in the database"
    }
    if {$kind in {tielo tiehi}} {
      lappend tie_groups [list $kind [[$inst getFirstOutput] getNet] {*}[$inst getLocation]]
      continue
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
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

# The middle of a list of cells
proc eco_middle {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set used {}
proc eco_take {master near} {
  global spares used
  lassign [eco_middle $near] x y
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    error "$::eco_name: no free spare $master left"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $spares $master] {
    set distance [eco_distance $inst $x $y]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lappend used $best
  puts "$::eco_name: [$best getName] ($master) taken, [expr {$best_distance / 1000.0}] um from its cells"
  return $best
}

# A new gate from a spare: PINS pairs input pins with nets, and its output
# drives a new net of the given name. NEAR lists the cells it serves.
proc eco_gate {master pins output name near} {
  set block [ord::get_db_block]
  set inst [eco_take $master $near]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $::eco_prefix$name]
  [$inst findITerm $output] connect $net
  return $net
}

proc eco_move {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# A pin tied to the constant of the nearest spare group
proc eco_tie {inst pin kind} {
  global tie_groups
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach group $tie_groups {
    lassign $group group_kind net group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$group_kind eq $kind && $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  eco_move $inst $pin $best
  puts "$::eco_name: [$inst getName]/$pin tied to [$best getName]"
}

set changed_ends {}
proc eco_end {inst pin} {
  global changed_ends
  lappend changed_ends [list [$inst getName] $pin]
}

# A new flop hangs from the nearest leaf of the source register's clock that
# no clock gate lies above.
proc eco_clock_leaf {flop source} {
  set block [ord::get_db_block]
  set clock_root [eco_net $source CLK]
  while {![llength [$clock_root getBTerms]]} {
    set clock_root [eco_net [eco_expect [eco_driver $clock_root] {^(BUF|INV|HB)}] A]
  }
  set best_leaf ""
  set best_distance 1e18
  lassign [$flop getLocation] flop_x flop_y
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set up $net
    set leaf_driver ""
    while {![llength [$up getBTerms]]} {
      set up_driver [eco_driver $up]
      if {![regexp {^(BUF|INV|HB)} [[$up_driver getMaster] getName]]} {
        break
      }
      if {$leaf_driver eq ""} {
        set leaf_driver $up_driver
      }
      set up [eco_net $up_driver A]
    }
    if {$up eq $clock_root && $leaf_driver ne ""} {
      set distance [eco_distance $leaf_driver $flop_x $flop_y]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $net
      }
    }
  }
  if {$best_leaf eq ""} {
    error "$::eco_name: no ungated leaf of [$clock_root getName]"
  }
  [$flop findITerm CLK] connect $best_leaf
  puts "$::eco_name: [$flop getName] on [$best_leaf getName]"
  return $best_leaf
}

# Scan chain through a new flop
# The scan load of the source register, the next flop or a buffer in front of
# it, moves behind the new flop.
proc eco_scan_load {iterm} {
  set inst [$iterm getInst]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal] && ![eco_scan_load $load]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc eco_chain_after {flop source} {
  set source_n [eco_net $source QN]
  set scan_loads {}
  foreach iterm [$source_n getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop && [eco_scan_load $iterm]} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] != 1} {
    error "$::eco_name: [$source getName] has [llength $scan_loads] scan loads, expected one"
  }
  set chain_next [lindex $scan_loads 0]
  $chain_next disconnect
  $chain_next connect [eco_net $flop QN]
  [$flop findITerm SI] connect $source_n
  eco_end [$chain_next getInst] [[$chain_next getMTerm] getName]
}

# Base layers
# Every cell's master, place and orientation before the fix, and the list of
# cells added, removed or changed since.
proc eco_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc eco_place_changes {start_places} {
  set changed {}
  set now_places [eco_places]
  dict for {name place} $now_places {
    if {![dict exists $start_places $name]} {
      lappend changed "added $name"
    } elseif {[dict get $start_places $name] ne $place} {
      lappend changed "changed $name [dict get $start_places $name] -> $place"
    }
  }
  dict for {name place} $start_places {
    if {![dict exists $now_places $name]} {
      lappend changed "removed $name"
    }
  }
  return $changed
}

# Chain list
# Each new flop goes into the list right behind its source register. INSERTS
# pairs the source's cell name with the new flop's.
proc eco_write_chains {in_path out_path inserts} {
  set file [open $in_path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set out [open $out_path w]
  set shifts {}
  set found {}
  foreach line $lines {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> chain position name]} {
      error "$::eco_name: unread line of the chain list: $line"
    }
    if {[dict exists $shifts $chain]} {
      set position [expr {$position + [dict get $shifts $chain]}]
    }
    puts $out "$chain $position $name"
    if {[dict exists $inserts $name]} {
      puts $out "$chain [expr {$position + 1}] [dict get $inserts $name]"
      dict incr shifts $chain
      lappend found $name
    }
  }
  close $out
  dict for {name flop} $inserts {
    if {$name ni $found} {
      error "$::eco_name: $name is on no chain of the list"
    }
  }
}
