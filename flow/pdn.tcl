# Power grid of kvg: rails, M5 straps, M8/M9 mesh and the macros' M4 pins

source flow/lib.tcl

kvg_read_lefs
kvg_read_liberty slow
read_db $build_dir/floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M7 carry no straps: they only hold the via stacks from M5 to M8, so
# their tracks stay free for the buses that cross the macro row.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the V6 and V8 spacing of the deck. The stacks
# from M5 to M8 are cut to a few rows, so that their M6 and M7 landings block
# only a few signal tracks each instead of the full width of an M8 strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Macros
# Their supply pins are M4 bars across the whole macro, so the M5 straps that
# pass over every macro take them with plain vias.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

# A queue macro has one M4 bar for each supply, and at 8 mW the few vias that
# the core straps give it drop too much: it gets wide M5 straps of its own
# at a fine pitch, stacked up to M8.
define_pdn_grid -name queues -macro -cells $queue_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid queues -layer M5 -width $queue_m5_width -spacing $queue_m5_spacing -pitch $queue_m5_pitch -offset $m5_offset
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

# The grid has no supply pins: the chip's bumps feed M9 from above, at the
# points that the sign-off configuration lists.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

kvg_save pdn
