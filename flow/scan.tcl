# Scan insertion for kvg: flop swap after the floorplan, chain stitching after global placement

# Chains 0 to 14 shift on clk and chain 15 on pclk.
set scan_core_chains 15
set scan_apb_chain 15

# Clock port of a flop, found by walking its clock net back through buffers and gates.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  error "scan: the clock of [$inst getName] reaches no port"
}

proc scan_port_clock {name} {
  if {[string match apb_* $name] || $name eq "presetn" || $name eq "scan_in\[15\]"} {
    return pclk
  }
  return clk
}

# True where a flop is the first stage of a synchronizer: its data cone, up to the previous
# registers, holds a register or port of another clock. The search stops after 256 nets, which
# only cuts short wide cones, since a first stage sits behind one or two gates.
proc scan_is_receiver {inst clock} {
  global scan_clock_root
  set seen {}
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] && [dict size $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[scan_port_clock [$bterm getName]] ne $clock} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[dict exists $scan_clock_root [$cell getName]]} {
        if {[dict get $scan_clock_root [$cell getName]] ne $clock} {
          return 1
        }
        continue
      }
      if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# Removes the buffers and tie cells that fed a net which no longer has loads.
proc scan_drop_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_drop_dead $input
  }
}

# The net on a flop's QN, made if the register has no reader.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Wires scan_in[chain], the flops in order, and scan_out[chain].
proc scan_connect_chain {chain flops} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net $inst]
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne $previous} {
    if {$old ne "NULL"} {
      $out disconnect
    }
    $out connect $previous
    scan_drop_dead $old
  }
}

# Moves a synchronizer's first stage off the end of a chain.
proc scan_safe_end {flops clock} {
  set count [llength $flops]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![scan_is_receiver $inst $clock]} {
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a $clock chain is a synchronizer input"
}

# Chain lists
# Each stage that orders the chains writes its own list (scan_chains_floorplan.txt,
# scan_chains_place.txt, and scan_chains.txt from the clock tree stage on), so that a stage run
# again alone never leaves a list that differs from the later stages' netlists.
proc scan_write_list {file chains} {
  set channel [open $file w]
  dict for {chain flops} $chains {
    set position 0
    foreach inst $flops {
      puts $channel "$chain $position [$inst getName]"
      incr position
    }
  }
  close $channel
}

# Flops of each clock, with the clock of every flop kept for the receiver test.
proc scan_domains {} {
  global scan_clock_root
  set scan_clock_root {}
  set domains {clk {} pclk {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [scan_clock_of $inst]
      dict set scan_clock_root [$inst getName] $clock
      if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked from port $clock"
      }
      dict lappend domains $clock $inst
    }
  }
  return $domains
}

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same name and nets.
proc scan_swap {} {
  global env scan_core_chains scan_apb_chain
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master]} {
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> strength flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin here"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${strength}_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }

  # Provisional chains in name order, so that no SI floats before placement.
  set domains [scan_domains]
  set core [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domains clk]]
  set apb [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domains pclk]]
  set chains {}
  set total [llength $core]
  for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    dict set chains $chain [scan_safe_end [lrange $core $first $last] clk]
  }
  dict set chains $scan_apb_chain [scan_safe_end $apb pclk]
  dict for {chain flops} $chains {
    scan_connect_chain $chain $flops
  }
  scan_write_list $env(BUILD_DIR)/scan_chains_floorplan.txt $chains
  puts "scan: $swapped flops swapped, [llength $core] on clk in $scan_core_chains chains, [llength $apb] on pclk"
}

# Orders each clock's flops into bands of equal count from south to north. Each band's chain runs
# east along its lower half and back west along its upper half, so both ends sit near the west pins.
# Gated and free flops of one clock share a band: in shift every gate is open through SE, and the
# flow's constraints leave scan_en free so that the SI paths between the branches get hold repair.
proc scan_band_chains {flops count clock} {
  set by_y [lsort -integer -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $y $x
  }]]
  set chains {}
  set total [llength $by_y]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_y [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap entry [concat $lower $upper] {lindex $entry 0}]
    lappend chains [scan_safe_end $order $clock]
  }
  return $chains
}

proc scan_stitch {} {
  global env scan_core_chains scan_apb_chain
  set domains [scan_domains]
  set chains {}
  set chain 0
  foreach flops [scan_band_chains [dict get $domains clk] $scan_core_chains clk] {
    dict set chains $chain $flops
    incr chain
  }
  dict set chains $scan_apb_chain [lindex [scan_band_chains [dict get $domains pclk] 1 pclk] 0]
  dict for {chain flops} $chains {
    scan_connect_chain $chain $flops
  }
  scan_write_list $env(BUILD_DIR)/scan_chains_place.txt $chains

  set lengths [lmap {chain flops} $chains {llength $flops}]
  puts "scan: chains stitched by location, lengths $lengths"
}

# Reorders every chain once the clock tree is built, so that consecutive flops share a leaf of
# the tree wherever they can. A hop between two leaves sees their skew in its hold check, and a
# chain ordered only by location changes leaf at most hops. Along the chain, the flops of one leaf
# that lie within a window of positions form a group, which keeps its order and moves to its mean
# position; a leaf met again further on starts a new group, so that no hop runs back across the
# band. The first and last flop stay, since their nets now run through the port buffers, and so do
# membership and lengths.
set scan_leaf_window 40

proc scan_leaf_order {} {
  global env scan_leaf_window
  set block [ord::get_db_block]
  set chains {}
  set list [open $env(BUILD_DIR)/scan_chains_place.txt]
  while {[gets $list line] >= 0} {
    lassign $line chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: $name of chain $chain is not in the layout"
    }
    dict lappend chains $chain $inst
  }
  close $list

  set reordered {}
  set hops_before 0
  set hops_after 0
  dict for {chain flops} $chains {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set sums {}
    set members {}
    set last_seen {}
    set current {}
    set position 0
    foreach inst [lrange $flops 1 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $last_seen $leaf] || $position - [dict get $last_seen $leaf] > $scan_leaf_window} {
        dict incr current $leaf
      }
      set group [list $leaf [dict get $current $leaf]]
      dict set last_seen $leaf $position
      dict incr sums $group $position
      dict lappend members $group $inst
      incr position
    }
    set groups [lmap group [dict keys $members] {
      list $group [expr {double([dict get $sums $group]) / [llength [dict get $members $group]]}]
    }]
    set order [list $first]
    foreach group [lsort -real -index 1 $groups] {
      lappend order {*}[dict get $members [lindex $group 0]]
    }
    lappend order $last
    incr hops_before [scan_leaf_hops $flops]
    incr hops_after [scan_leaf_hops $order]

    for {set index 1} {$index < [llength $order]} {incr index} {
      set si [[lindex $order $index] findITerm SI]
      set net [scan_output_net [lindex $order [expr {$index - 1}]]]
      set old [$si getNet]
      if {$old eq $net} {
        continue
      }
      $si disconnect
      $si connect $net
      scan_drop_dead $old
    }
    dict set reordered $chain $order
  }

  scan_write_list $env(BUILD_DIR)/scan_chains.txt $reordered
  puts "scan: chains reordered by clock leaf, hops between leaves $hops_before before, $hops_after after"
}

proc scan_leaf_hops {flops} {
  set hops 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}
