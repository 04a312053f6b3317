source [file join [file dirname [info script]] load.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

# PARASITICS
set ::clock_tree_built 1
set stem [file rootname $::env(STAGE_INPUT)]
read_spef $stem.spef

# REWIRED PINS
set pins {}
set file [open [file dirname $::env(STAGE_INPUT)]/../patch/rewired.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] inst pin
  lappend pins [get_pins [string map {\\ {}} $inst]/$pin]
}
close $file

# WORST PATHS THROUGH THE CHANGE
# Each rewired pin is a point of the paths, so a path through the new logic
# is found whichever register or gate it ends on.
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst ""
      foreach pin $pins {
        foreach path [find_timing_paths -through $pin -path_delay $delay -scene $corner -group_path_count 1] {
          if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
            set through $pin
          }
        }
      }
      if {$worst eq ""} {
        puts "mode $mode corner $corner $delay: no path through the change"
        continue
      }
      puts [format "mode %s corner %s %s slack %.1f from %s to %s" $mode $corner $delay [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      report_checks -path_delay $delay -scene $corner -through $through -digits 1 \
        -from [get_property $worst startpoint] -to [get_property $worst endpoint] -fields {net}
    }
  }
}
