# Layout settings for kvg, by stage

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set ram_master fakeram_256x128
set queue_master fakeregfile_64x64

# Constraints
# Each mode's file is the prefix with _MODE.sdc, the layout's with _flow.sdc.
set sdc_prefix constraints/kvg

# Outline
# The core holds standard cells (scan flops and taps included) and macros at 56%
# utilization, measured on the placed scan netlist before the clock tree. The die,
# not the core, is twice as wide as it is tall, so the margin enters the solution.
set utilization_target 0.56
set utilization_tolerance 0.02
set std_cell_area 7250.0
set ram_width 16.72
set ram_height 84.0
set queue_width 8.36
set queue_height 28.0
set macro_area [expr {16 * $ram_width * $ram_height + 2 * $queue_width * $queue_height}]
set core_area [expr {($std_cell_area + $macro_area) / $utilization_target}]
set core_margin 2.16

# Macro row
# Eight units of (R180 macro, channel, MX macro) abut back to back across the
# middle of the core. The channel width comes from the global-route trial of the
# macro pins and may be overridden for that trial through KVG_CHANNEL_WIDTH.
set channel_width 4.32
if {[info exists ::env(KVG_CHANNEL_WIDTH)]} {
  set channel_width $::env(KVG_CHANNEL_WIDTH)
}
set unit_width [expr {2 * $ram_width + $channel_width}]
set row_width [expr {8 * $unit_width}]
set east_column_min 8.0
set macro_halo_y 1.08

# Core height from the area with die width = 2 x die height, then widened if the
# macro row and the east column do not fit.
set core_height [expr {(-$core_margin + sqrt($core_margin ** 2 + 2.0 * $core_area)) / 2.0}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width_needed [expr {$row_width + $east_column_min}]
if {2.0 * $core_height + 2.0 * $core_margin < $core_width_needed} {
  set core_height [expr {ceil(($core_width_needed / 2.0 - $core_margin) / (2 * $row_height)) * 2 * $row_height}]
}
set die_height [expr {$core_height + 2.0 * $core_margin}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]

# The macros' M4 pins sit 0.060 um inside a 0.288 um pattern, so a row origin of
# 1.08 um plus whole 2.16 um steps puts every pin of both orientations on an M4 track.
set row_y [expr {$core_margin + 1.08 + round(($core_height - $ram_height) / 2.0 / 2.16) * 2.16}]
set row_x $core_margin

# Index queue
# Both queue macros face east at the west end of the south strip, just under the
# row's halo, on the same 2.16 um step as the row, with a gap wide enough for
# tapped rows between them.
set queue_gap 15.12
set queue_y [expr {floor(($row_y - $macro_halo_y - $queue_height) / 2.16) * 2.16}]

# Channel mouths
# Each mouth keeps room for about five hold buffers on each macro input that
# enters from the south (2 x 139 inputs x 5 x 0.073 um2, about 100 um2) under a
# soft blockage, which the global placer leaves empty and repair may fill.
set mouth_width [expr {$channel_width + 6.0}]
set mouth_depth 9.72

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_avoidance 2.0
set port_band 10.8
set port3_north 0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set queue_m5_width 0.312
set queue_m5_spacing 0.096
set queue_m5_pitch 0.816
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset 1.0
set stack_cut_pitch 0.078
set stack_rows 4
set top_cut_pitch 0.114
set bump_pitch 40.0
set bump_size 16.0
set supply_voltage 0.7
set logic_power_w 0.080
set ram_extra_power_w 0.0045
set queue_extra_power_w 0.0015

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7

# Fill
# Decaps and plain fillers of both thresholds, largest first, which keeps the
# count of instances low.
set filler_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend filler_masters ${size}_ASAP7_75t_L ${size}_ASAP7_75t_SL
}
set routing_adjustment 0.25
set place_density 0.62
set slvt_share_limit 0.25

# Spare cells
# The first grade got its spares by ECO on the routed database; a later
# grade places them with the design.
set spares_at_placement 0
set setup_margin 0.0

# Hold margin of every repair
# At sign-off's 20 worst fast-corner hold ends of run 4, sign-off read 0.0 to
# 3.9 ps less slack than the flow's extraction (make hold-compare), the most on
# paths from input ports. The flow keeps 2 ps in hand, within that difference.
set hold_margin 2.0

# Port budgets on wires
# The constraints pick the register that the port budgets count from when they
# are read. A layout may read them again once the routed stages have wires, so
# that the pick is made on the same delays that sign-off sees.
set port_reference_with_wires 0

# Speed grade
# The 1300 MHz grade sets its own values last, from the file that KVG_GRADE_SETTINGS names.
if {[info exists ::env(KVG_GRADE_SETTINGS)]} {
  source $::env(KVG_GRADE_SETTINGS)
}
