# Layout constraints of the compact derivative: those of the first grade, with hold at the ports
# counted from the fast corner's reference register

source [file join [file dirname [info script]] kvg_flow.sdc]

# Minimum port delays
# Sign-off times each corner in a session of its own and counts the port budgets from the register
# nearest the mean clock arrival at that corner. The layout times both corners in one session, where
# the shared pick arrived 5.6 ps later than the fast corner's own in the 1300 MHz grade and hid that
# much hold at the input ports. Once the tree is built, the -min delays therefore count from the
# register nearest the mean arrival at the fast corner, and the -max delays keep the shared pick.
proc fast_reference {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro] || [catch {kvg_clock_arrival $pin fast} arrival]} {
            continue
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
    if {![llength $arrivals]} {
        error "no register of $clock has a clock arrival at the fast corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set ranked [lmap entry [lsort -index 0 $arrivals] {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
    set name [lindex [lsort -real -index 0 $ranked] 0 1]
    puts [format "fast reference of %s: %s, %.1f ps from the mean of %d registers" $clock $name \
        [lindex [lsort -real -index 0 $ranked] 0 0] [llength $arrivals]]
    return [list -clock $clock -reference_pin [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set fast_outside [fast_reference clk]
    set_input_delay {*}$fast_outside -min 0 $axi_inputs
    set_output_delay {*}$fast_outside -min 0 $axi_outputs
    set_input_delay {*}$fast_outside -min 0 $credit_inputs
    set_output_delay {*}$fast_outside -min 0 $consumer_outputs
    set_input_delay {*}$fast_outside -min 0 $index_inputs
    set_output_delay {*}$fast_outside -min 0 [get_ports idx_ready]
    set_input_delay {*}$fast_outside -min 0 $core_scan_inputs
    set_output_delay {*}$fast_outside -min 0 $core_scan_outputs

    set apb_fast_outside [fast_reference pclk]
    set_input_delay {*}$apb_fast_outside -min 0 $apb_inputs
    set_output_delay {*}$apb_fast_outside -min 0 $apb_outputs
    set_input_delay {*}$apb_fast_outside -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$apb_fast_outside -min 0 [get_ports {scan_out[15]}]
}
