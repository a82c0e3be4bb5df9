name,figure,value
d2d_link,bench_fabric_to_lane_cycles,8
d2d_link,bench_tx_flits_per_kcycle,4000
d2d_link,cell_area_um2,3947.48
d2d_link,core_area_um2,10311
d2d_link,die_area_um2,10756.5
d2d_link,excepted_endpoints,0
d2d_link,exceptions,2
d2d_link,hold_slack_ns,0.002655
d2d_link,period_ns,0.889
d2d_link,power_mw,39.4242
d2d_link,setup_slack_ns,0.011836
d2d_link,synth_cells,23561
d2d_link,timed_endpoints,18980
d2d_link,wire_length_um,202142
d2d_tx,bench_fabric_to_lane_cycles,8
d2d_tx,bench_tx_flits_per_kcycle,4000
d2d_tx,cell_area_um2,7163.62
d2d_tx,core_area_um2,59499.5
d2d_tx,die_area_um2,60802.1
d2d_tx,excepted_endpoints,236
d2d_tx,exceptions,14
d2d_tx,hold_slack_ns,0.004042
d2d_tx,max_delays_ns,0.889
d2d_tx,period_ns,0.889
d2d_tx,power_mw,189.303
d2d_tx,setup_slack_ns,0.030155
d2d_tx,synth_cells,43211
d2d_tx,timed_endpoints,41312
d2d_tx,wire_length_um,436773
