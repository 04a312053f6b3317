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

# CHANGE REGION
# Each box of the change's region is drawn as a white ring, a region that
# exists in this session alone, and the picture spans the boxes with a
# margin of 4 um.
set marks [odb::dbRegion_create $block picture_marks]
set line [ord::microns_to_dbu 0.2]
set file [open $::env(PICTURE_REGION)]
set area {}
foreach row [split [read $file] \n] {
  if {[lindex $row 0] ne "box"} continue
  lassign [lmap value [lrange $row 1 4] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $marks $x0 $y0 $x1 [expr {$y0 + $line}]
  odb::dbBox_create $marks $x0 [expr {$y1 - $line}] $x1 $y1
  odb::dbBox_create $marks $x0 $y0 [expr {$x0 + $line}] $y1
  odb::dbBox_create $marks [expr {$x1 - $line}] $y0 $x1 $y1
  if {![llength $area]} {
    set area [list $x0 $y0 $x1 $y1]
  } else {
    lassign $area ax0 ay0 ax1 ay1
    set area [list [expr {min($ax0, $x0)}] [expr {min($ay0, $y0)}] [expr {max($ax1, $x1)}] [expr {max($ay1, $y1)}]]
  }
}
close $file
if {![llength $area]} {
  error "no box in $::env(PICTURE_REGION)"
}

# CELLS
# Fill and decap (the free space) draw dark green, the change's new cells red,
# the result registers blue, the rest of the control unit magenta and every
# other cell grey.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    gui::highlight_inst $name 5
  } elseif {[regexp {^eco_cr2_|result_seq} $name]} {
    gui::highlight_inst $name 4
  } elseif {[regexp {result_beat[01]} $name]} {
    gui::highlight_inst $name 7
  } elseif {[string match u_ctrl.* $name]} {
    gui::highlight_inst $name 6
  }
}

# DISPLAY
gui::design_created
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#ffffff"

set margin [ord::microns_to_dbu 4]
lassign $area x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
