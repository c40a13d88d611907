name,figure,value
tamarack_eq,bench_eq_lanes,2
tamarack_eq,bench_eq_mcps,7.68
tamarack_eq,bench_solver_latency,234
tamarack_eq,cell_area_um2,1.18006e+06
tamarack_eq,core_area_um2,2.96103e+06
tamarack_eq,die_area_um2,3.08969e+06
tamarack_eq,die_aspect,1.40006
tamarack_eq,eq_mcps_per_lane,3.84
tamarack_eq,excepted_endpoints,680
tamarack_eq,exceptions,18
tamarack_eq,hold_slack_ns,0.099284
tamarack_eq,max_delays_ns,8
tamarack_eq,period_ns,8.138
tamarack_eq,power_mw,46.3472
tamarack_eq,setup_slack_ns,0.137059
tamarack_eq,solver_latency_spread,0
tamarack_eq,synth_cells,117067
tamarack_eq,timed_endpoints,38356
tamarack_eq,wire_length_um,3.30795e+06
tamarack_eq_l4,bench_eq_lanes,4
tamarack_eq_l4,bench_eq_mcps,15.3602
tamarack_eq_l4,bench_solver_latency,234
tamarack_eq_l4,cell_area_um2,1.41221e+06
tamarack_eq_l4,core_area_um2,3.35789e+06
tamarack_eq_l4,die_area_um2,3.4948e+06
tamarack_eq_l4,die_aspect,1.39986
tamarack_eq_l4,eq_mcps_per_lane,3.84005
tamarack_eq_l4,excepted_endpoints,1056
tamarack_eq_l4,exceptions,18
tamarack_eq_l4,hold_slack_ns,0.080776
tamarack_eq_l4,max_delays_ns,8
tamarack_eq_l4,period_ns,8.138
tamarack_eq_l4,power_mw,62.8494
tamarack_eq_l4,setup_slack_ns,0.421506
tamarack_eq_l4,solver_latency_spread,0
tamarack_eq_l4,synth_cells,137292
tamarack_eq_l4,timed_endpoints,47626
tamarack_eq_l4,wire_length_um,3.9361e+06
