source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir [file dirname $::env(STAGE_OUTPUT)]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    puts "Error: no $what"
    exit 1
  }
  return $object
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START STATE
# Places and masters of every cell, to count what the change moves.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# START HOLD MISSES
# The repair stage passes a hold miss at FF only if the start had it with the
# same slack, so the start's misses are taken here, before any edit, from
# ssbd_meco's final database at the new capacitance, with the clocks
# propagated as the repair stage times them.
set ::clock_tree_built 1
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
write_spef $dir/start.spef
read_spef $dir/start.spef
set misses_file [open $dir/start_hold_misses.tsv w]
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    puts $misses_file [format "%s\t%s\t%.4f" $mode [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $misses_file
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)

# EDITS
# The derived edits create nets and cells, move the changed registers' D
# pins and remove the logic that drives nothing after that.
set new_insts {}
set flops {}
set gates {}
set touched [dict create]
set removed {}
set removed_boxes {}
set rewired_insts {}

proc net_named {name} {
  must [$::block findNet $name] "net $name"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

set file [open $::env(FECO_EDITS)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      touch [odb::dbNet_create $block [lindex $words 1]]
    }
    cell - gate - flop {
      lassign $words kind name master_name
      set master [must [$db findMaster $master_name] "master $master_name"]
      # Register names keep their bit index escaped, as the layout's own do,
      # so that the netlist, DEF and parasitics name the cell alike.
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net_name
        set net [net_named $net_name]
        [must [$inst findITerm $pin] "pin $pin on $name"] connect $net
        touch $net
      }
      lappend new_insts $inst
      if {$kind eq "flop"} { lappend flops $inst }
      if {$kind eq "gate"} { lappend gates $inst }
    }
    rewire {
      lassign $words - name pin net_name
      set inst [must [$block findInst $name] "instance $name"]
      lappend rewired_insts $inst
      set iterm [must [$inst findITerm $pin] "pin $pin on $name"]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_named $net_name]
      touch [net_named $net_name]
    }
    remove {
      set inst [must [$block findInst [lindex $words 1]] "instance [lindex $words 1]"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          touch $net
        }
      }
      lappend removed [$inst getName]
      set box [$inst getBBox]
      lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbInst_destroy $inst
    }
    default {
      puts "Error: edit '$line' is not understood"
      exit 1
    }
  }
}

# Nets left with no pins go with the removed logic.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "edits: [llength $new_insts] cells added ([llength $flops] flip-flops, [llength $gates] clock gates), [llength $removed] removed"

# TARGET PLACES
# Each new cell starts at the centre of the placed cells on its nets, large
# nets left out, and new cells follow each other over a few passes. New
# cells and changed registers weigh three times as much as other cells, so
# that a gate on a long net (a reset branch) stays with the change.
set placed [dict create]
set anchors [dict create]
foreach inst [concat $new_insts $rewired_insts] {
  dict set anchors $inst 1
}
proc target {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $::placed $other_inst]} continue
      lassign [expr {[dict exists $::placed $other_inst] ? [dict get $::placed $other_inst] : [center $other_inst]}] x y
      set weight [expr {[dict exists $::anchors $other_inst] ? 3 : 1}]
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[set place [target $inst]] ne ""} {
      dict set placed $inst $place
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    puts "Error: [$inst getName] has no placed neighbour"
    exit 1
  }
}

# CHANGE REGION
# Each new cell's target and each removed cell's place, widened by
# FECO_REGION_MARGIN, lose their fill so that the new cells can be legalized
# into the freed sites. These boxes are the change's region: no other cell
# may move.
set margin [expr {int($::env(FECO_REGION_MARGIN) * $dbu)}]
set boxes {}
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  set half_width [expr {[[$inst getMaster] getWidth] / 2}]
  lappend boxes [list [expr {int($x) - $half_width - $margin}] [expr {int($y) - $margin}] \
    [expr {int($x) + $half_width + $margin}] [expr {int($y) + $margin}]]
}
foreach box $removed_boxes {
  lassign $box x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc in_region {inst} {
  set box [$inst getBBox]
  foreach region $::boxes {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
  if {[in_region $inst]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set file [open $dir/region.txt w]
foreach region $boxes {
  lassign $region x0 y0 x1 y1
  puts $file [format "box %.3f %.3f %.3f %.3f" [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $file
puts "region: [llength $boxes] boxes, $fill_removed fill cells removed"

# CLOCK
# The new gate hangs on the leaf net of the nearest free-running register of
# the core clock, and its registers on its own output.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}

set free_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lappend scan_flops $inst
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend free_flops $inst
  }
}
foreach gate $gates {
  lassign [dict get $placed $gate] x y
  set neighbour [nearest $free_flops $x $y]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$gate findITerm CLK] connect $leaf
  touch $leaf
  puts "clock gate [$gate getName] on leaf [$leaf getName], beside [$neighbour getName]"
}

# SCAN ENABLE
# New flip-flops and gates take scan_en from the net of the nearest scan
# flip-flop.
foreach inst [concat $flops $gates] {
  lassign [dict get $placed $inst] x y
  set neighbour [nearest $scan_flops $x $y]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
}

# SCAN CHAIN
# The new flip-flops go into the chain in front of the nearest scan
# flip-flop of the core clock, in nearest-neighbour order from the place of
# its predecessor, which keeps the hold buffers that stood on that hop.
if {[llength $flops]} {
  set xs [lmap inst $flops { lindex [dict get $placed $inst] 0 }]
  set ys [lmap inst $flops { lindex [dict get $placed $inst] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set successor [nearest $free_flops $x $y]
  set scan_input [$successor findITerm SI]
  set chain_net [$scan_input getNet]
  set left $flops
  set order {}
  lassign [center $successor] x y
  while {[llength $left]} {
    set next [nearest $left $x $y]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [dict get $placed $next] x y
  }
  set order [lreverse $order]
  set previous $chain_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    touch $previous
  }
  $scan_input disconnect
  $scan_input connect $previous
  touch $chain_net
  puts "scan: [llength $order] flip-flops from [[lindex $order 0] getName] to [[lindex $order end] getName], ahead of [$successor getName]"
  set file [open $dir/scan_hops.txt w]
  puts $file "[$chain_net getName] [join [lmap inst $order { $inst getName }] " "] [$successor getName]"
  close $file
}

# LEGALIZATION
# New cells are set at their targets and legalized alone, so that existing
# cells stay where they are.
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
global_connect
legalize_only $new_insts

set file [open $dir/placed.txt w]
puts $file "# cell master x y (um) distance from target (um)"
set moved 0
foreach inst $new_insts {
  lassign [center $inst] x y
  lassign [dict get $placed $inst] target_x target_y
  puts $file [format "%s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
    [um [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[lrange [dict get $start $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts $file "moved $name"
  }
}
close $file
puts "legalized [llength $new_insts] new cells, $moved existing cells moved"

# ROUTE
# Every net that the change touched loses its wires and is routed again
# whole; the rest keep theirs.
set file [open $dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
strip_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
route_stripped $dir/route_drc.rpt

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
