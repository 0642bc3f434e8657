# Worst paths and path classes of a sign-off run, one mode and corner a session

source flow/lib.tcl

set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
set timing_dir $signoff_dir/timing/$mode/$corner
set sdc $timing_dir/effective.sdc
set spef $signoff_dir/parasitics/$corner.spef
foreach file [list $sdc $spef $timing_dir/setup.rpt $timing_dir/hold.rpt $timing_dir/sta.tsv] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "path report: missing input $file"
  }
}
file mkdir $out_dir
set stem $out_dir/paths_${mode}_$corner
set report [open $stem.rpt w]
set failures {}

proc note {line} {
  puts $line
  puts $::report $line
}

# Liberty
# Sign-off reads its own copy of some views (the sequential ones, with the
# conditions taken off the clock gate checks), so such a copy in its folder is
# read in place of the kit's file.
foreach file [kvg_liberty_files [dict get {SS slow FF fast} $corner]] {
  set copy [lindex [split [exec find $signoff_dir/liberty -name [file tail $file]] \n] 0]
  if {$copy ne ""} {
    set file $copy
  }
  read_liberty $file
  note "liberty $file"
}

# Layout
# The sign-off folder's database is written by the open tool, whose schema the
# layout tool may not read. The build's own final.odb, from which sign-off took
# its DEF, then stands in, and the annotation check below holds it to the SPEF.
set layout $signoff_dir/layout/final.odb
if {[catch {read_db $layout} message]} {
  note "layout $layout not read ($message)"
  set layout $build_dir/final.odb
  read_db $layout
}
note "layout $layout"

# Constraints and parasitics
# Sign-off wrote its constraints in ns and fF. Reports are in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
set_cmd_units -time ps
note "constraints $sdc"
note "parasitics $spef"

# The layout tool's hooks may turn off delay terms of its own that sign-off's
# timer does not have.
if {[info commands kvg_signoff_delays] ne ""} {
  kvg_signoff_delays
  note "delays: sign-off's (layout tool hook applied)"
} else {
  note "delays: the layout tool's own"
}

# Annotation
# Every net with a driver and a load must have parasitics, or the layout is not
# the one that was extracted. Drivers without a load are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial]} {
  error "path report: cannot read the parasitic annotation report"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  dict set bare [string map {\\ {}} [string trim $name]] 1
}
set missing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $names] < 2} {
    continue
  }
  foreach name $names {
    if {[dict exists $bare [string map {\\ {}} $name]]} {
      lappend missing [$net getName]
    }
  }
}
note "annotation: $count drivers without parasitics, [llength $missing] of them with a load; $partial partially annotated"
if {[llength $missing] || $partial > 0} {
  lappend failures "[llength $missing] loaded nets without parasitics ([lrange $missing 0 4]), $partial partially annotated"
}

# Analyses of this session
set sides [dict get {func,SS {max} func,FF {min} shift,SS {max min} shift,FF {max min}} $mode,$corner]
set check_name {max setup min hold}
set report_name {max setup.rpt min hold.rpt}
set path_fields {slew cap fanout input_pins}

proc ps {value} {
  return [format %.1f $value]
}

# Sign-off's slack at each end
# Sign-off lists the worst slack of every end with its start. Where that start
# is ours too, its slack is printed beside ours, because the two timers differ
# on a few kinds of path.
set signoff_ends {}
set file [open $timing_dir/sta.tsv]
while {[gets $file line] >= 0} {
  set columns [split $line \t]
  if {[lindex $columns 0] ne "slack" || [lindex $columns 1] ni $sides} {
    continue
  }
  set key [lindex $columns 1],[lindex $columns 5]
  set slack [expr {[lindex $columns 4] * 1000.0}]
  if {![dict exists $signoff_ends $key] || $slack < [lindex [dict get $signoff_ends $key] 0]} {
    dict set signoff_ends $key [list $slack [lindex $columns 6]]
  }
}
close $file
if {![dict size $signoff_ends]} {
  error "path report: no end slack in $timing_dir/sta.tsv"
}

proc signoff_at {side end} {
  set key $side,[get_full_name [get_property $end endpoint]]
  if {![dict exists $::signoff_ends $key]} {
    return "not listed"
  }
  lassign [dict get $::signoff_ends $key] slack start
  if {$start ne [get_full_name [get_property $end startpoint]]} {
    return "other start"
  }
  return [ps $slack]
}

