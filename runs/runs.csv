run,stage,slots,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc
sizing-16,synth,16,27492,9732.1,,,,,,
sizing-64,synth,64,40221,11527.7,,,,,,
scan-table,scan (stopped),64,,,41.6,,,,,
first-placement,place,64,44574,12976,46.0,29.8,0,20.4,0.0988,
