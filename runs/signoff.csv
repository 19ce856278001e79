name,figure,value
afd_fair,bench_cycles,14814
afd_fair,bench_latency_cycles,18
afd_fair,bench_verdicts_per_kcycle,2000
afd_fair,cell_area_um2,2835.49
afd_fair,core_area_um2,5663.46
afd_fair,die_area_um2,6021.87
afd_fair,excepted_endpoints,0
afd_fair,exceptions,2
afd_fair,hold_slack_ns,0.013406
afd_fair,period_ns,0.84
afd_fair,power_mw,16.9279
afd_fair,setup_slack_ns,0.025632
afd_fair,synth_cells,15850
afd_fair,timed_endpoints,14688
afd_fair,wire_length_um,104539
afd_fair_lp,bench_cycles,14814
afd_fair_lp,bench_latency_cycles,18
afd_fair_lp,bench_verdicts_per_kcycle,2000
afd_fair_lp,cell_area_um2,2804.61
afd_fair_lp,core_area_um2,5663.46
afd_fair_lp,die_area_um2,6021.87
afd_fair_lp,excepted_endpoints,0
afd_fair_lp,exceptions,2
afd_fair_lp,hold_slack_ns,0.011556
afd_fair_lp,period_ns,0.84
afd_fair_lp,power_mw,6.40119
afd_fair_lp,setup_slack_ns,0.024606
afd_fair_lp,synth_cells,16047
afd_fair_lp,timed_endpoints,14738
afd_fair_lp,wire_length_um,100625
afd_port,bench_cycles,10617
afd_port,bench_latency_cycles,14
afd_port,bench_verdicts_per_kcycle,500
afd_port,cell_area_um2,2556.18
afd_port,core_area_um2,9801.96
afd_port,die_area_um2,10248
afd_port,excepted_endpoints,0
afd_port,exceptions,2
afd_port,hold_slack_ns,0.011896
afd_port,period_ns,0.84
afd_port,power_mw,36.2687
afd_port,setup_slack_ns,0.009463
afd_port,synth_cells,13910
afd_port,timed_endpoints,13206
afd_port,wire_length_um,90959.3
afd_port_eco,bench_cycles,10628
afd_port_eco,bench_latency_cycles,14
afd_port_eco,bench_verdicts_per_kcycle,500
afd_port_eco,cell_area_um2,2576.33
afd_port_eco,core_area_um2,9801.96
afd_port_eco,die_area_um2,10248
afd_port_eco,excepted_endpoints,0
afd_port_eco,exceptions,2
afd_port_eco,hold_slack_ns,0.008546
afd_port_eco,period_ns,0.84
afd_port_eco,power_mw,36.483
afd_port_eco,setup_slack_ns,0.010284
afd_port_eco,synth_cells,14201
afd_port_eco,timed_endpoints,13302
afd_port_eco,wire_length_um,99734.3
afd_port_lp,bench_cycles,10628
afd_port_lp,bench_latency_cycles,14
afd_port_lp,bench_verdicts_per_kcycle,500
afd_port_lp,cell_area_um2,2785.01
afd_port_lp,core_area_um2,10346.2
afd_port_lp,die_area_um2,10823.2
afd_port_lp,excepted_endpoints,0
afd_port_lp,exceptions,2
afd_port_lp,hold_slack_ns,0.008907
afd_port_lp,period_ns,0.84
afd_port_lp,power_mw,32.2536
afd_port_lp,setup_slack_ns,0.009624
afd_port_lp,synth_cells,15501
afd_port_lp,timed_endpoints,14806
afd_port_lp,wire_length_um,99183.6
afd_top,bench_cycles,14814
afd_top,bench_latency_cycles,18
afd_top,bench_verdicts_per_kcycle,2000
afd_top,cell_area_um2,2070.65
afd_top,core_area_um2,62366
afd_top,die_area_um2,63482.1
afd_top,excepted_endpoints,352
afd_top,exceptions,10
afd_top,hold_slack_ns,0.003894
afd_top,max_delays_ns,0.84
afd_top,period_ns,0.84
afd_top,power_mw,172.656
afd_top,setup_slack_ns,0.044611
afd_top,synth_cells,7903
afd_top,throughput_mpps,2380.95
afd_top,timed_endpoints,13104
afd_top,wire_length_um,213203
afd_top_eco,bench_cycles,14814
afd_top_eco,bench_latency_cycles,18
afd_top_eco,bench_verdicts_per_kcycle,2000
afd_top_eco,cell_area_um2,2070.65
afd_top_eco,core_area_um2,62366
afd_top_eco,die_area_um2,63482.1
afd_top_eco,excepted_endpoints,352
afd_top_eco,exceptions,10
afd_top_eco,hold_slack_ns,0.003894
afd_top_eco,max_delays_ns,0.84
afd_top_eco,period_ns,0.84
afd_top_eco,power_mw,173.512
afd_top_eco,setup_slack_ns,0.049828
afd_top_eco,synth_cells,7903
afd_top_eco,throughput_mpps,2380.95
afd_top_eco,timed_endpoints,13104
afd_top_eco,wire_length_um,213203
afd_top_lp,bench_cycles,14814
afd_top_lp,bench_latency_cycles,18
afd_top_lp,bench_verdicts_per_kcycle,2000
afd_top_lp,cell_area_um2,2181.78
afd_top_lp,core_area_um2,65226.5
afd_top_lp,die_area_um2,66375.9
afd_top_lp,energy_pj_per_verdict,60.3219
afd_top_lp,excepted_endpoints,352
afd_top_lp,exceptions,10
afd_top_lp,hold_slack_ns,0.005821
afd_top_lp,max_delays_ns,0.84
afd_top_lp,period_ns,0.84
afd_top_lp,power_mw,143.624
afd_top_lp,setup_slack_ns,0.053206
afd_top_lp,synth_cells,7907
afd_top_lp,throughput_mpps,2380.95
afd_top_lp,timed_endpoints,13132
afd_top_lp,wire_length_um,218381
