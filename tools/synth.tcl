# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# REGISTERS
# Keep every register of the RTL under its own name, so that the layout's
# checks can pair them, and keep the instantiated clock gates.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Every register enable that is timed and early enough becomes an ICG of the
# kit, sized by synthesis; the gates' test enables are tied low here and taken
# to scan_en by the scan swap.
set_clock_gating

# DESIGN
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_keep_hierarchy -across {*}$::env(SYNTH_UNITS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# REPORTS
report_results
report_cell_usage
report_estimate -path_count 10
write_netlist -flat -paths $::env(SYNTH_NETLIST)
