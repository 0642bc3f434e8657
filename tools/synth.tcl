# Synthesis of kvg at the slow corner
# gatesyn tools/synth.tcl BUILD_DIR RTL_LIST SDC

lassign $argv build_dir rtl_list sdc_file
set report_dir $build_dir/synth
file mkdir $report_dir

# Libraries
# LVT cells come first, so that their ps and fF set the units, and the SRAM views last.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeregfile_64x64.lib

# Barred cells
# DFFHQx4 is the only flop with a true Q, which the scan swap cannot replace. Scan flops come later in
# layout, and the RTL instantiates its own ICGx1 gates. The fractional sizes are barred by the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_L
    SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Register policy
# Registers keep their names, polarity and count, so that the RTL and equivalence checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $env(SYNTH_THREADS)

# Design
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top kvg -blackbox fakeram_256x128 -blackbox fakeregfile_64x64 {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $report_dir/stages

# Results
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $report_dir/paths.txt
report_wns > $report_dir/wns.txt
report_tns > $report_dir/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
write_register_record $report_dir/registers.tsv
write_netlist $build_dir/synth.v
