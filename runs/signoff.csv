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
