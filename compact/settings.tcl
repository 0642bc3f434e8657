# Layout settings of the compact derivative, over those of the first grade

# Constraints
set sdc_prefix constraints/kvg_compact

# Outline
# The chip reserves exactly this die for each instance: the smallest 2:1 die
# whose core holds the macro row with its 4.32 um channels and the 8 um east
# column. The core keeps the 2.16 um margin, so it is 311.04 x 153.36 um and
# the east column beside the row is 8.96 um wide.
set die_width 315.36
set die_height 157.68
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set utilization_target 0.64

# Macro row
# The north strip carries the read registers, the crossbar, the stations and
# the east-bound buses of ports 2 and 3, the south strip mostly the scheduler,
# so the row stands row_steps_south steps of 2.16 um below the middle to give
# the north strip more tracks.
set row_steps_south 0
set row_y [expr {$core_margin + 1.08 + (round(($core_height - $ram_height) / 2.0 / 2.16) - $row_steps_south) * 2.16}]
set queue_y [expr {floor(($row_y - $macro_halo_y - $queue_height) / 2.16) * 2.16}]

# Pins
# Release 1.2's pins on the new outline (compact/pin_plan.py).
set pin_table compact/pins.tcl
set port3_north 0

# Spare cells
set spares_at_placement 1

# Port budgets on wires
# The minimum port delays count from the fast corner's reference register, and
# the routed stages pick it again on their wires, as sign-off does on its own.
set port_reference_with_wires 1

# Hold margin of every repair
# The flow's extraction reads up to 3.9 ps more hold slack than sign-off on
# paths from input ports, and the 1300 MHz grade's first sign-off missed by
# 0.87 ps with 2 ps in hand, so the derivative keeps 4 ps.
set hold_margin 4.0
