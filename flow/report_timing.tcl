source [file join [file dirname [info script]] load.tcl]

# TIMING REPORT
estimate_parasitics -placement
puts "mode $::env(MODE)"
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full -digits 1 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
