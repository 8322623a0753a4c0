run,stage,slots,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc
sizing-16,synth,16,27492,9732.1,,,,,,
sizing-64,synth,64,40221,11527.7,,,,,,
scan-table,scan (stopped),64,,,41.6,,,,,
first-placement,place,64,44574,12976,46.0,29.8,0,20.4,0.0988,
floorplan-96,place,96,48434,14468,69.2,22.6,0,20.5,0.0996,
route-pins-m6m7,route,96,,,79.1,,,,0,5328
route-pins-m4m5,route,96,,,,40.0,0,2.0,0,3161
route-pin-edge-48,route,96,,,,9.8,0,-0.6,0,2378
route-pin-edge-144,route,96,,,,2.3,0,-0.6,0,20
route-second-call,route,96,,,,4.2,0,5.5,0,0
cts-final,cts,96,64515,15308,74,19.0,0,9.8,,
route-final,route,96,61613,15399,74.2,35.8,0,9.2,0,0
shift-modes-grid,route,96,60263,15215,73.4,14.6,0,7.3,0,0
eco-routed,eco,96,60285,15216,73.4,14.6,0,10.1,,0
release-1.0-signoff,eco,96,60266,15216,73.4,21.2,0,9.5,0,0
release-1.1-signoff,eco,96,60266,15216,73.4,21.2,0,9.5,0,0
eco1-routed,eco1,96,60618,15273,73.6,21.2,0,9.5,,0
grade-1250-release-1.2-at-800,eco1,96,60618,15273,73.6,-36.3,,,,0
grade-1250-trial-placed,place,96,55347,14499,69.9,23.5,0,,,
grade-1250-trial-routed,eco,96,,,,17.5,0,9.6,,0
grade-1250-routed,eco,96,60585,15329,73.9,26.9,0,9.7,,0
grade-1250-trunks-held-before-repair,route,96,,,,-41.4,,,,9
grade-1250-trunks-held,route,96,,,,18.9,0,5.4,,0
grade-1250-trunks-held-spaced,eco,96,,,,24.7,0,10.3,,0
grade-1250-trunks-density-0.707,eco,96,,,,1.8,0,10.3,,0
grade-1250-trunks-density-0.71,eco,96,,,,24.1,0,10.2,,0
release-1.4-signoff-mps,eco,96,60266,15216,73.4,21.2,0,9.5,0,0
release-1.4-signoff-mps_eco1,eco1,96,60618,15273,73.6,21.2,0,9.5,0,0
release-1.4-signoff-mps_1250,eco,96,60585,15329,73.9,26.9,0,9.7,0,0
mps_r2-first-build,eco,96,60698,15308,73.8,32.5,0,10.2,0,0
mps_r2-trial-tap-pads,eco,96,,,,0.4,0,10.2,,0
mps_r2,eco,96,61244,15370,74.1,9.0,0,10.2,0,0
mps_r2_eco2,eco2,96,61244,15370,74.1,9.0,0,10.2,0,0
release-1.5-signoff-mps,eco,96,60266,15216,73.4,21.2,0,9.5,0,0
release-1.5-signoff-mps_eco1,eco1,96,60618,15273,73.6,21.2,0,9.5,0,0
release-1.5-signoff-mps_1250,eco,96,60585,15329,73.9,26.9,0,9.7,0,0
release-1.5-signoff-mps_r2,eco,96,61244,15370,74.1,20.7,0,8.7,0,0
release-1.5-signoff-mps_r2_eco2,eco2,96,61244,15370,74.1,20.7,0,8.7,0,0
mps_1250_eco3-synth-plan,eco3 (stopped),96,,,,,,,,
mps_1250_eco3-one-enable,eco3,96,60594,15330,73.9,-31.8,,10.4,0,0
mps_r2_eco3-far-repeater,eco3,96,61244,15370,74.1,8.8,0,10.2,0,0
mps_r2_eco3,eco3,96,61244,15370,74.1,8.8,0,10.2,0,0
mps_1250_eco3,eco3,96,60601,15330,73.9,21.5,0,10.4,0,0
release-1.6-signoff-mps_r2_eco3,eco3,96,61244,15370,74.1,20.7,0,8.1,0,0
release-1.6-signoff-mps_1250_eco3,eco3,96,60601,15330,73.9,26.9,0,9.7,0,0
release-1.6-clean-mps,eco,96,60266,15216,73.4,21.2,0,9.5,0,0
release-1.6-clean-mps_eco1,eco1,96,60618,15273,73.6,21.2,0,9.5,0,0
release-1.6-clean-mps_1250,eco,96,60585,15329,73.9,26.9,0,9.7,0,0
release-1.6-clean-mps_r2,eco,96,61244,15370,74.1,20.7,0,8.7,0,0
release-1.6-clean-mps_r2_eco2,eco2,96,61244,15370,74.1,20.7,0,8.7,0,0
release-1.6-clean-mps_r2_eco3,eco3,96,61244,15370,74.1,20.7,0,8.1,0,0
release-1.6-clean-mps_1250_eco3,eco3,96,60601,15330,73.9,26.9,0,9.7,0,0
