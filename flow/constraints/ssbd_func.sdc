source /opt/signoff/sdc.tcl

# SPEED GRADE
# The core period (ps) is SSBD_CLK_PERIOD where a speed grade sets it, else
# the base's 1000. The longest max delays below are one core period.
set clk_period 1000
if {[info exists ::env(SSBD_CLK_PERIOD)]} {
  set clk_period $::env(SSBD_CLK_PERIOD)
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fe_clk -period 4069 [get_ports fe_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Scan shift is off in this mode, which also releases the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros ship a typical view only, so their own delays get twice the margin.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# RESETS
# Both resets are asynchronous to every clock and enter through two-flop
# synchronizers, so only their delay to the first stage is bounded.
set reset_ports [get_ports {rst_n fe_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock fe_clk 0 [get_ports fe_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# The synchronizers resolve metastability, so the reset inputs have no hold relation.
set_false_path -hold -from $reset_ports

# WRITE POINTER CROSSING
set pointer_first_stage [get_pins -hierarchical {*u_pointer.u_sync.stage1*/D}]
# The Gray pointer changes one bit per fe_clk cycle, so its skew into the
# synchronizer is bounded to a core period instead of being timed as a path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fe_clk] -to $pointer_first_stage
# The pointer is resampled by a two-flop synchronizer, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks fe_clk] -to $pointer_first_stage

# SAMPLE BUS
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 1800 [get_ports {smp_data* smp_valid smp_window}]
set_input_delay {*}$fe_outside -min 0 [get_ports {smp_data* smp_valid smp_window}]
set_output_delay {*}$fe_outside -max 2442 [get_ports smp_accept]
set_output_delay {*}$fe_outside -min 0 [get_ports smp_accept]

# CANDIDATE LINK
# The searcher has no repeater flops in front of the block, so the budget counts from the clock pin.
set_input_delay -clock clk -max 650 [get_ports {cand_data* cand_valid}]
set_input_delay -clock clk -min 0 [get_ports {cand_data* cand_valid}]
set_output_delay -clock clk -max 650 [get_ports cand_credit]
set_output_delay -clock clk -min 0 [get_ports cand_credit]

# RESULT PORT
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {res_data* res_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data* res_valid}]

# SCAN PORTS
set_input_delay {*}$core_outside -max 600 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fe_outside -max 2442 [get_ports {scan_in[0]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_outside -max 2442 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 600 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 600 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
