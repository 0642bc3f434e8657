# Layout settings of the 1300 MHz grade, over those of the first grade

# Constraints
set sdc_prefix constraints/kvg_1300

# Pins
# Every signal pin keeps the layer and box it has in release 1.2.
set pin_table grade/pins_1_2.tcl

# Spare cells
set spares_at_placement 1
