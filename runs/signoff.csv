name,figure,value
d2d_link,verdict,PASS
d2d_link,bench_fabric_to_lane_cycles,8
d2d_link,bench_tx_flits_per_kcycle,4000
d2d_link,synth_cells,23445
d2d_link,die_area_um2,10756.5
d2d_link,core_area_um2,10311
d2d_link,cell_area_um2,3935.48
d2d_link,utilisation_pct,56.1616
d2d_link,period_ns,0.889
d2d_link,setup_slack_ns,0.005661
d2d_link,hold_slack_ns,0.000992
d2d_link,timed_endpoints,18980
d2d_link,exceptions,2
d2d_link,excepted_endpoints,0
d2d_link,port_skew_ns,0.0244752
d2d_link,clock_skew_ns,0.051893
d2d_link,clock_slew_ps,31.34
d2d_link,clock_latency_ns,0.234288
d2d_link,ir_drop_pct,0.428571
d2d_link,router_violations,0
d2d_link,wire_length_um,196760
d2d_link,power_mw,39.3781
d2d_tx,verdict,PASS
d2d_tx,bench_fabric_to_lane_cycles,8
d2d_tx,bench_tx_flits_per_kcycle,4000
d2d_tx,synth_cells,43207
d2d_tx,die_area_um2,60802.1
d2d_tx,core_area_um2,59499.5
d2d_tx,cell_area_um2,7136.53
d2d_tx,utilisation_pct,84.5639
d2d_tx,period_ns,0.889
d2d_tx,setup_slack_ns,0.01501
d2d_tx,hold_slack_ns,0.002476
d2d_tx,timed_endpoints,41292
d2d_tx,exceptions,10
d2d_tx,excepted_endpoints,228
d2d_tx,port_skew_ns,0.0165568
d2d_tx,clock_skew_ns,0.034496
d2d_tx,clock_slew_ps,43.651
d2d_tx,clock_latency_ns,0.363164
d2d_tx,ir_drop_pct,1.94629
d2d_tx,router_violations,0
d2d_tx,wire_length_um,434829
d2d_tx,power_mw,188.846
