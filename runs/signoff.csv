name,figure,value
plhd,bench_estimate_latency,31
plhd,bench_symbols_per_kcycle,1000
plhd,cell_area_um2,7372.27
plhd,core_area_um2,146081
plhd,die_area_um2,150033
plhd,excepted_endpoints,2519
plhd,exceptions,65
plhd,hold_slack_ns,0.006039
plhd,max_delays_ns,37.727
plhd,period_ns,0.909
plhd,power_mw,279.692
plhd,setup_slack_ns,0.00387
plhd,synth_cells,44196
plhd,timed_endpoints,53800
plhd,wire_length_um,337901
plhd_slice,bench_estimate_latency,31
plhd_slice,bench_symbols_per_kcycle,1000
plhd_slice,cell_area_um2,6448.81
plhd_slice,core_area_um2,13652.1
plhd_slice,die_area_um2,14192.2
plhd_slice,excepted_endpoints,0
plhd_slice,exceptions,12
plhd_slice,hold_slack_ns,0.008618
plhd_slice,period_ns,0.909
plhd_slice,power_mw,61.7518
plhd_slice,setup_slack_ns,0.015087
plhd_slice,synth_cells,42857
plhd_slice,timed_endpoints,48808
plhd_slice,wire_length_um,158212
