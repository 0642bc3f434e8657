# Hand-off views of the routed block, one corner a session

source flow/lib.tcl

if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
} else {
  set out_dir $build_dir/handoff
}
file mkdir $out_dir

# Views that do not depend on the corner come from the slow session.
set block_views {kvg.lef kvg.sdc kvg.v kvg.gds}
set corner_views {kvg_slow.lib kvg_slow.spef kvg_typical.lib kvg_typical.spef kvg_fast.lib kvg_fast.spef}

# Read-back check
# It runs in a session of its own, so the LEF and the Liberty views are parsed
# here from their files alone.
if {[info exists ::env(HANDOFF_CHECK)]} {
  set failures {}
  foreach name [concat $block_views $corner_views] {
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

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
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

  # Every Liberty view must parse and list the same signal pins as the LEF.
  foreach corner {slow typical fast} {
    if {[catch {read_liberty $out_dir/kvg_$corner.lib} message]} {
      error "kvg_$corner.lib does not parse: $message"
    }
    set cell [get_lib_cells -quiet kvg_$corner/kvg]
    if {$cell eq ""} {
      error "kvg_$corner.lib holds no cell kvg"
    }
    set lib_pins [lmap pin [get_lib_pins -quiet kvg_$corner/kvg/*] {get_name $pin}]
    set missing [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
    set extra [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
    if {[llength $missing] || [llength $extra]} {
      error "kvg_$corner.lib against kvg.lef: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      error "kvg_$corner.lib has no timing arcs"
    }
    puts "kvg_$corner.lib: [llength $lib_pins] pins, $arcs arc sets"
  }
  puts "hand-off views in $out_dir: all present and read back"
  exit 0
}

set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "CORNER must be slow, typical or fast, not $corner"
}

# Old views are deleted first, so that no view is written through a link
# into another folder.
set views [list kvg_$corner.lib kvg_$corner.spef]
if {$corner eq "slow"} {
  lappend views {*}$block_views
}
foreach name $views {
  file delete -force $out_dir/$name
}

# Constraints without drivers
# The timing model adds an input's driving cell into every arc that starts
# there, clock included, so the model is written from a copy of the constraints
# without set_driving_cell. The lines taken out are applied again after the
# model, so the written constraints are the function mode's in full.
set sdc_dir [file dirname $out_dir]/handoff_sdc/$corner
file delete -force $sdc_dir
file mkdir $sdc_dir
set driver_lines {}
foreach path [glob constraints/*.sdc] {
  set in [open $path]
  set out [open $sdc_dir/[file tail $path] w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string match {*\\} $line]} {
        error "$path: a set_driving_cell line continues on the next line"
      }
      lappend driver_lines [string trim $line]
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}
if {![llength $driver_lines]} {
  error "no set_driving_cell line found in constraints/"
}

# Routed block at this corner
# The port budgets count from the built tree, as at routing.
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc_dir/kvg_func.sdc
kvg_open final $corner
set_propagated_clock [all_clocks]

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/kvg_$corner.spef
read_spef $out_dir/kvg_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Timing model
write_timing_model -library_name kvg_$corner -cell_name kvg $out_dir/kvg_$corner.lib

# Abstract, constraints and copies
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/kvg.lef
  foreach line $driver_lines {
    uplevel #0 $line
  }
  write_sdc $out_dir/kvg.sdc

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
