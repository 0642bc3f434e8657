# Layout settings of the 1300 MHz grade, over those of the first grade

# Constraints
set sdc_prefix constraints/kvg_1300

# Hold margin of every repair
# The grade's first sign-off missed hold at FF by 0.87 ps from scan_in[0] to
# the first flop of chain 0, which the flow had left at +2.2 ps. Sign-off reads
# up to 3.9 ps less hold slack than the flow's extraction on paths from input
# ports, so the grade keeps 4 ps in hand.
set hold_margin 4.0

# Pins
# Every signal pin keeps the layer and box it has in release 1.2.
set pin_table grade/pins_1_2.tcl

# Spare cells
set spares_at_placement 1
