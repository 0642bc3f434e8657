# Scan shift of the 1300 MHz grade: both clocks at 100 MHz, every flop shifting through SI

source [file join [file dirname [info script]] kvg_1300_grade.sdc]
set core_period 10000
set apb_period 10000

# scan_en is held high for the whole shift, so every clock gate is open and no SRAM is enabled.
set_case_analysis 1 [get_ports scan_en]

set scan_budget 2000

source [file join [file dirname [info script]] kvg_common.sdc]
