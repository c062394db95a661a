name,figure,value
tracking_engine,bench_bin_rate_permille,1000
tracking_engine,bench_hop_cycles,4
tracking_engine,bench_passthrough_cycles,2
tracking_engine,bench_solve_cycles,374
tracking_engine,cell_area_um2,1.35412e+06
tracking_engine,core_area_um2,4.72602e+06
tracking_engine,die_area_um2,4.83042e+06
tracking_engine,excepted_endpoints,7036
tracking_engine,exceptions,16
tracking_engine,hold_slack_ns,0.133518
tracking_engine,max_delays_ns,39.615
tracking_engine,period_ns,9.615
tracking_engine,power_mw,111.444
tracking_engine,setup_slack_ns,0.575525
tracking_engine,synth_cells,85411
tracking_engine,timed_endpoints,121555
tracking_engine,wire_length_um,7.07596e+06
tracking_engine_screened,bench_bin_rate_permille,1000
tracking_engine_screened,bench_hop_cycles,4
tracking_engine_screened,bench_passthrough_cycles,2
tracking_engine_screened,bench_solve_cycles,374
tracking_engine_screened,cell_area_um2,1.36733e+06
tracking_engine_screened,changed_share,0.0270925
tracking_engine_screened,core_area_um2,4.72602e+06
tracking_engine_screened,die_area_um2,4.83042e+06
tracking_engine_screened,excepted_endpoints,7036
tracking_engine_screened,exceptions,16
tracking_engine_screened,hold_slack_ns,0.113566
tracking_engine_screened,max_delays_ns,39.615
tracking_engine_screened,period_ns,9.615
tracking_engine_screened,power_mw,111.941
tracking_engine_screened,setup_slack_ns,0.4368
tracking_engine_screened,synth_cells,85411
tracking_engine_screened,timed_endpoints,121555
tracking_engine_screened,wire_length_um,7.07061e+06
