# CONGESTION MAP AT GLOBAL ROUTE
# The layout's own router reports only overflowing edges, and none overflowed,
# so this session routes the same placement (the DEF that enters the global
# route stage) again with OpenROAD's global router, on the same layers and
# adjustment, and dumps its routing heat map by direction with the macros'
# outlines. Each gcell's value counts the derated share of its tracks (the
# adjustment and the blockages) as used, so an empty gcell reads about a
# third; 100% is a full gcell.
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]
set out $::env(CONGESTION_DIR)

set_thread_count $::env(CONGESTION_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $out/overflow.rpt

# MACRO OUTLINES
# The summary leaves the gcells under a macro and its keep-out out of the
# counts, since the macros block the lower layers there.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set file [open $out/macros.csv w]
puts $file "name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] \
    [ord::dbu_to_microns [expr {[$box xMin] - $halo}]] [ord::dbu_to_microns [expr {[$box yMin] - $halo}]] \
    [ord::dbu_to_microns [expr {[$box xMax] + $halo}]] [ord::dbu_to_microns [expr {[$box yMax] + $halo}]]] ,]
}
close $file

# HEAT MAPS
gui::design_created
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
foreach direction {Horizontal Vertical} {
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/[string tolower $direction].csv
  save_image -area $area -resolution $::env(CONGESTION_RESOLUTION) $out/[string tolower $direction].png
}
