source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dir [file dirname $::env(STAGE_OUTPUT)]
set spares [dict create]
set touched [dict create]
set cut [dict create]
set rewired {}

# PATCH COMMANDS
# A name is an instance of the layout or a spare taken by the patch.
proc instance {name} {
  if {[dict exists $::spares $name]} {
    set name [dict get $::spares $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no instance $name"
    exit 1
  }
  return $inst
}

proc pin {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "Error: $name has no pin $pin"
    exit 1
  }
  return $iterm
}

proc expect {name pattern} {
  set master [[[instance $name] getMaster] getName]
  if {![string match $pattern $master]} {
    puts "Error: $name is $master, the patch expects $pattern"
    exit 1
  }
}

# A combinational spare is free while its inputs sit on a tie cell and its
# output drives nothing. A spare flip-flop is free while its D sits on a tie
# cell, since its clock, scan enable and output stay on the tree and the
# scan chain, where hold buffers may stand behind its output.
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]}]
}

proc is_free {inst} {
  if {[set data [$inst findITerm D]] ne "NULL"} {
    return [is_tied $data]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    } elseif {![is_tied $iterm]} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc spare {name pattern near} {
  lassign [[instance $near] getLocation] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
    if {[$inst getName] in [dict values $::spares] || ![is_free $inst]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName]]
    }
  }
  if {$best eq ""} {
    puts "Error: no free spare $pattern left for $name"
    exit 1
  }
  dict set ::spares $name [lindex $best 1]
  puts [format "spare %-10s %-20s %s, %.1f um from %s" $name [lindex $best 1] \
    [[[$::block findInst [lindex $best 1]] getMaster] getName] [expr {[lindex $best 0] / 1000.0}] $near]
}

# The spares and their tie nets are dont_touch in the base, which the
# database enforces on every edit. Each object that the patch edits is set
# free until the route is done, and then protected again.
set protected [dict create]
proc free_to_edit {args} {
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set ::protected $object 1
    }
  }
}

# The pin leaves its net for the net on the source pin. An output without
# a net gets one of its own, named after the spare.
proc connect {name pin source source_pin reason} {
  set target [pin $name $pin]
  set from [pin $source $source_pin]
  free_to_edit [$target getInst] [$target getNet] [$from getInst] [$from getNet]
  set net [$from getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block cr1_${source}_$source_pin]
    $from connect $net
    dict set ::cut [$net getName] $net
  }
  set old [$target getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    $target disconnect
    dict set ::touched $old_name $old
    dict set ::cut $old_name $old
  }
  $target connect $net
  dict set ::touched [$net getName] $net
  lappend ::rewired [list [[instance $name] getName] $pin $old_name [$net getName] $reason]
}

# APPLY
# The edits are made before the incremental session, which would otherwise
# remove the wires of every net whose pins change, also of those that only
# gain a pin.
source $::env(MECO_PATCH)

set file [open $dir/rewired.txt w]
puts $file "# instance pin from-net to-net reason"
foreach row $rewired {
  puts $file [join $row "\t"]
}
close $file
set file [open $dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "rewired [llength $rewired] pins on [dict size $touched] nets, with [dict size $spares] spares"

# ROUTE THE TOUCHED NETS
# A net that lost a pin keeps a wire onto that pin, which would short it to
# its new net, so it is routed again whole, as are the new nets. The hook
# keeps those low (MECO_TOP_LAYER). A net that only gained pins keeps its
# wires, and the router adds the branches to the new pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
strip_wires [dict values $cut]
if {$::env(MECO_ROUTE_HOOK) ne ""} {
  source $::env(MECO_ROUTE_HOOK)
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

detailed_route -output_drc $dir/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
check_antennas
foreach object [dict keys $protected] {
  $object setDoNotTouch 1
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
