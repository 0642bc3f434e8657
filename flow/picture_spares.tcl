# Picture of the spare cells on the routed layout, with those that a fix uses

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $build_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare lists
proc read_names {path} {
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![string match #* $line] && [string length $line]} {
      lappend names [lindex [split $line \t] 0]
    }
  }
  close $file
  return $names
}
set spares [read_names $::env(SPARES)]
set used [read_names $::env(SPARES_USED)]

# Highlight groups have fixed colors: 4 red, 1 yellow, 2 cyan.
set nets {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no used spare $name in $build_dir/final.def"
  }
  gui::highlight_inst $name 4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}
foreach name $spares {
  if {$name ni $used} {
    if {[$block findInst $name] eq "NULL"} {
      error "no spare $name in $build_dir/final.def"
    }
    gui::highlight_inst $name 2
  }
}
foreach name [lsort -unique $nets] {
  gui::highlight_net $name 1
}
puts "picture: [llength $spares] spare cells, [llength $used] used, [llength [lsort -unique $nets]] nets of the used ones"

# Area
# The whole die, with a strip under it for the legend.
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) - 2}]
set bottom [expr {[$die yMin] / double($dbu) - 14}]
set right [expr {[$die xMax] / double($dbu) + 2}]
set top [expr {[$die yMax] / double($dbu) + 2}]
set resolution [expr {max(($right - $left) / 1400.0, ($top - $bottom) / 800.0)}]

# Legend
if {[info exists ::env(PICTURE_LABEL)]} {
  set run $::env(PICTURE_LABEL)
} else {
  set run [file tail [file normalize $build_dir]]
}
set y [expr {$bottom + 6}]
set x [expr {$left + 2}]
foreach {color text} [list "#00ffff" "[expr {[llength $spares] - [llength $used]}] free spare cells" \
  "#ff0000" "[llength $used] used by the fix" "#ffff00" "their nets"] {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 11 $text
  set x [expr {$x + $resolution * (7.5 * [string length $text] + 24)}]
}
add_label -position [list [expr {$right - 2}] $y] -anchor "right center" -color white -size 11 "$run final.def"

# Image
# Other wires are drawn in dark grey, and the supply grid and fill are left out.
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
    gui::set_display_controls "Layers/$name" color "#2c2c2c"
  } elseif {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/$name" visible false
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area [list $left $bottom $right $top] -resolution $resolution [file normalize $::env(PICTURE)]
