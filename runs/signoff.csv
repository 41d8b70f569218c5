name,figure,value
wittenoom_mod,bench_slice_cycles,128
wittenoom_mod,bench_swap_gap_cycles,0
wittenoom_mod,bench_workload_end_ns,357340
wittenoom_mod,bench_workload_start_ns,239838
wittenoom_mod,cell_area_um2,1.10047e+06
wittenoom_mod,core_area_um2,8.81647e+06
wittenoom_mod,die_area_um2,8.88429e+06
wittenoom_mod,excepted_endpoints,1878
wittenoom_mod,exceptions,33
wittenoom_mod,hold_slack_ns,0.122093
wittenoom_mod,max_delays_ns,64.7656
wittenoom_mod,period_ns,10
wittenoom_mod,power_mw,230.608
wittenoom_mod,setup_slack_ns,0.532846
wittenoom_mod,synth_cells,82730
wittenoom_mod,timed_endpoints,80560
wittenoom_mod,wire_length_um,4.78088e+06
wittenoom_mod_133,bench_slice_cycles,134
wittenoom_mod_133,bench_swap_gap_cycles,6
wittenoom_mod_133,bench_workload_end_ns,324820
wittenoom_mod_133,bench_workload_start_ns,207318
wittenoom_mod_133,cell_area_um2,1.11519e+06
wittenoom_mod_133,core_area_um2,8.81647e+06
wittenoom_mod_133,die_area_um2,8.88429e+06
wittenoom_mod_133,excepted_endpoints,1878
wittenoom_mod_133,exceptions,33
wittenoom_mod_133,hold_slack_ns,0.076725
wittenoom_mod_133,max_delays_ns,64.7656
wittenoom_mod_133,period_ns,7.5
wittenoom_mod_133,power_mw,261.108
wittenoom_mod_133,setup_slack_ns,0.482092
wittenoom_mod_133,synth_cells,85959
wittenoom_mod_133,timed_endpoints,80560
wittenoom_mod_133,wire_length_um,4.754e+06
wittenoom_mod_l8,bench_slice_cycles,128
wittenoom_mod_l8,bench_swap_gap_cycles,0
wittenoom_mod_l8,bench_workload_end_ns,374780
wittenoom_mod_l8,bench_workload_start_ns,257280
wittenoom_mod_l8,cell_area_um2,1.58053e+06
wittenoom_mod_l8,core_area_um2,9.61565e+06
wittenoom_mod_l8,die_area_um2,9.6871e+06
wittenoom_mod_l8,excepted_endpoints,2722
wittenoom_mod_l8,exceptions,33
wittenoom_mod_l8,hold_slack_ns,0.090259
wittenoom_mod_l8,max_delays_ns,64.7656
wittenoom_mod_l8,period_ns,10
wittenoom_mod_l8,power_mw,236.652
wittenoom_mod_l8,setup_slack_ns,0.386732
wittenoom_mod_l8,synth_cells,118787
wittenoom_mod_l8,timed_endpoints,112670
wittenoom_mod_l8,wire_length_um,6.81944e+06
