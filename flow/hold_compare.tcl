# The flow's hold slack at sign-off's worst hold ends of the fast corner, in both modes

source flow/lib.tcl

set signoff_dir $::env(SIGNOFF_DIR)

# Sign-off's ends
# Each path of sign-off's report ends on the data pin in the line before its
# data arrival time, and its slack follows.
proc compare_read_paths {path} {
  if {![file exists $path]} {
    error "no sign-off hold report $path"
  }
  set file [open $path]
  set ends {}
  set pin ""
  set arrived 0
  while {[gets $file line] >= 0} {
    if {[string match Startpoint:* $line]} {
      set pin ""
      set arrived 0
    } elseif {[regexp {data arrival time} $line]} {
      set arrived 1
    } elseif {!$arrived && [regexp {^\s+(?:[-0-9.]+\s+)+[v^] (\S+) \((\S+)\)} $line -> candidate cell]} {
      set pin [expr {$cell in {in out} ? "" : $candidate}]
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$pin eq ""} {
        error "a path of $path ends on no pin"
      }
      lappend ends [list $pin [expr {$slack * 1000.0}]]
      set pin ""
    }
  }
  close $file
  if {![llength $ends]} {
    error "no hold path in $path"
  }
  return $ends
}

set ::clock_tree_built 1
kvg_open_corners final
set_propagated_clock [all_clocks]
kvg_extract hold_compare
if {$port_reference_with_wires} {
  kvg_read_sdc
  set_propagated_clock [all_clocks]
  kvg_extract hold_compare
}

set report [open $build_dir/reports/hold_compare.rpt w]
puts $report "mode\tend\tsign-off (ps)\tflow (ps)\tflow - sign-off (ps)"
set differences {}
foreach mode {func shift} {
  foreach end [compare_read_paths $signoff_dir/timing/$mode/FF/hold.rpt] {
    lassign $end pin signoff_slack
    set inst [file dirname $pin]
    set sta_pin [kvg_sta_pin $inst [file tail $pin]]
    with_output_to_variable text {report_checks -path_delay min -scenes fast -to $sta_pin -format end}
    if {![regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> flow_slack]} {
      error "no flow hold slack at $pin"
    }
    set difference [expr {$flow_slack - $signoff_slack}]
    lappend differences $difference
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%+.2f" $mode $pin $signoff_slack $flow_slack $difference]
  }
}
set largest [tcl::mathfunc::max {*}$differences]
set smallest [tcl::mathfunc::min {*}$differences]
puts $report [format "flow - sign-off over %d ends: %+.2f to %+.2f ps" [llength $differences] $smallest $largest]
close $report
puts [format "hold compare: the flow reads %+.2f to %+.2f ps against sign-off at its %d worst fast-corner ends" \
  $smallest $largest [llength $differences]]
