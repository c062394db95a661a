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
tracking_engine_rev2,bench_bin_rate_permille,1000
tracking_engine_rev2,bench_hop_cycles,4
tracking_engine_rev2,bench_passthrough_cycles,2
tracking_engine_rev2,bench_solve_cycles,374
tracking_engine_rev2,cell_area_um2,1.44352e+06
tracking_engine_rev2,core_area_um2,4.76129e+06
tracking_engine_rev2,die_area_um2,4.86591e+06
tracking_engine_rev2,excepted_endpoints,7130
tracking_engine_rev2,exceptions,16
tracking_engine_rev2,hold_slack_ns,0.077251
tracking_engine_rev2,max_delays_ns,39.615
tracking_engine_rev2,period_ns,9.615
tracking_engine_rev2,power_mw,116.066
tracking_engine_rev2,setup_slack_ns,0.990737
tracking_engine_rev2,synth_cells,88858
tracking_engine_rev2,timed_endpoints,124689
tracking_engine_rev2,wire_length_um,7.67837e+06
tracking_engine_rev2_120,bench_bin_rate_permille,1000
tracking_engine_rev2_120,bench_hop_cycles,4
tracking_engine_rev2_120,bench_passthrough_cycles,2
tracking_engine_rev2_120,bench_solve_cycles,374
tracking_engine_rev2_120,cell_area_um2,1.44352e+06
tracking_engine_rev2_120,core_area_um2,4.76129e+06
tracking_engine_rev2_120,die_area_um2,4.86591e+06
tracking_engine_rev2_120,excepted_endpoints,7130
tracking_engine_rev2_120,exceptions,16
tracking_engine_rev2_120,hold_slack_ns,0.077251
tracking_engine_rev2_120,max_delays_ns,38.333
tracking_engine_rev2_120,period_ns,8.333
tracking_engine_rev2_120,power_mw,125.404
tracking_engine_rev2_120,setup_slack_ns,0.057865
tracking_engine_rev2_120,synth_cells,88858
tracking_engine_rev2_120,timed_endpoints,124689
tracking_engine_rev2_120,wire_length_um,7.67837e+06
tracking_engine_screened,bench_bin_rate_permille,1000
tracking_engine_screened,bench_hop_cycles,4
tracking_engine_screened,bench_passthrough_cycles,2
tracking_engine_screened,bench_solve_cycles,374
tracking_engine_screened,cell_area_um2,1.45175e+06
tracking_engine_screened,changed_share,0.0172297
tracking_engine_screened,core_area_um2,4.76129e+06
tracking_engine_screened,die_area_um2,4.86591e+06
tracking_engine_screened,excepted_endpoints,7134
tracking_engine_screened,exceptions,16
tracking_engine_screened,hold_slack_ns,0.056686
tracking_engine_screened,max_delays_ns,39.615
tracking_engine_screened,period_ns,9.615
tracking_engine_screened,power_mw,116.107
tracking_engine_screened,setup_slack_ns,0.573415
tracking_engine_screened,synth_cells,88858
tracking_engine_screened,timed_endpoints,124691
tracking_engine_screened,wire_length_um,7.67675e+06
