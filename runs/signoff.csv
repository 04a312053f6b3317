name,figure,value
ssbd,bench_cycles_per_candidate,1152
ssbd,cell_area_um2,12410.4
ssbd,core_area_um2,30345.8
ssbd,die_area_um2,31902.2
ssbd,die_aspect,1.50074
ssbd,excepted_endpoints,68
ssbd,exceptions,10
ssbd,hold_slack_ns,0.006947
ssbd,max_delays_ns,1
ssbd,period_ns,1
ssbd,power_mw,64.7492
ssbd,setup_slack_ns,0.02372
ssbd,synth_cells,72554
ssbd,timed_endpoints,64966
ssbd,wire_length_um,352272
ssbd_eco,bench_cycles_per_candidate,1152
ssbd_eco,cell_area_um2,12413.2
ssbd_eco,changed_cells_pct,0.06182
ssbd_eco,core_area_um2,30345.8
ssbd_eco,die_area_um2,31902.2
ssbd_eco,die_aspect,1.50074
ssbd_eco,excepted_endpoints,68
ssbd_eco,exceptions,10
ssbd_eco,hold_slack_ns,0.006603
ssbd_eco,max_delays_ns,1
ssbd_eco,period_ns,1
ssbd_eco,power_mw,65.0169
ssbd_eco,setup_slack_ns,0.013716
ssbd_eco,synth_cells,72554
ssbd_eco,timed_endpoints,64966
ssbd_eco,wire_length_um,352299
