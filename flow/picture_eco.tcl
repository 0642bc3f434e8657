# Picture of the functional ECO: its new cells and nets on the routed layout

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

# New cells and their nets
# The ECO names every cell and net that it adds with the prefix eco_. The
# registers whose inputs it rewired are drawn in a second colour.
set cells {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
}
if {![llength $cells]} {
  error "no cell named eco_* in $build_dir/final.def"
}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isSequential] && [regexp {^(apb\.error_index|event_sync\.pending_index)\[} $name]} {
    lappend registers $inst
  }
}
# Highlight groups have fixed colors: 4 red, 1 yellow, 2 cyan.
foreach name [lsort -unique $nets] {
  gui::highlight_net $name 1
}
foreach inst $cells {
  gui::highlight_inst [$inst getName] 4
}
foreach inst $registers {
  gui::highlight_inst [$inst getName] 2
}
puts "picture: [llength $cells] new cells, [llength [lsort -unique $nets]] of their nets, [llength $registers] rewired registers"

# Area
# The picture shows the box around the new cells and the rewired registers,
# with 8 um to spare, and a strip under the die for the legend.
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach inst [concat $cells $registers] {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  set top [expr {max($top, [$box yMax] / double($dbu))}]
}
set left [expr {$left - 8}]
set bottom [expr {min($bottom - 8, -14)}]
set right [expr {$right + 8}]
set top [expr {$top + 8}]
set resolution [expr {max(($right - $left) / 900.0, ($top - $bottom) / 700.0)}]

# Legend
if {[info exists ::env(PICTURE_LABEL)]} {
  set run $::env(PICTURE_LABEL)
} else {
  set run [file tail [file normalize $build_dir]]
}
set y [expr {$bottom + 6}]
set x [expr {$left + 2}]
foreach {color text} [list "#ff0000" "[llength $cells] new cells" "#ffff00" "their nets" \
  "#00ffff" "[llength $registers] rewired registers"] {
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
