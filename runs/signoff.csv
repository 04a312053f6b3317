name,figure,value
ssbd,bench_cycles_per_candidate,1152
ssbd,cell_area_um2,12198.8
ssbd,core_area_um2,29761.1
ssbd,die_area_um2,31302.6
ssbd,die_aspect,1.50019
ssbd,excepted_endpoints,68
ssbd,exceptions,9
ssbd,hold_slack_ns,0.013277
ssbd,logic_power_mw,21.6233
ssbd,max_delays_ns,1
ssbd,period_ns,1
ssbd,power_mw,57.669
ssbd,setup_slack_ns,0.030643
ssbd,synth_cells,66607
ssbd,timed_endpoints,85419
ssbd,wire_length_um,371355
ssbd_eco,bench_cycles_per_candidate,1152
ssbd_eco,cell_area_um2,12199.9
ssbd_eco,changed_cells_pct,0.056074
ssbd_eco,core_area_um2,29761.1
ssbd_eco,die_area_um2,31302.6
ssbd_eco,die_aspect,1.50019
ssbd_eco,excepted_endpoints,68
ssbd_eco,exceptions,9
ssbd_eco,hold_slack_ns,0.012189
ssbd_eco,logic_power_mw,21.8822
ssbd_eco,max_delays_ns,1
ssbd_eco,period_ns,1
ssbd_eco,power_mw,57.9328
ssbd_eco,setup_slack_ns,0.023235
ssbd_eco,synth_cells,66607
ssbd_eco,timed_endpoints,85419
ssbd_eco,wire_length_um,371369
ssbd_fast,bench_cycles_per_candidate,1152
ssbd_fast,cell_area_um2,12518.3
ssbd_fast,core_area_um2,29761.1
ssbd_fast,die_area_um2,31302.6
ssbd_fast,die_aspect,1.50019
ssbd_fast,excepted_endpoints,68
ssbd_fast,exceptions,9
ssbd_fast,hold_slack_ns,0.011769
ssbd_fast,logic_power_mw,24.0176
ssbd_fast,max_delays_ns,0.909
ssbd_fast,period_ns,0.909
ssbd_fast,power_mw,63.6745
ssbd_fast,setup_slack_ns,0.040415
ssbd_fast,synth_cells,69064
ssbd_fast,timed_endpoints,85429
ssbd_fast,wire_length_um,384005
ssbd_feco,bench_cycles_per_candidate,1152
ssbd_feco,cell_area_um2,12243.1
ssbd_feco,core_area_um2,29761.1
ssbd_feco,die_area_um2,31302.6
ssbd_feco,die_aspect,1.50019
ssbd_feco,excepted_endpoints,68
ssbd_feco,exceptions,9
ssbd_feco,hold_slack_ns,0.011959
ssbd_feco,logic_power_mw,21.8852
ssbd_feco,max_delays_ns,1
ssbd_feco,period_ns,1
ssbd_feco,power_mw,57.9377
ssbd_feco,setup_slack_ns,0.037295
ssbd_feco,synth_cells,66732
ssbd_feco,timed_endpoints,85512
ssbd_feco,wire_length_um,372722
ssbd_meco,bench_cycles_per_candidate,1152
ssbd_meco,cell_area_um2,12199.9
ssbd_meco,core_area_um2,29761.1
ssbd_meco,die_area_um2,31302.6
ssbd_meco,die_aspect,1.50019
ssbd_meco,excepted_endpoints,68
ssbd_meco,exceptions,9
ssbd_meco,hold_slack_ns,0.012191
ssbd_meco,logic_power_mw,21.8822
ssbd_meco,max_delays_ns,1
ssbd_meco,period_ns,1
ssbd_meco,power_mw,57.9329
ssbd_meco,setup_slack_ns,0.023231
ssbd_meco,synth_cells,66474
ssbd_meco,timed_endpoints,85421
ssbd_meco,wire_length_um,371469
ssbd_tall,bench_cycles_per_candidate,1152
ssbd_tall,cell_area_um2,12210.2
ssbd_tall,core_area_um2,29726.9
ssbd_tall,die_area_um2,31267.5
ssbd_tall,die_aspect,0.666833
ssbd_tall,excepted_endpoints,68
ssbd_tall,exceptions,9
ssbd_tall,hold_slack_ns,0.013307
ssbd_tall,logic_power_mw,21.854
ssbd_tall,max_delays_ns,1
ssbd_tall,period_ns,1
ssbd_tall,power_mw,57.9086
ssbd_tall,setup_slack_ns,0.018415
ssbd_tall,synth_cells,66603
ssbd_tall,timed_endpoints,85432
ssbd_tall,wire_length_um,381829
