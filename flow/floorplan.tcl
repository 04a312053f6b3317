source [file join [file dirname [info script]] load.tcl]

# OUTLINE
set row_height 0.27
set site_width 0.054
set macro_area 0
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The aspect ratio holds for the die. The core, inside a fixed margin,
# takes the cells and macros at the starting utilization.
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT_RATIO)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($macro_area + $cell_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set b [expr {-2 * $margin * (1 + $aspect)}]
  set c [expr {4 * $margin * $margin - $core_area * $aspect}]
  set die_width [expr {(-$b + sqrt($b * $b - 4 * $c)) / 2}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_width / $aspect - 2 * $margin}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: macros %.0f um2, cells %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $macro_area $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
