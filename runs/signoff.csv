name,figure,value
mps,bench_net_cycles_per_page,65
mps,cell_area_um2,9812.82
mps,core_area_um2,20742.9
mps,die_area_um2,21530.1
mps,excepted_endpoints,358
mps,exceptions,8
mps,hold_slack_ns,0.009549
mps,max_delays_ns,0.85
mps,period_ns,0.851
mps,power_mw,167.997
mps,setup_slack_ns,0.021187
mps,synth_cells,48415
mps,timed_endpoints,64618
mps,wire_length_um,514312
mps_1250,bench_net_cycles_per_page,65
mps_1250,cell_area_um2,9931.14
mps_1250,core_area_um2,20742.9
mps_1250,die_area_um2,21530.1
mps_1250,excepted_endpoints,358
mps_1250,exceptions,8
mps_1250,hold_slack_ns,0.009706
mps_1250,max_delays_ns,0.8
mps_1250,period_ns,0.8
mps_1250,power_mw,177.347
mps_1250,setup_slack_ns,0.026881
mps_1250,synth_cells,48466
mps_1250,timed_endpoints,65260
mps_1250,wire_length_um,557903
mps_1250_eco3,bench_net_cycles_per_page,65
mps_1250_eco3,cell_area_um2,9932.26
mps_1250_eco3,core_area_um2,20742.9
mps_1250_eco3,die_area_um2,21530.1
mps_1250_eco3,excepted_endpoints,358
mps_1250_eco3,exceptions,8
mps_1250_eco3,hold_slack_ns,0.009706
mps_1250_eco3,max_delays_ns,0.8
mps_1250_eco3,period_ns,0.8
mps_1250_eco3,power_mw,177.348
mps_1250_eco3,setup_slack_ns,0.026881
mps_1250_eco3,synth_cells,48580
mps_1250_eco3,timed_endpoints,65260
mps_1250_eco3,wire_length_um,557932
mps_eco1,bench_net_cycles_per_page,65
mps_eco1,cell_area_um2,9869.99
mps_eco1,core_area_um2,20742.9
mps_eco1,die_area_um2,21530.1
mps_eco1,excepted_endpoints,358
mps_eco1,exceptions,8
mps_eco1,hold_slack_ns,0.00954
mps_eco1,max_delays_ns,0.85
mps_eco1,period_ns,0.851
mps_eco1,power_mw,168.071
mps_eco1,setup_slack_ns,0.021181
mps_eco1,synth_cells,48335
mps_eco1,timed_endpoints,64650
mps_eco1,wire_length_um,518991
mps_r2,bench_net_cycles_per_page,65
mps_r2,cell_area_um2,9966.67
mps_r2,core_area_um2,20742.9
mps_r2,die_area_um2,21530.1
mps_r2,excepted_endpoints,358
mps_r2,exceptions,8
mps_r2,hold_slack_ns,0.008652
mps_r2,max_delays_ns,0.85
mps_r2,period_ns,0.851
mps_r2,power_mw,169.128
mps_r2,setup_slack_ns,0.020706
mps_r2,synth_cells,48335
mps_r2,timed_endpoints,65078
mps_r2,wire_length_um,517395
mps_r2_eco2,bench_net_cycles_per_page,65
mps_r2_eco2,cell_area_um2,9966.67
mps_r2_eco2,core_area_um2,20742.9
mps_r2_eco2,die_area_um2,21530.1
mps_r2_eco2,excepted_endpoints,358
mps_r2_eco2,exceptions,8
mps_r2_eco2,hold_slack_ns,0.008652
mps_r2_eco2,max_delays_ns,0.85
mps_r2_eco2,period_ns,0.851
mps_r2_eco2,power_mw,169.128
mps_r2_eco2,setup_slack_ns,0.020706
mps_r2_eco2,synth_cells,48561
mps_r2_eco2,timed_endpoints,65078
mps_r2_eco2,wire_length_um,517442
mps_r2_eco3,bench_net_cycles_per_page,65
mps_r2_eco3,cell_area_um2,9966.67
mps_r2_eco3,core_area_um2,20742.9
mps_r2_eco3,die_area_um2,21530.1
mps_r2_eco3,excepted_endpoints,358
mps_r2_eco3,exceptions,8
mps_r2_eco3,hold_slack_ns,0.008085
mps_r2_eco3,max_delays_ns,0.85
mps_r2_eco3,period_ns,0.851
mps_r2_eco3,power_mw,169.129
mps_r2_eco3,setup_slack_ns,0.020706
mps_r2_eco3,synth_cells,48461
mps_r2_eco3,timed_endpoints,65078
mps_r2_eco3,wire_length_um,517705
