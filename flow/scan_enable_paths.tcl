# Worst setup and hold from scan_en in the shift mode, on a sign-off run's layout and extraction

set run_dir $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)

# One corner per session, as sign-off times it
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$tag.spef

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Ends reached from scan_en, with the worst path of each
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  error "no timed path from scan_en at $tag"
}
set clock_gates 0
set scan_flops 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string match */SE $pin]} {
    incr scan_flops
  } else {
    incr clock_gates
  }
}
set worst [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
puts [format "scan_en %s %s: %d ends (%d SE pins, %d others), worst %.1f ps at %s" $check $tag [llength $paths] \
  $scan_flops $clock_gates [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 1 -fields {slew cap fanout}
