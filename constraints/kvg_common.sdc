# Clocks, derates, drivers and port budgets shared by every mode (ps, fF)
# The including file sets core_period, apb_period, scan_budget and any case analysis first, and may
# set path_bound, the bound on crossings and reset inputs, and test_clocks, for scan test.

if {![info exists path_bound]} {
    set path_bound 800
}

# Clocks
# In scan test the tester drives pclk in phase with clk, at the same period, so pclk is a copy of clk
# there and the paths between the two are timed as in one clock.
create_clock -name clk -period $core_period [get_ports clk]
if {[info exists test_clocks]} {
    create_generated_clock -name pclk -source [get_ports clk] -divide_by 1 [get_ports pclk]
} else {
    create_clock -name pclk -period $apb_period [get_ports pclk]
}
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {cons*_valid cons*_last cons*_error cons*_data*}]

source /opt/signoff/sdc.tcl

# Core clock ports
set outside [at_mean_arrival clk]

# AXI4 read master (south)
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rlast m_axi_rresp*}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_rready}]
set_input_delay {*}$outside -max 300 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 300 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Consumer ports 0 to 3
set credit_inputs [get_ports {cons0_credit cons1_credit cons2_credit cons3_credit}]
set consumer_outputs [get_ports {cons*_valid cons*_last cons*_error cons*_data*}]
set_input_delay {*}$outside -max 450 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max 420 $consumer_outputs
set_output_delay {*}$outside -min 0 $consumer_outputs

# Index stream (west)
set index_inputs [get_ports {idx_valid idx_data*}]
set_input_delay {*}$outside -max 350 $index_inputs
set_input_delay {*}$outside -min 0 $index_inputs
set_output_delay {*}$outside -max 350 [get_ports idx_ready]
set_output_delay {*}$outside -min 0 [get_ports idx_ready]

# APB clock ports
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous and reach only the clear pins of their own two-flop synchronizers,
# so we bound those paths to path_bound and drop removal, which has no meaning for an unrelated edge.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $path_bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# pclk and clk are asynchronous. Every path between them ends in a two-flop synchronizer or in data
# held stable by a handshake (BASE, error events, counter copies), so we bound each path to path_bound
# to keep the skew between held bits below one core period, and drop hold, which has no fixed edge.
# In scan test the two clocks are in phase, so those paths keep the test clock's setup check instead
# of the bound. A capture cycle pulses one of the two clocks only (integration notes, section Scan test),
# so hold between them has no common edge in test either.
if {![info exists test_clocks]} {
    set_max_delay -ignore_clock_latency $path_bound -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $path_bound -from [get_clocks clk] -to [get_clocks pclk]
}
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on pclk, so each end is timed against its own clock.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# In scan test scan_en also reaches chain 15, whose hold is then timed from pclk's mean arrival.
if {[info exists test_clocks]} {
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
}
