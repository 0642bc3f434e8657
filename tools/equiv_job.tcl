# Equivalence job of a netlist against the RTL reference, with scan held off
# tclsh tools/equiv_job.tcl FOLDER REFERENCE NETLIST HINTS

lassign $argv folder reference netlist hints

# The checker refuses paths through links and inputs in its own folder, so the job works in the
# real folder and reads copies one level below it.
file mkdir $folder
set folder [file dirname [file normalize [file join $folder job.yaml]]]
set inputs [file join $folder in]
file delete -force $inputs
file mkdir $inputs
file copy $reference [file join $inputs reference.v]
file copy $reference.boxes [file join $inputs reference.v.boxes]
file copy $hints [file join $inputs hints]

# The RTL ties scan_out low while the layout drives it from the chains, so the port goes from both sides.
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*\)} $header ")" header] && ![regsub {\mscan_out\s*,\s*} $header "" header]} {
    error "equiv_job: no scan_out in the header of $netlist"
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $body "wire \[15:0\] scan_out;" body]} {
    error "equiv_job: no scan_out declaration in $netlist"
}
set channel [open [file join $inputs netlist.v] w]
puts -nonewline $channel $header$body
close $channel

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib

set channel [open [file join $folder job.yaml] w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: 'kvg'"
puts $channel "verilog_design2_top: 'kvg'"
puts $channel "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'pclk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: $env(EQUIV_THREADS)"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
