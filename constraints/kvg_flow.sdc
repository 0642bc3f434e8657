# Layout constraints: function clocks with scan_en left free

set core_period 833.3
set apb_period 10000

# scan_en gets no case analysis here, so placement and repair also see the SI paths of shift and
# repair their hold. Sign-off holds scan_en at 0 in function and leaves it free in shift.
set scan_budget 350

source [file join [file dirname [info script]] kvg_common.sdc]

# scan_en setup
# scan_en changes only between shift and capture, with both clocks at 10 ns. Sign-off times its
# setup and hold at the SE pins and the clock gates' test enables against that 10 ns clock in the
# shift mode, at the slow and fast corners, and holds it at 0 in function. At the function clock its
# budget is spent before the first buffer of its tree once port delays follow the tree, so the layout
# drops its setup check and keeps hold, which the shift paths need.
set_false_path -setup -from [get_ports scan_en]
