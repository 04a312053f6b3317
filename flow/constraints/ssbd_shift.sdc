source /opt/signoff/sdc.tcl

# SPEED GRADE
# The longest max delays are one core period of the functional mode (ps):
# SSBD_CLK_PERIOD where a speed grade sets it, else the base's 1000.
set clk_period 1000
if {[info exists ::env(SSBD_CLK_PERIOD)]} {
  set clk_period $::env(SSBD_CLK_PERIOD)
}

# CLOCKS
# The tester drives both clocks at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fe_clk -period 10000 [get_ports fe_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# FRONT-END PORTS
set fe_outside [at_mean_arrival fe_clk]
set fe_inputs [get_ports {smp_data* smp_valid smp_window scan_in[0]}]
set fe_outputs [get_ports {smp_accept scan_out[0]}]
set_input_delay {*}$fe_outside -max 4000 $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs
set_output_delay {*}$fe_outside -max 4000 $fe_outputs
set_output_delay {*}$fe_outside -min 0 $fe_outputs

# CORE PORTS
# scan_en has no case analysis in this mode, so its path through the buffer
# tree to the SE pin of every flip-flop and clock gate is timed. It counts from
# clk's mean arrival for the fe_clk flip-flops and gates too, since the two
# clocks share one waveform in this mode.
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {res_ready scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {res_data* res_valid scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CANDIDATE LINK
# The released designs count the link from clk's mean arrival in this mode,
# as every other core port. Where SSBD_CAND_SHIFT_REFERENCE is "pin" it
# counts from the clock pin, as in the functional mode, because the
# searcher's clock does not change with the block's mode.
set cand_inputs [get_ports {cand_data* cand_valid}]
set cand_outputs [get_ports cand_credit]
set cand_outside $core_outside
if {[info exists ::env(SSBD_CAND_SHIFT_REFERENCE)] && $::env(SSBD_CAND_SHIFT_REFERENCE) eq "pin"} {
  set cand_outside [list -clock clk]
}
set_input_delay {*}$cand_outside -max 4000 $cand_inputs
set_input_delay {*}$cand_outside -min 0 $cand_inputs
set_output_delay {*}$cand_outside -max 4000 $cand_outputs
set_output_delay {*}$cand_outside -min 0 $cand_outputs
