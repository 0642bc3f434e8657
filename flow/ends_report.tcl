# Setup and hold of a list of ends on a routed database, on the flow's extraction

source flow/lib.tcl

set ::clock_tree_built 1
kvg_read_corners
kvg_read_lefs
read_db $build_dir/final.odb
kvg_read_sdc
kvg_set_rc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Ends as the ECO's report lists them, one NAME/PIN in the first column
set file [open $::env(ENDS)]
gets $file
set out [open $::env(ENDS_OUT) w]
puts $out [format "%-56s %10s %10s" end "setup SS" "hold FF"]
while {[gets $file line] >= 0} {
  set end [lindex [split [string trim $line]] 0]
  set pin [string range $end [expr {[string last / $end] + 1}] end]
  set name [string range $end 0 [expr {[string last / $end] - 1}]]
  set block [ord::get_db_block]
  if {[$block findInst $name] eq "NULL"} {
    puts $out [format "%-56s %10s %10s" $end - -]
    continue
  }
  # A spare flop's pins were tied, so no path reaches them before the fix.
  set sta_pin [kvg_sta_pin $name $pin]
  set setup_paths [find_timing_paths -to $sta_pin -path_delay max -scenes slow]
  set hold_paths [find_timing_paths -to $sta_pin -path_delay min -scenes fast]
  if {![llength $setup_paths] || ![llength $hold_paths]} {
    puts $out [format "%-56s %10s %10s" $end untimed untimed]
    continue
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  set hold [get_property [lindex $hold_paths 0] slack]
  puts $out [format "%-56s %10.1f %10.1f" $end $setup $hold]
}
close $file
close $out
puts [exec cat $::env(ENDS_OUT)]
