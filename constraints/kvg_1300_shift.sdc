# Scan test of the 1300 MHz grade: both clocks at 100 MHz, for shift and for the capture pulses
# between shifts

source [file join [file dirname [info script]] kvg_1300_grade.sdc]
set core_period 10000
set apb_period 10000

# scan_en has no case analysis here. A scan test switches it from 1 to 0 before
# each capture pulse and back before shifting, with both clocks at 10 ns, so
# its paths to the SE pins and to the test enables of the clock gates are timed
# in this mode at both corners, beside the shift paths through SI and the
# capture paths through D.
set scan_budget 2000
set test_clocks 1

source [file join [file dirname [info script]] kvg_common.sdc]