# Worst paths
set paths_file [open $stem.tsv w]
puts $paths_file [join {mode corner check rank slack_ps signoff_ps startpoint endpoint group} \t]
foreach side $sides {
  set check [dict get $check_name $side]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend failures "no $check path"
    continue
  }
  note ""
  note "Five worst $check paths, $mode $corner"
  set rank 0
  foreach end [lrange $ends 0 4] {
    incr rank
    set row [list $mode $corner $check $rank [ps [get_property $end slack]] [signoff_at $side $end] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [$end path_group]]
    puts $paths_file [join $row \t]
    note [format "%d  %8s ps (sign-off %s)  %s -> %s (%s)" $rank {*}[lrange $row 4 end]]
  }

  # Against sign-off
  # Each path group's first path is its worst, so the least slack in
  # sign-off's report is its worst slack, whichever group comes first.
  set signoff_slacks {}
  set file [open $timing_dir/[dict get $report_name $side]]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend signoff_slacks [expr {$slack * 1000.0}]
    }
  }
  close $file
  if {![llength $signoff_slacks]} {
    lappend failures "no slack line in sign-off's [dict get $report_name $side]"
    continue
  }
  # Output ports are timed 20 to 40 ps tighter here than in sign-off (the
  # reference pin's arrival), so where sign-off lists an end with the same
  # start, its slack stands for ours when the worst of the five is taken.
  set theirs [tcl::mathfunc::min {*}$signoff_slacks]
  set ours {}
  foreach end [lrange $ends 0 4] {
    set slack [get_property $end slack]
    if {[get_property [get_property $end endpoint] direction] eq "output"} {
      set listed [signoff_at $side $end]
      if {[string is double -strict $listed]} {
        set slack $listed
      }
    }
    lappend ours $slack
  }
  set ours [tcl::mathfunc::min {*}$ours]
  set difference [expr {abs($ours - $theirs)}]
  set verdict [expr {$difference <= 1.0 ? "agrees" : "DIFFERS"}]
  note [format "worst %s slack %s ps, sign-off %s ps (first path %s ps): %s, %.2f ps apart" \
    $check [ps $ours] [ps $theirs] [ps [lindex $signoff_slacks 0]] $verdict $difference]
  if {$difference > 1.0} {
    lappend failures "worst $check slack [ps $ours] ps is [format %.2f $difference] ps from sign-off's [ps $theirs] ps"
  }
}
close $paths_file

# Path classes
# Each class is found by the register, macro and port names of the flat
# netlist. Register ends are their D pins, because in function mode the scan
# input only holds the chain, which the shift analyses cover. Crossings have no
# hold check (false path), so for them the hold session only makes sure that
# the pattern still finds its setup paths.
set classes {
  {recycle "slot recycle loop" {setup hold}
    {cells {control.slot_table.use_count* control.slot_table.release_pending* control.slot_table.hit_pending*
            control.slot_table.hit_slot_pending*}}
    {}
    {pins {control.slot_table.tags*/D control.slot_table.tag_valid*/D control.slot_table.next_slot*/D
           control.slot_table.alloc_pending*/D control.slot_table.burst_done*/D control.slot_table.fill_count*/D
           control.slot_table.marked*/D control.fetch.alloc_*/D control.lookahead.step_*/D control.window.*/D
           control.step_fifo.write_*/D}}}
  {lookahead "look-ahead compare and allocation" {setup hold}
    {cells {control.window.* control.slot_table.tags* control.slot_table.tag_valid* control.slot_table.marked*
            control.lookahead.step_*}}
    {}
    {pins {control.lookahead.step_*/D control.window.*/D control.step_fifo.write_*/D control.slot_table.*/D
           control.fetch.alloc_*/D control.index_queue.out_*/D control.event_collect.pair_*/D}}}
  {macro_read "macro read to bank read register" {setup hold}
    {cells {bank*.slice*.macro}}
    {}
    {pins {bank*.read_slice*.q*/D}}}
  {crossbar "crossbar and stations" {setup hold}
    {cells {bank*.read_slice*.q* crossbar_slice*.bank_ports* crossbar_slice*.port*.q* port*.station_slice*.q*}}
    {}
    {pins {crossbar_slice*.port*.q*/D port*.station_slice*.q*/D port*.output_slice*.q*/D}}}
  {port_output "port output register to pin" {setup hold}
    {cells {port*.output_slice*.q* port*.out_*}}
    {}
    {ports {cons*_data* cons*_valid cons*_last cons*_error}}}
  {axi_fill "AXI input register to fill station" {setup hold}
    {cells {fill.input_slice*.q*}}
    {}
    {pins {fill.station_slice*.q*/D}}}
  {fill_macro "fill station to macro" {setup hold}
    {cells {fill.station_slice*.q* fill.write_addr* fill.write_bank*}}
    {}
    {cells {bank*.slice*.macro}}}
  {port_control "one-bit port outputs" {setup hold}
    {cells {port*.out_*}}
    {}
    {ports {cons*_valid cons*_last cons*_error}}}
  {credit "credit inputs" {setup hold}
    {ports {cons*_credit}}
    {}
    {}}
  {axi_control "AXI control inputs" {setup hold}
    {ports {m_axi_arready m_axi_rvalid m_axi_rlast m_axi_rresp*}}
    {}
    {}}
  {index_input "index stream inputs" {setup hold}
    {ports {idx_valid idx_data*}}
    {}
    {}}
  {index_ready "index queue to idx_ready" {setup hold}
    {cells {control.index_queue.*}}
    {}
    {ports {idx_ready}}}
  {reset_input "reset inputs" {setup}
    {ports {rst_n presetn}}
    {}
    {}}
  {apb_to_core "crossings, pclk to clk" {setup}
    {clocks {pclk}}
    {}
    {clocks {clk}}}
  {core_to_apb "crossings, clk to pclk" {setup}
    {clocks {clk}}
    {}
    {clocks {pclk}}}
  {totals "event and hit totals" {setup hold}
    {cells {control.event_collect.*}}
    {}
    {pins {control.event_collect.*/D}}}
  {all "whole design" {setup hold}
    {}
    {}
    {}}
}

