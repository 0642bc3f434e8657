# Clock report of the loaded design: insertion delay, skew and macro clock lead at each corner

if {![info exists clock_stage]} {
  set clock_stage cts
}
set clock_file [open $build_dir/reports/clock_$clock_stage.rpt w]

foreach corner $timing_corners {
  foreach clock {clk pclk} {
    with_output_to_variable latency {report_clock_latency -clocks $clock -scenes $corner}
    with_output_to_variable setup {report_clock_skew -clocks $clock -scenes $corner}
    with_output_to_variable hold {report_clock_skew -hold -clocks $clock -scenes $corner}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> early late]
        || ![regexp {([-0-9.]+) setup skew} $setup -> setup_skew]
        || ![regexp {([-0-9.]+) hold skew} $hold -> hold_skew]} {
      error "clock report: no latency or skew of $clock at $corner"
    }
    set line [format "clock %s %s: insertion %.1f to %.1f ps at all clock pins, setup skew %.1f ps, hold skew %.1f ps" \
      $corner $clock $early $late $setup_skew $hold_skew]
    puts $line
    puts $clock_file $line
  }
}

# Registers alone
# The timer's own skew counts the clock gates, which the tree taps early on
# purpose, so the spread is also taken over the registers' clock pins alone.
set registers [lmap inst [[ord::get_db_block] getInsts] {expr {[kvg_is_register $inst] ? [$inst getName] : [continue]}}]
foreach corner $timing_corners {
  set arrivals {}
  set unclocked 0
  foreach register $registers {
    with_output_to_variable text {report_arrival -scene $corner [kvg_sta_pin $register CLK]}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
    } else {
      incr unclocked
    }
  }
  set line "registers $corner: $unclocked without a rising clock edge"
  puts $line
  puts $clock_file $line
  dict for {clock values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "registers %s %s: %d clock pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $line
    puts $clock_file $line
  }
}

# Macros
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set registers [kvg_macro_registers $inst]
  set leads {}
  foreach corner $timing_corners {
    lappend leads [kvg_macro_lead $inst $registers $corner]
  }
  set line [format "macro lead %s: %s ps (%s), %d registers" [$inst getName] \
    [join [lmap lead $leads {format %.1f $lead}] " / "] [join $timing_corners " / "] [llength $registers]]
  puts $line
  puts $clock_file $line
}
close $clock_file
