name,figure,value
height_engine,bench_latency_cycles,2370
height_engine,bench_profile_cycles,65536
height_engine,cell_area_um2,6546.7
height_engine,core_area_um2,49542.7
height_engine,die_area_um2,51985.7
height_engine,excepted_endpoints,720
height_engine,exceptions,6
height_engine,hold_slack_ns,0.003667
height_engine,max_delays_ns,1.25
height_engine,period_ns,1.25
height_engine,power_mw,64.2126
height_engine,setup_slack_ns,0.057327
height_engine,synth_cells,35152
height_engine,timed_endpoints,40916
height_engine,wire_length_um,252249
height_engine_1_1,bench_latency_cycles,2370
height_engine_1_1,bench_profile_cycles,65536
height_engine_1_1,cell_area_um2,6559.6
height_engine_1_1,core_area_um2,49542.7
height_engine_1_1,die_area_um2,51985.7
height_engine_1_1,excepted_endpoints,720
height_engine_1_1,exceptions,6
height_engine_1_1,hold_slack_ns,0.003667
height_engine_1_1,max_delays_ns,1.25
height_engine_1_1,period_ns,1.25
height_engine_1_1,power_mw,64.2134
height_engine_1_1,setup_slack_ns,0.057327
height_engine_1_1,synth_cells,35229
height_engine_1_1,timed_endpoints,40932
height_engine_1_1,wire_length_um,253265
height_engine_1_2,bench_latency_cycles,2370
height_engine_1_2,bench_profile_cycles,65536
height_engine_1_2,cell_area_um2,6553.71
height_engine_1_2,core_area_um2,49542.7
height_engine_1_2,die_area_um2,51985.7
height_engine_1_2,excepted_endpoints,720
height_engine_1_2,exceptions,6
height_engine_1_2,hold_slack_ns,0.004359
height_engine_1_2,max_delays_ns,1.25
height_engine_1_2,period_ns,1.25
height_engine_1_2,power_mw,63.2018
height_engine_1_2,setup_slack_ns,0.018263
height_engine_1_2,standard_cell_power_mw,16.5958
height_engine_1_2,synth_cells,35229
height_engine_1_2,timed_endpoints,40932
height_engine_1_2,wire_length_um,253303
height_engine_1ghz,bench_latency_cycles,2370
height_engine_1ghz,bench_profile_cycles,65536
height_engine_1ghz,cell_area_um2,6766.94
height_engine_1ghz,core_area_um2,49542.7
height_engine_1ghz,die_area_um2,51985.7
height_engine_1ghz,excepted_endpoints,720
height_engine_1ghz,exceptions,6
height_engine_1ghz,hold_slack_ns,0.008994
height_engine_1ghz,max_delays_ns,1
height_engine_1ghz,period_ns,1
height_engine_1ghz,power_mw,79.8749
height_engine_1ghz,setup_slack_ns,0.03496
height_engine_1ghz,synth_cells,36134
height_engine_1ghz,timed_endpoints,41056
height_engine_1ghz,wire_length_um,262288
height_engine_2_1,bench_latency_cycles,2370
height_engine_2_1,bench_profile_cycles,65536
height_engine_2_1,cell_area_um2,6766.94
height_engine_2_1,core_area_um2,49542.7
height_engine_2_1,die_area_um2,51985.7
height_engine_2_1,excepted_endpoints,720
height_engine_2_1,exceptions,6
height_engine_2_1,hold_slack_ns,0.008994
height_engine_2_1,max_delays_ns,1
height_engine_2_1,period_ns,1
height_engine_2_1,power_mw,79.8762
height_engine_2_1,setup_slack_ns,0.029249
height_engine_2_1,synth_cells,36186
height_engine_2_1,timed_endpoints,41064
height_engine_2_1,wire_length_um,262889
height_engine_3_1,bench_latency_cycles,2367
height_engine_3_1,bench_profile_cycles,65536
height_engine_3_1,cell_area_um2,6299.3
height_engine_3_1,core_area_um2,42628.7
height_engine_3_1,die_area_um2,44897.1
height_engine_3_1,excepted_endpoints,720
height_engine_3_1,exceptions,6
height_engine_3_1,hold_slack_ns,0.009214
height_engine_3_1,max_delays_ns,1.25
height_engine_3_1,period_ns,1.25
height_engine_3_1,power_mw,57.2643
height_engine_3_1,setup_slack_ns,0.068436
height_engine_3_1,standard_cell_power_mw,16.4497
height_engine_3_1,synth_cells,33192
height_engine_3_1,timed_endpoints,39126
height_engine_3_1,wire_length_um,232533
height_engine_k4,bench_latency_cycles,2367
height_engine_k4,bench_profile_cycles,65536
height_engine_k4,cell_area_um2,6287.01
height_engine_k4,core_area_um2,42628.7
height_engine_k4,die_area_um2,44897.1
height_engine_k4,excepted_endpoints,720
height_engine_k4,exceptions,6
height_engine_k4,hold_slack_ns,0.007863
height_engine_k4,max_delays_ns,1.25
height_engine_k4,period_ns,1.25
height_engine_k4,power_mw,57.158
height_engine_k4,setup_slack_ns,0.058801
height_engine_k4,standard_cell_power_mw,16.3454
height_engine_k4,synth_cells,33124
height_engine_k4,timed_endpoints,39108
height_engine_k4,wire_length_um,231072
