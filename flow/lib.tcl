# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

proc kvg_liberty_files {corner} {
  global platform_dir
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${stamp}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, so every corner reads the same one.
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib
  lappend files $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  return $files
}

proc kvg_read_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

proc kvg_read_liberty {corner} {
  foreach file [kvg_liberty_files $corner] {
    read_liberty $file
  }
}

proc kvg_read_sdc {} {
  global sdc_prefix
  if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  } else {
    read_sdc ${sdc_prefix}_flow.sdc
  }
}

proc kvg_set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the grid analysis.
  # Sign-off reads 0.4 ohm a square on them (0.01 kohm/um at the 0.04 um width).
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
}

proc kvg_open {stage corner} {
  global build_dir
  kvg_read_lefs
  kvg_read_liberty $corner
  read_db $build_dir/$stage.odb
  kvg_read_sdc
  kvg_set_rc
  kvg_optimization_settings
}

proc kvg_save {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Pin regions by edge
# The north and south edges hold each slice's bits above and below that slice,
# the east edge ports 2 (upper half) and 3 (lower half), and the west edge the
# index stream, scan and APB from south to north.
proc kvg_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc kvg_place_pins {} {
  global pin_table
  if {[info exists pin_table]} {
    kvg_place_pins_from_table $pin_table
    return
  }
  kvg_place_pins_by_region
}

# Pins from a table
# A later grade takes every signal pin's layer and box from the table of the
# first grade's layout, so that it drops into the same place on the chip.
proc kvg_place_pins_from_table {table} {
  source $table
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[llength $pin_places] != [llength [kvg_port_names *]]} {
    error "$table holds [llength $pin_places] pins, the design has [llength [kvg_port_names *]] ports"
  }
  foreach entry $pin_places {
    lassign $entry name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "$table: no port $name or no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
}

proc kvg_place_pins_by_region {} {
  global row_x unit_width die_height pin_corner_avoidance row_y ram_height pin_hor_layers pin_ver_layers
  set row_top [expr {$row_y + $ram_height}]
  set row_middle [expr {$row_x + 4 * $unit_width}]
  set die_middle [expr {$die_height / 2.0}]
  set top_limit [expr {$die_height - $pin_corner_avoidance}]

  for {set slice 0} {$slice < 4} {incr slice} {
    set left [expr {$row_x + 2 * $slice * $unit_width}]
    set right [expr {$left + 2 * $unit_width}]
    set bits {}
    for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
      lappend bits "m_axi_rdata\[$bit\]"
    }
    set_io_pin_constraint -pin_names $bits -region bottom:$left-$right
    set bits {}
    for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
      lappend bits "cons0_data\[$bit\]" "cons1_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $bits -region top:$left-$right
  }

  set_io_pin_constraint -pin_names [kvg_port_names {clk rst_n m_axi_ar* m_axi_rvalid m_axi_rlast m_axi_rresp* m_axi_rready}] \
    -region bottom:[expr {$row_middle - 30}]-[expr {$row_middle + 30}]
  set_io_pin_constraint -pin_names [kvg_port_names {cons0_valid cons0_last cons0_error cons0_credit cons1_valid cons1_last cons1_error cons1_credit}] \
    -region top:[expr {$row_middle - 10}]-[expr {$row_middle + 10}]
  set_io_pin_constraint -pin_names [kvg_port_names {cons2_*}] -region right:$die_middle-$top_limit
  set_io_pin_constraint -pin_names [kvg_port_names {cons3_*}] -region right:$pin_corner_avoidance-$die_middle
  set_io_pin_constraint -pin_names [kvg_port_names {idx_*}] -region left:$pin_corner_avoidance-$row_y
  set_io_pin_constraint -pin_names [kvg_port_names {scan_*}] -region left:$row_y-$row_top
  set_io_pin_constraint -pin_names [kvg_port_names {pclk presetn apb_*}] -region left:$row_top-$top_limit

  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_avoidance
}

