# Prints the supply feed points of the power grid as the sign-off
# configuration's [power] sources, under the chip's bumps

source flow/lib.tcl

kvg_read_lefs
read_db $build_dir/pdn.odb

puts "\[power\]"
foreach net {VDD VSS} {
  set points [kvg_bump_points $net]
  if {[llength $points] == 0} {
    error "no M9 strap of $net lies under one of its bumps"
  }
  puts "sources.$net = \["
  foreach point $points {
    puts "  \[\"M9\", [lindex $point 0], [lindex $point 1]\],"
  }
  puts "\]"
}
