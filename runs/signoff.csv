name,figure,value
scs_chip,bench_close_end_ns,466837
scs_chip,bench_close_start_ns,436037
scs_chip,bench_l5_close_end_ns,446837
scs_chip,bench_l5_close_start_ns,426038
scs_chip,bench_l5_last_result_ns,10579
scs_chip,bench_last_result_ns,20578
scs_chip,cell_area_um2,576030
scs_chip,core_area_um2,4.32639e+06
scs_chip,die_area_um2,7.86119e+06
scs_chip,excepted_endpoints,5107
scs_chip,exceptions,20
scs_chip,hold_slack_ns,0.002098
scs_chip,max_delays_ns,78.51
scs_chip,period_ns,8.51
scs_chip,power_mw,56.1941
scs_chip,setup_slack_ns,0.33079
scs_chip,synth_cells,31233
scs_chip,timed_endpoints,31612
scs_chip,wire_length_um,2.70747e+06
