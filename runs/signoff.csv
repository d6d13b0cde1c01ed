name,figure,value
mce,bench_pixels_per_kcycle,2000
mce,cell_area_um2,8653.27
mce,core_area_um2,41763.4
mce,die_area_um2,46200.4
mce,excepted_endpoints,1430
mce,exceptions,16
mce,hold_slack_ns,0.00196
mce,max_delays_ns,1.176
mce,period_ns,1.176
mce,power_mw,79.2637
mce,setup_slack_ns,0.037303
mce,synth_cells,58237
mce,timed_endpoints,36459
mce,wire_length_um,306522
