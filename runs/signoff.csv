name,figure,value
mce,bench_pixels_per_kcycle,2000
mce,cell_area_um2,8619.61
mce,core_area_um2,41763.4
mce,die_area_um2,46200.4
mce,excepted_endpoints,1408
mce,exceptions,16
mce,hold_slack_ns,0.01455
mce,max_delays_ns,1.176
mce,period_ns,1.176
mce,power_mw,79.2044
mce,setup_slack_ns,0.032687
mce,synth_cells,58237
mce,timed_endpoints,36353
mce,wire_length_um,303390
mce-eco1,bench_pixels_per_kcycle,2000
mce-eco1,cell_area_um2,8627.8
mce-eco1,core_area_um2,41763.4
mce-eco1,die_area_um2,46200.4
mce-eco1,excepted_endpoints,1410
mce-eco1,exceptions,16
mce-eco1,hold_slack_ns,0.014553
mce-eco1,max_delays_ns,1.176
mce-eco1,period_ns,1.176
mce-eco1,power_mw,79.2112
mce-eco1,setup_slack_ns,0.032377
mce-eco1,synth_cells,58296
mce-eco1,timed_endpoints,36357
mce-eco1,wire_length_um,303797
mce-eco2,bench_pixels_per_kcycle,2000
mce-eco2,cell_area_um2,8807.43
mce-eco2,core_area_um2,41763.4
mce-eco2,die_area_um2,46200.4
mce-eco2,excepted_endpoints,1410
mce-eco2,exceptions,16
mce-eco2,hold_slack_ns,0.013915
mce-eco2,max_delays_ns,1.176
mce-eco2,period_ns,1.176
mce-eco2,power_mw,79.2121
mce-eco2,setup_slack_ns,0.032365
mce-eco2,synth_cells,58384
mce-eco2,timed_endpoints,36357
mce-eco2,wire_length_um,304948
mce-r2,bench_pixels_per_kcycle,2000
mce-r2,cell_area_um2,8801.74
mce-r2,core_area_um2,41763.4
mce-r2,die_area_um2,46200.4
mce-r2,excepted_endpoints,1410
mce-r2,exceptions,16
mce-r2,hold_slack_ns,0.015253
mce-r2,max_delays_ns,1.176
mce-r2,period_ns,1.176
mce-r2,power_mw,49.3466
mce-r2,setup_slack_ns,0.040861
mce-r2,synth_cells,58336
mce-r2,timed_endpoints,35740
mce-r2,wire_length_um,311132
mce-spares,bench_pixels_per_kcycle,2000
mce-spares,cell_area_um2,8807.43
mce-spares,core_area_um2,41763.4
mce-spares,die_area_um2,46200.4
mce-spares,excepted_endpoints,1410
mce-spares,exceptions,16
mce-spares,hold_slack_ns,0.013918
mce-spares,max_delays_ns,1.176
mce-spares,period_ns,1.176
mce-spares,power_mw,79.2118
mce-spares,setup_slack_ns,0.032365
mce-spares,synth_cells,58296
mce-spares,timed_endpoints,36357
mce-spares,wire_length_um,304609
