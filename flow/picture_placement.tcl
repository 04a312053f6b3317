# LAYOUT
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# KEEP-OUTS AND PINS
# Neither the cut rows around a macro nor a pin a few nanometres wide shows
# at this scale, so both are drawn as white boxes of a region that exists
# in this session alone: a ring one halo wide around each macro and a square
# of 2 um on each signal pin.
set marks [odb::dbRegion_create $block picture_marks]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  odb::dbBox_create $marks $x0 $y0 $x1 [$box yMin]
  odb::dbBox_create $marks $x0 [$box yMax] $x1 $y1
  odb::dbBox_create $marks $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbBox_create $marks [$box xMax] [$box yMin] $x1 [$box yMax]
}

set half [ord::microns_to_dbu 1]
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbBox_create $marks [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  dict lappend buses [lindex [split [$bterm getName] _] 0] [list $x $y]
}

# SPARE GROUPS
# Each group of spare cells gets a white ring 1.5 um outside its cells.
set spare_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x0 y0 x1 y1
  } else {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set gap [ord::microns_to_dbu 1.5]
set line [ord::microns_to_dbu 0.8]
dict for {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  odb::dbBox_create $marks $x0 $y0 $x1 [expr {$y0 + $line}]
  odb::dbBox_create $marks $x0 [expr {$y1 - $line}] $x1 $y1
  odb::dbBox_create $marks $x0 $y0 [expr {$x0 + $line}] $y1
  odb::dbBox_create $marks [expr {$x1 - $line}] $y0 $x1 $y1
}
puts "spare groups: [dict size $spare_boxes]"

# PORT NAMES
# Each interface with eight pins or more gets a label at the middle of its
# pins, moved into the die so that it clears the edge. The clocks, resets
# and other single pins go without.
set die [$block getDieArea]
set inset [ord::microns_to_dbu 14]
dict for {bus points} $buses {
  if {[llength $points] < 8} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
  add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -anchor center -color white -size 14 ${bus}_*
}

# CELLS BY UNIT
# The highlight groups 0 to 7 draw green, yellow, cyan, magenta, red, dark
# green, dark magenta and blue. A macro takes its unit's colour. Clock tree
# cells are the top-level ones that drive a clock net, and every other cell
# stays grey.
set unit_groups {u_capture 0 u_fft 1 u_chest 2 u_combiner 3 u_sss 4 u_dmrs 5 u_ctrl 6}
foreach {unit group} $unit_groups {
  select -type Inst -name $unit.* -highlight $group
}
foreach inst [$block getInsts] {
  if {[string match u_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      gui::highlight_inst [$inst getName] 7
    }
  }
}

# DISPLAY
# Cells, macros, the marks above and the port names, with no routing, grid,
# fill or taps.
gui::design_created
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#ffffff"
gui::set_display_controls "Misc/Labels" visible true

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
