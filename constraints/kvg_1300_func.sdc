# Function mode of the 1300 MHz grade: clk at 1.3 GHz, pclk at 100 MHz, scan off

source [file join [file dirname [info script]] kvg_1300_grade.sdc]
set apb_period 10000

# scan_en is tied low in function
set_case_analysis 0 [get_ports scan_en]

# In function the scan ports only show the last flop of each chain, so they get the index stream's budget.
set scan_budget 350

source [file join [file dirname [info script]] kvg_common.sdc]
