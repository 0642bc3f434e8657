# Floorplan of kvg: outline, macro row, index queue, keep-outs, taps and pins

source flow/lib.tcl
source flow/scan.tcl

# Netlist
kvg_read_lefs
kvg_read_liberty slow
read_verilog $build_dir/synth.v
link_design kvg
kvg_read_sdc
kvg_set_rc

# Die and core
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, macro row %.3f um, channel %.3f um" \
  $die_width $die_height $core_width $core_height $row_width $channel_width]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slot buffer macros
# Unit u = 2 x slice + bank / 2 holds banks 2(u mod 2) and 2(u mod 2)+1 of its
# slice: the even bank turned R180 on the west side of the channel, the odd bank
# mirrored (MX) on the east side, so both face the channel with read pins north.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-3])} $name -> bank] || ![regexp {slice[^0-9]*([0-3])} $name -> slice]} {
    error "macro $name names no bank and slice"
  }
  if {[dict exists $placed $bank,$slice]} {
    error "macros [dict get $placed $bank,$slice] and $name both hold bank $bank slice $slice"
  }
  dict set placed $bank,$slice $name
  set unit [expr {2 * $slice + $bank / 2}]
  set side [expr {$bank % 2}]
  set x [expr {$row_x + $unit * $unit_width + $side * ($ram_width + $channel_width)}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation [lindex {R180 MX} $side] -exact
}
if {[dict size $placed] != 16} {
  error "found [dict size $placed] $ram_master instances, expected 16"
}

# Index queue macros
set queues [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $queue_master ? [$inst getName] : [continue]}
}]]
if {[llength $queues] != 2} {
  error "found [llength $queues] $queue_master instances, expected 2"
}
foreach name $queues index {0 1} {
  set x [expr {$core_margin + $index * ($queue_width + $queue_gap)}]
  place_macro -macro_name $name -location [list $x $queue_y] -orientation MY -exact
}

# Channel keep-outs
set row_top [expr {$row_y + $ram_height}]
for {set unit 0} {$unit < 8} {incr unit} {
  set left [expr {$row_x + $unit * $unit_width + $ram_width}]
  set right [expr {$left + $channel_width}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($row_top * $dbu)}]

  set middle [expr {($left + $right) / 2.0}]
  set mouth [odb::dbBlockage_create $block [expr {round(($middle - $mouth_width / 2.0) * $dbu)}] \
    [expr {round(($row_y - $macro_halo_y - $mouth_depth) * $dbu)}] \
    [expr {round(($middle + $mouth_width / 2.0) * $dbu)}] [expr {round(($row_y - $macro_halo_y) * $dbu)}]]
  $mouth setSoft
}

# Scan flops
scan_swap

# Rows and taps
# Half a channel of row halo removes the rows inside the channels altogether.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$channel_width / 2.0}] -halo_width_y $macro_halo_y

# Pins
kvg_place_pins

# Port register bands
# The output registers of the consumer ports and the AXI read data input
# register sit in a band along the edge of their pins, ports 2 and 3 in their
# own half of the east column, so that the station hop, not the last stage,
# crosses the die.
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_middle [expr {$core_margin + $core_height / 2.0}]
set bands [dict create \
  north [list $core_margin [expr {$core_top - $port_band}] $core_right $core_top] \
  south [list $core_margin $core_margin $core_right [expr {$core_margin + $port_band}]] \
  east_upper [list [expr {$core_right - $port_band}] $core_middle $core_right $core_top] \
  east_lower [list [expr {$core_right - $port_band}] $core_margin $core_right $core_middle]]
set groups {}
dict for {band box} $bands {
  set region [odb::dbRegion_create $block port_band_$band]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  dict set groups $band [odb::dbGroup_create $region port_band_$band]
}
set banded 0
foreach bterm [$block getBTerms] {
  if {![string match cons*_data* [$bterm getName]] && ![string match m_axi_rdata* [$bterm getName]]} {
    continue
  }
  set register [kvg_port_register $bterm]
  if {$register eq "NULL"} {
    error "no register drives or takes [$bterm getName] directly"
  }
  set band [kvg_pin_edge $bterm]
  if {$band eq "east"} {
    set band [expr {[string match cons2_* [$bterm getName]] ? "east_upper" : "east_lower"}]
  }
  [dict get $groups $band] addInst $register
  incr banded
}
puts "port bands: $banded registers"

# Port 3 north of the row
# Port 3's pins lie on the east edge below the middle, and its crossbar
# registers sit over the slices in the north strip. A grade may hold its
# crossbar and station registers in the north strip and the east column,
# clear of the port bands, so that its data passes the row's east end and
# never crosses the row.
if {$port3_north} {
  set north_strip_bottom [expr {$row_y + $ram_height + $macro_halo_y}]
  set row_right [expr {$row_x + $row_width}]
  set region [odb::dbRegion_create $block port3_north]
  $region setRegionType INCLUSIVE
  set band_left [expr {$core_right - $port_band}]
  set band_bottom [expr {$core_top - $port_band}]
  odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round($north_strip_bottom * $dbu)}] \
    [expr {round($band_left * $dbu)}] [expr {round($band_bottom * $dbu)}]
  # The column beside the row joins the region only where it is wider than the
  # port band, since a reversed box would open a sliver of the south strip.
  if {$band_left > $row_right} {
    odb::dbBox_create $region [expr {round($row_right * $dbu)}] [expr {round(($core_margin + $port_band) * $dbu)}] \
      [expr {round($band_left * $dbu)}] [expr {round($north_strip_bottom * $dbu)}]
  }
  set group [odb::dbGroup_create $region port3_north]
  set held 0
  foreach inst [$block getInsts] {
    if {[kvg_is_register $inst] && [regexp {^(crossbar_slice[0-3]\.port3|port3\.station_slice[0-3])\.} [$inst getName]]} {
      $group addInst $inst
      incr held
    }
  }
  puts "port 3 north of the row: $held registers"
}

# Pins by edge and layer
set edge_counts {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict incr edge_counts "[kvg_pin_edge $bterm] [[$box getTechLayer] getName]"
}
dict for {key count} $edge_counts {
  puts "pins: $key $count"
}

kvg_save floorplan
