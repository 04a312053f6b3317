name,figure,value
ssbd,bench_cycles_per_candidate,1152
ssbd,cell_area_um2,12428.6
ssbd,core_area_um2,29761.1
ssbd,die_area_um2,31302.6
ssbd,die_aspect,1.50019
ssbd,excepted_endpoints,68
ssbd,exceptions,9
ssbd,hold_slack_ns,0.013975
ssbd,logic_power_mw,21.493
ssbd,max_delays_ns,1
ssbd,period_ns,1
ssbd,power_mw,57.5384
ssbd,setup_slack_ns,0.039113
ssbd,synth_cells,66607
ssbd,timed_endpoints,85302
ssbd,wire_length_um,366336
ssbd_eco,bench_cycles_per_candidate,1152
ssbd_eco,cell_area_um2,12429.1
ssbd_eco,changed_cells_pct,0.0522406
ssbd_eco,core_area_um2,29761.1
ssbd_eco,die_area_um2,31302.6
ssbd_eco,die_aspect,1.50019
ssbd_eco,excepted_endpoints,68
ssbd_eco,exceptions,9
ssbd_eco,hold_slack_ns,0.01495
ssbd_eco,logic_power_mw,21.7438
ssbd_eco,max_delays_ns,1
ssbd_eco,period_ns,1
ssbd_eco,power_mw,57.7941
ssbd_eco,setup_slack_ns,0.031108
ssbd_eco,synth_cells,66607
ssbd_eco,timed_endpoints,85302
ssbd_eco,wire_length_um,366346
