name,figure,value
ljd_slice,bench_busy_end_ns,6671.25
ljd_slice,bench_busy_start_ns,822.767
ljd_slice,bench_idle_end_ns,8841.1
ljd_slice,bench_idle_start_ns,6955.1
ljd_slice,bench_re_per_cycle,0.6384
ljd_slice,bench_slice_cycles_per_re,5.6333
ljd_slice,cell_area_um2,4698.07
ljd_slice,core_area_um2,10999.2
ljd_slice,die_area_um2,11463.4
ljd_slice,excepted_endpoints,3786
ljd_slice,exceptions,11
ljd_slice,hold_slack_ns,8e-05
ljd_slice,max_delays_ns,0.943
ljd_slice,period_ns,0.943
ljd_slice,power_mw,11.0844
ljd_slice,setup_slack_ns,0.015665
ljd_slice,synth_cells,32704
ljd_slice,timed_endpoints,21844
ljd_slice,wire_length_um,170441
ljd_top,bench_busy_end_ns,6671.25
ljd_top,bench_busy_start_ns,822.767
ljd_top,bench_idle_end_ns,8841.1
ljd_top,bench_idle_start_ns,6955.1
ljd_top,bench_re_per_cycle,0.6384
ljd_top,bench_slice_cycles_per_re,5.6333
ljd_top,cell_area_um2,7699.13
ljd_top,core_area_um2,133251
ljd_top,die_area_um2,134930
ljd_top,excepted_endpoints,1025
ljd_top,exceptions,16
ljd_top,hold_slack_ns,0.000269
ljd_top,max_delays_ns,10.943
ljd_top,period_ns,0.943
ljd_top,power_mw,65.5389
ljd_top,setup_slack_ns,0.006017
ljd_top,synth_cells,40930
ljd_top,timed_endpoints,64565
ljd_top,wire_length_um,650789
