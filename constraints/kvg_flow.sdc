# Layout constraints: function clocks with scan_en left free

set core_period 833.3
set apb_period 10000

# scan_en gets no case analysis here, so placement and repair also see the SI paths of shift and
# repair their hold. Sign-off then holds scan_en at 0 or 1 in each mode.
set scan_budget 350

source [file join [file dirname [info script]] kvg_common.sdc]