proc class_objects {side} {
  if {![llength $side]} {
    return {}
  }
  lassign $side kind patterns
  foreach pattern $patterns {
    if {![llength [get_$kind -quiet $pattern]]} {
      error "path report: $kind pattern $pattern matches nothing"
    }
  }
  return [get_$kind $patterns]
}

proc class_pattern {from through to} {
  set words {}
  foreach {option side} [list -from $from -through $through -to $to] {
    if {[llength $side]} {
      lassign $side kind patterns
      lappend words "$option \[get_$kind {[join $patterns]}\]"
    }
  }
  return [expr {[llength $words] ? [join $words] : "(none)"}]
}

proc class_options {from through to} {
  set options {}
  foreach {option side} [list -from $from -through $through -to $to] {
    if {[llength $side]} {
      lappend options $option [class_objects $side]
    }
  }
  return $options
}

proc class_ends {side options} {
  return [sta::find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
}

set class_paths {}
if {$mode eq "func"} {
  set classes_file [open $out_dir/classes_$corner.tsv w]
  puts $classes_file [join {class name check corner slack_ps signoff_ps startpoint endpoint pattern} \t]
  note ""
  note "Path classes, $mode $corner"
  foreach class $classes {
    lassign $class key name checks from through to
    set pattern [class_pattern $from $through $to]
    set options [class_options $from $through $to]
    foreach side $sides {
      set check [dict get $check_name $side]
      set ends [class_ends $side $options]
      if {$check ni $checks} {
        if {[llength $ends]} {
          lappend failures "$name has a $check path, which its constraints should remove"
        } elseif {![llength [class_ends max $options]]} {
          lappend failures "$name matches no path"
        }
        set row [list $key $name $check $corner "false path" - - - $pattern]
      } elseif {![llength $ends]} {
        lappend failures "$name matches no $check path"
        set row [list $key $name $check $corner "no path" - - - $pattern]
      } else {
        set end [lindex $ends 0]
        set row [list $key $name $check $corner [ps [get_property $end slack]] [signoff_at $side $end] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $pattern]
        if {$key ne "all"} {
          with_output_to_variable text {
            report_checks -path_delay $side {*}$options -group_path_count 1 -format full_clock_expanded -fields $path_fields -digits 1
          }
          lappend class_paths "Worst $check path of class $name, $mode $corner" $text
        }
      }
      puts $classes_file [join $row \t]
      note [format "%-36s %-5s %10s (sign-off %s)  %s -> %s" $name $check {*}[lrange $row 4 7]]
      note "    $pattern"
    }
  }
  close $classes_file
}

# Full paths
# The worst path of every analysis and of every class, with its clock tree, so
# that cells, wire and skew can be read off.
foreach side $sides {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields $path_fields -digits 1
  }
  puts $report "\n\nWorst [dict get $check_name $side] path, $mode $corner\n\n$text"
}
foreach {title text} $class_paths {
  puts $report "\n\n$title\n\n$text"
}

close $report
if {[llength $failures]} {
  error "path report $mode $corner: [join $failures {; }]"
}
puts "path report $mode $corner: written to $stem.rpt and $stem.tsv"
