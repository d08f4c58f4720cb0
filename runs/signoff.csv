name,figure,value
budgie_cp,bench_cycles,12314
budgie_cp,bench_singles_per_kcycle,1000
budgie_cp,bench_window_port_latency_max,5
budgie_cp,cell_area_um2,2.67614e+06
budgie_cp,core_area_um2,6.62909e+06
budgie_cp,die_area_um2,6.74031e+06
budgie_cp,excepted_endpoints,24
budgie_cp,exceptions,7
budgie_cp,hold_slack_ns,0.001853
budgie_cp,max_delays_ns,4
budgie_cp,period_ns,8
budgie_cp,power_mw,261.138
budgie_cp,setup_slack_ns,-0.413604
budgie_cp,synth_cells,117923
budgie_cp,timed_endpoints,89460
budgie_cp,wire_length_um,1.38902e+07
budgie_cp_final,bench_cycles,12314
budgie_cp_final,bench_singles_per_kcycle,1000
budgie_cp_final,bench_window_port_latency_max,5
budgie_cp_final,cell_area_um2,3.27619e+06
budgie_cp_final,core_area_um2,6.62909e+06
budgie_cp_final,die_area_um2,6.74031e+06
budgie_cp_final,excepted_endpoints,38
budgie_cp_final,exceptions,7
budgie_cp_final,hold_slack_ns,0.000701
budgie_cp_final,max_delays_ns,4
budgie_cp_final,period_ns,8
budgie_cp_final,power_mw,293.376
budgie_cp_final,setup_slack_ns,-0.047147
budgie_cp_final,synth_cells,153421
budgie_cp_final,timed_endpoints,110352
budgie_cp_final,wire_length_um,1.50579e+07