# Supply feed points
# Bumps are 16 um pads on a 40 um grid centred on the die, VDD and VSS
# alternating like a chessboard. A net is fed at three points along each of its
# M9 straps under each of its own pads.
proc kvg_bump_points {net_name} {
  global bump_pitch bump_size die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
  set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
  set parity [expr {$net_name eq "VDD" ? 0 : 1}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $i * $bump_pitch}]
      set y [expr {$first_y + $j * $bump_pitch}]
      set half [expr {$bump_size / 2.0}]
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2.0}]
        if {$middle < $x - $half || $middle > $x + $half} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [list [format %.3f $middle] [format %.3f $point_y]]
          }
        }
      }
    }
  }
  return $points
}

# Port registers
# The register that drives an output port, or that an input port drives, is
# found through the buffers and inverters between them; other logic ends the
# search.
proc kvg_port_register {bterm} {
  set net [$bterm getNet]
  for {set hop 0} {$net ne "NULL" && $hop < 4} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && ([$bterm getIoType] eq "OUTPUT" ? [$other isInputSignal] : [$other isOutputSignal])} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc kvg_pin_edge {bterm} {
  global die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $name
    }
  }
  return $edge
}

# Two-corner sessions
# After the clock tree, setup and hold are repaired at the slow and the fast
# corner in one session, so both corners are named before any Liberty is read.
set timing_corners {slow fast}

proc kvg_read_corners {} {
  global timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach file [kvg_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc kvg_open_corners {stage} {
  global build_dir
  kvg_read_corners
  kvg_read_lefs
  read_db $build_dir/$stage.odb
  kvg_read_sdc
  kvg_set_rc
  kvg_optimization_settings
}

# Clock arrivals
# Instance names hold brackets, which the timer's patterns read as
# character classes, so they are escaped.
proc kvg_sta_pin {inst_name pin_name} {
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $inst_name]/$pin_name]
}

proc kvg_sta_net {net} {
  return [get_nets [string map {[ \\[ ] \\] * \\* ? \\?} [$net getName]]]
}

# The arrival of the rising clock edge at a pin, midway between the early and
# the late path, at one corner.
proc kvg_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc kvg_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The registers that launch into a macro's inputs and those that capture its
# outputs, found through up to six levels of logic.
proc kvg_macro_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      continue
    }
    set forward [$iterm isOutputSignal]
    set nets [list $net]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          if {$forward == [$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {$cell eq $macro || [[$cell getMaster] isBlock]} {
            continue
          }
          if {[kvg_is_register $cell]} {
            dict set found [$cell getName] 1
            continue
          }
          foreach pin [$cell getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && $forward == [$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict keys $found]
}

# How far a macro's clock pins lead the mean of its own registers, at a corner.
proc kvg_macro_lead {macro registers corner} {
  set name [$macro getName]
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [kvg_clock_arrival [kvg_sta_pin $register CLK] $corner]}]
  }
  set reference [expr {$total / [llength $registers]}]
  set leads {}
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk wclk rclk}} {
      lappend leads [expr {$reference - [kvg_clock_arrival [kvg_sta_pin $name [$mterm getName]] $corner]}]
    }
  }
  return [tcl::mathfunc::min {*}$leads]
}

# Hold ends before repair
# The fast corner's hold slack of every end within 20 ps of a miss, written
# before a stage repairs so that its hold buffers can be traced to their cause.
proc kvg_report_hold_ends {path} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 20 -format end
  }
  set file [open $path w]
  puts $file $text
  close $file
}

# Extraction for timing
# The timer reads the extracted wires back from SPEF, at both corners.
proc kvg_extract {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# The layout tool's hooks give the hold repair (kvg_repair_hold MARGIN) and the
# repair on extracted wires (kvg_routed_repair SETUP_MARGIN HOLD_MARGIN).
if {![info exists ::env(PNR_HOOKS)]} {
  error "PNR_HOOKS names no file of layout tool hooks"
}
source $::env(PNR_HOOKS)
