name,figure,value
ssbd,bench_cycles_per_candidate,1152
ssbd,cell_area_um2,11794.1
ssbd,core_area_um2,28986.4
ssbd,die_area_um2,30508.1
ssbd,die_aspect,1.50114
ssbd,excepted_endpoints,68
ssbd,exceptions,10
ssbd,hold_slack_ns,0.01169
ssbd,max_delays_ns,1
ssbd,period_ns,1
ssbd,power_mw,61.8203
ssbd,setup_slack_ns,0.040201
ssbd,synth_cells,65786
ssbd,timed_endpoints,65848
ssbd,wire_length_um,331036
ssbd_eco,bench_cycles_per_candidate,1152
ssbd_eco,cell_area_um2,11798.6
ssbd_eco,changed_cells_pct,0.116478
ssbd_eco,core_area_um2,28986.4
ssbd_eco,die_area_um2,30508.1
ssbd_eco,die_aspect,1.50114
ssbd_eco,excepted_endpoints,68
ssbd_eco,exceptions,10
ssbd_eco,hold_slack_ns,0.012758
ssbd_eco,max_delays_ns,1
ssbd_eco,period_ns,1
ssbd_eco,power_mw,62.0886
ssbd_eco,setup_slack_ns,0.033101
ssbd_eco,synth_cells,65786
ssbd_eco,timed_endpoints,65848
ssbd_eco,wire_length_um,331074
