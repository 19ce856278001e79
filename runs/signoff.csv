name,figure,value
afd_fair,bench_cycles,14814
afd_fair,bench_latency_cycles,18
afd_fair,bench_verdicts_per_kcycle,2000
afd_fair,cell_area_um2,2814.26
afd_fair,core_area_um2,5663.46
afd_fair,die_area_um2,6021.87
afd_fair,excepted_endpoints,0
afd_fair,exceptions,2
afd_fair,hold_slack_ns,0.013333
afd_fair,period_ns,0.84
afd_fair,power_mw,16.895
afd_fair,setup_slack_ns,0.040868
afd_fair,synth_cells,15850
afd_fair,timed_endpoints,14688
afd_fair,wire_length_um,104167
afd_port,bench_cycles,10617
afd_port,bench_latency_cycles,14
afd_port,bench_verdicts_per_kcycle,500
afd_port,cell_area_um2,2501.91
afd_port,core_area_um2,9823.68
afd_port,die_area_um2,10295.7
afd_port,excepted_endpoints,0
afd_port,exceptions,2
afd_port,hold_slack_ns,0.008292
afd_port,period_ns,0.84
afd_port,power_mw,36.1755
afd_port,setup_slack_ns,0.029329
afd_port,synth_cells,14029
afd_port,timed_endpoints,13206
afd_port,wire_length_um,89132.8
