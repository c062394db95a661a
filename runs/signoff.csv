name,figure,value
tracking_engine,bench_bin_rate_permille,1000
tracking_engine,bench_hop_cycles,4
tracking_engine,bench_passthrough_cycles,2
tracking_engine,bench_solve_cycles,374
tracking_engine,cell_area_um2,1.42094e+06
tracking_engine,core_area_um2,4.76129e+06
tracking_engine,die_area_um2,4.86591e+06
tracking_engine,excepted_endpoints,7048
tracking_engine,exceptions,16
tracking_engine,hold_slack_ns,0.102949
tracking_engine,max_delays_ns,39.615
tracking_engine,period_ns,9.615
tracking_engine,power_mw,113.736
tracking_engine,setup_slack_ns,0.985081
tracking_engine,synth_cells,86212
tracking_engine,timed_endpoints,124156
tracking_engine,wire_length_um,7.46871e+06
tracking_engine_120,bench_bin_rate_permille,1000
tracking_engine_120,bench_hop_cycles,4
tracking_engine_120,bench_passthrough_cycles,2
tracking_engine_120,bench_solve_cycles,374
tracking_engine_120,cell_area_um2,1.42094e+06
tracking_engine_120,core_area_um2,4.76129e+06
tracking_engine_120,die_area_um2,4.86591e+06
tracking_engine_120,excepted_endpoints,7048
tracking_engine_120,exceptions,16
tracking_engine_120,hold_slack_ns,0.102949
tracking_engine_120,max_delays_ns,38.333
tracking_engine_120,period_ns,8.333
tracking_engine_120,power_mw,122.731
tracking_engine_120,setup_slack_ns,0.245629
tracking_engine_120,synth_cells,86212
tracking_engine_120,timed_endpoints,124156
tracking_engine_120,wire_length_um,7.46871e+06
tracking_engine_screened,bench_bin_rate_permille,1000
tracking_engine_screened,bench_hop_cycles,4
tracking_engine_screened,bench_passthrough_cycles,2
tracking_engine_screened,bench_solve_cycles,374
tracking_engine_screened,cell_area_um2,1.43288e+06
tracking_engine_screened,changed_share,0.027096
tracking_engine_screened,core_area_um2,4.76129e+06
tracking_engine_screened,die_area_um2,4.86591e+06
tracking_engine_screened,excepted_endpoints,7054
tracking_engine_screened,exceptions,16
tracking_engine_screened,hold_slack_ns,0.054048
tracking_engine_screened,max_delays_ns,39.615
tracking_engine_screened,period_ns,9.615
tracking_engine_screened,power_mw,113.845
tracking_engine_screened,setup_slack_ns,0.639282
tracking_engine_screened,synth_cells,86212
tracking_engine_screened,timed_endpoints,124159
tracking_engine_screened,wire_length_um,7.46159e+06
