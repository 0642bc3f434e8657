# Scan test: both clocks at 100 MHz, for shift and for the capture pulses between shifts

set core_period 10000
set apb_period 10000

# scan_en has no case analysis here. A scan test switches it from 1 to 0 before
# each capture pulse and back before shifting, with both clocks at 10 ns, so
# its paths to the SE pins and to the test enables of the clock gates are timed
# in this mode at both corners, beside the shift paths through SI and the
# capture paths through D.
set scan_budget 2000

source [file join [file dirname [info script]] kvg_common.sdc]

# scan_en against both clocks
# The tester switches scan_en with clk and pclk at the same 10 ns, so each register takes it against
# its own clock: the budget counts from clk at the clk registers and from pclk at the pclk registers
# (chain 15, the APB side). A path from the clk budget into a pclk register, or from the pclk budget
# into a clk register, is no crossing of the two clocks, so it is cut rather than held to their
# bound.
set_input_delay {*}$apb_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
