run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,record
d2d_link_synth_first,d2d_link,synthesis,,,,,,5357.5,runs/d2d_link_synth_first.rst
d2d_link_scan_en,d2d_link,global place,-119.8,-59587,,,,,runs/d2d_link_scan_en.rst
d2d_link_channel_blockage,d2d_link,detailed place (DPL-0033),,,,,,,runs/d2d_link_channel_blockage.rst
d2d_link_supply_straps,d2d_link,floorplan pdn (PDN-0179),,,,,,,runs/d2d_link_supply_straps.rst
d2d_link_port_regions,d2d_link,placed,-57.9,-255,-10.3,,,,runs/d2d_link_port_regions.rst
d2d_link_placed_timing,d2d_link,placed,-57.9,-255,-10.3,,,,runs/d2d_link_placed_timing.rst
d2d_link_ci_checks,d2d_link,global place (planted faults),,,,,,,runs/d2d_link_ci_checks.rst
d2d_link_clock_tree,d2d_link,clock tree,-55.3,-402,12.0,,,,runs/d2d_link_clock_tree.rst
d2d_link_global_route,d2d_link,global route,-63.0,-484,8.0,0,not run,5774.9,runs/d2d_link_global_route.rst
d2d_link_second_pass,d2d_link,placed,64.2,0,-11.1,,,5407,runs/d2d_link_second_pass.rst
d2d_link_route_second,d2d_link,clock tree,8.0,0,12.0,,,5806,runs/d2d_link_route_second.rst
d2d_link_route_second,d2d_link,global route,-1.0,,-0.4,0,,5806,runs/d2d_link_route_second.rst
d2d_link_route_second,d2d_link,detailed route and GDS,not timed,,not timed,0,0 router violations,5806,runs/d2d_link_route_second.rst
d2d_tx_placed,d2d_tx,placed,-21.6,-28558,,,,49368,runs/d2d_tx_placed.rst
d2d_tx_global_route,d2d_tx,global route,-118.7,-158304,,,,,runs/d2d_tx_placed.rst
d2d_link_third_pass,d2d_link,clock tree,-3.3,-8,12.0,,,,runs/d2d_link_third_pass.rst
d2d_link_third_pass,d2d_link,global route (stock reserve),,,,71,,,runs/d2d_link_third_pass.rst
d2d_link_third_pass,d2d_link,detailed route (M4 offered whole; stopped),,,,0,414 router markers after 22 iterations,,runs/d2d_link_third_pass.rst
d2d_link_third_spread,d2d_link,global route (density 0.58),,,,0,,,runs/d2d_link_third_pass.rst
tx_signoff_first,d2d_tx,sign-off on the previous partition views,2.4,0,4.2,0,406 deck markers; 1 VDD to VSS short,7234.3,runs/tx_signoff_first.rst
d2d_link_signoff_third,d2d_link,sign-off on the third pass (before repair),-8.3,-21.7,1.7,0,391 deck markers; 2 router markers; 1 VDD to VSS short,3942.0,runs/d2d_link_signoff_third.rst
tx_run5,d2d_tx,detailed route (stopped: pins moved by the I/O placer),,,,0,,,runs/tx_pin_status.rst
d2d_link_fourth_pass,d2d_link,sign-off before repair,6.7,0,0.9,0,800 deck markers (V4.S.1-2-3),3936.6,runs/signoff_fourth_sixth.rst
tx_run6,d2d_tx,sign-off without repair,-43.4,-351.6,-21.7,0,176 deck markers (V4.S.1-2-3),7293.4,runs/signoff_fourth_sixth.rst
d2d_link_v4_probe,d2d_link,floorplan (grid query of VIA45 arrays),,,,,,,runs/d2d_link_v4_cuts.rst
tx_spine_straps,d2d_tx,placement (stand-in views; grid drop estimate 0.84% / 1.03%),,,,0 at global route,,,runs/tx_spine_straps.rst
d2d_link_fifth_pass,d2d_link,sign-off before repair,4.7,0,2.3,0,4 router markers (1 short); 2 deck markers (M4.AUX.3),3936.6,runs/d2d_link_fifth_pass.rst
tx_seventh_run,d2d_tx,sign-off before repair,-61.6,-523.3,0.5,0,0 router markers; drc clean in sampled windows,7295.2,runs/tx_seventh_run.rst
d2d_link_sixth_pass,d2d_link,sign-off,6.1,0,0.7,0,4 router markers (3 at one SRAM pin edge); drc clean in sampled windows,3935.5,runs/d2d_link_sixth_pass.rst
tx_eighth_run,d2d_tx,sign-off,5.2,0,-2.9,0,0 router markers; drc clean in sampled windows,7233.1,runs/tx_eighth_run.rst
d2d_link_trial_keepout_2p5,d2d_link,global route (keep-out; rows 2.5 um from SRAM pins),,,,50,,,runs/d2d_link_seventh_pass.rst
d2d_link_trial_keepout_1p0,d2d_link,global route (keep-out; rows 1.0 um from SRAM pins; flow estimate),-31.1,,,0,,,runs/d2d_link_seventh_pass.rst
d2d_link_trial_keepout_2p0,d2d_link,finish before sign-off (keep-out; rows 2.0 um from SRAM pins; flow extraction),-3.3,-8.4,-23.2,0,2 router markers (1 short at an SRAM pin edge),,runs/d2d_link_seventh_pass.rst
d2d_link_seventh_pass,d2d_link,detailed route (stopped; sixth pass placement; M5 obstructed at SRAM pin edges),,,,0,8 router markers (2 shorts) at the VSS stack column,,runs/d2d_link_seventh_pass.rst
tx_trial_edge30,d2d_tx,global route (eighth run's placement; 30 ps on all partition-edge clock pins; flow estimate),-19.6,-152.6,10.8,0,,,runs/tx_ninth_run.rst
tx_ninth_run,d2d_tx,sign-off,10.8,0,-1.8,0,0 router markers; drc clean in 131 sampled windows,7233.9,runs/tx_ninth_run.rst
d2d_link_route_eco,d2d_link,route repair on a copy of the sixth pass (19 nets routed again; flow extraction),5.8,0,1.6,,1 router marker (M3 short of net3600 to u_retry/ram_rdata[192]),,runs/d2d_link_route_eco.rst
tx_tenth_run,d2d_tx,sign-off (fourth attempt; spine tree on arms; slower-Vt hold swap),25.1,0,-3.3,0,0 router markers; drc clean in 131 sampled windows,7077.0,runs/tx_tenth_run.rst
d2d_link_route_repair,d2d_link,sign-off (sixth pass with the link-eco route repair),5.7,0,1.0,0,0 router markers; drc clean in 36 sampled windows,3935.5,runs/d2d_link_route_eco.rst
tx_eleventh_first,d2d_tx,global route (every port buffer at its port; stopped),-297,,-160,0,,,runs/tx_eleventh_run.rst
tx_eleventh_second,d2d_tx,global route (port buffers drawn back to 25 um; stopped),-285.6,,-119,0,,,runs/tx_eleventh_run.rst
tx_eleventh_run,d2d_tx,sign-off (fourth attempt; soft blockages over the channels; density 0.68),15.4,0,4.2,0,0 router markers,7089.2,runs/tx_eleventh_run.rst
tx_twelfth_first,d2d_tx,finish (incremental global route after the hook's repairs; stopped before sign-off),-124.4,-380.8,8.1,0,,,runs/tx_twelfth_run.rst
tx_twelfth_run,d2d_tx,sign-off (second attempt; fresh global route after the hook's repairs),5.1,0,6.5,0,1 router marker,7095,runs/tx_twelfth_run.rst
tx_thirteenth_first,d2d_tx,global route (folded spine branch; M8 every 2 um; keep-out row gap; BUFx4f port buffers; slew rounds after the fresh route: GRT-0116 in the first round),,,,6 gcells,,,runs/tx_thirteenth_run.rst
tx_thirteenth_run,d2d_tx,finish (second attempt; slew round allowed congestion; not signed off),-170.4,-4861.4,-74.8,0,0 router markers,,runs/tx_thirteenth_run.rst
tx_fourteenth_trial_a,d2d_tx,finish (band under the fabric pins at 75% of its sites over 24 um; from the thirteenth run's floorplan at 7 threads; not stamped),22.2,0,0.6,0,0 router markers,,runs/tx_fourteenth_run.rst
tx_fourteenth_trial_b,d2d_tx,global route (band at 65% over 32 um; stopped in the hook's repairs),,,,0,,,runs/tx_fourteenth_run.rst
tx_fourteenth_run,d2d_tx,sign-off (make signoff from a fresh clone of 62c972d; SIGNOFF FAIL on FF slews only),22.2,0,0.6,0,0 router markers,7106,runs/tx_fourteenth_run.rst
tx_fifteenth_run,d2d_tx,sign-off (fanout limit 100 at the placement repair; development build from global placement; SIGNOFF FAIL on port skew only),15.7,0,2.9,0,0 router markers,,runs/tx_fifteenth_run.rst
tx_sixteenth_run,d2d_tx,sign-off and release run (late spine register buffers moved up the tree; make signoff from a fresh clone of 6ea7f2b; SIGNOFF PASS at both levels),15.0,0,2.5,0,0 router markers,7137,runs/tx_sixteenth_run.rst
d2d_link_seventeenth_run,d2d_link,sign-off (repaired RTL; make signoff from a fresh clone of 11775ac; route repair of 96 nets; SIGNOFF FAIL on routing and setup),-8.3,-21.9,1.5,0,1 router marker (M4 short at an SRAM pin),3971,runs/tx_seventeenth_run.rst
tx_seventeenth_run,d2d_tx,sign-off (repaired RTL; top at f8362f9 on the partition final views; SIGNOFF FAIL on FF slews and the partition level; cfg_rst_n bound open),11.0,0,7.2,0,0 router markers,7167,runs/tx_seventeenth_run.rst
d2d_link_eighteenth_run,d2d_link,sign-off (setup margin 15 ps; clock gates to SLVT on the routed database; route repair with M5 and supply guards; flow of 5442eed; SIGNOFF OPEN on routing),11.8,0,5.0,0,3 router markers (1 read by sign-off) at the strap column in the spine-corner pin band,3972,runs/tx_eighteenth_run.rst
tx_eighteenth_run,d2d_tx,sign-off (cfg_rst_n bounded as an asynchronous input; slew repair by load splitting and repeaters; flow of 8d7d3ce on the partition's eighteenth-run views; SIGNOFF OPEN on the level below only),17.9,0,7.8,0,0 router markers,7120,runs/tx_eighteenth_run.rst
d2d_link_nineteenth_spine_keepout,d2d_link,route repair stopped in its second round (cells kept from under the spine band's strap pair; flow of 849a443),,,,0,7 router markers after the full route and 12 after the first repair round,,runs/tx_nineteenth_run.rst
d2d_link_nineteenth_spread,d2d_link,global route stopped (registers outside a region spread over its depth),,,,over 100 extra congestion iterations,,,runs/tx_nineteenth_run.rst
d2d_link_nineteenth_run,d2d_link,sign-off (cells kept from under the strap pairs where the port registers crowd; flow of e87b649; SIGNOFF OPEN on FF and TT hold and slews),11.6,0,-6.6,0,0 router markers,3945,runs/tx_nineteenth_run.rst
tx_nineteenth_run,d2d_tx,sign-off of the database after the finish step's swaps (slew repair stopped on DRT-1231; GDS written by hand; flow of e87b649; SIGNOFF OPEN on the level below),21.9,0,3.4,0,0 router markers,7178,runs/tx_nineteenth_run.rst
d2d_link_twentieth_run,d2d_link,sign-off (finish step of 98f95d1 on the nineteenth run's route: bank-wide clock gate swaps; hold by flavour and launching registers; 16 slew and 10 hold buffers; SIGNOFF PASS),11.8,0,2.7,0,0 router markers,3947,runs/tx_twentieth_run.rst
tx_twentieth_run,d2d_tx,sign-off (flow of d8242b5 on the partition's twentieth-run views; slew repair routed every signal net again after DRT-1231; SIGNOFF FAIL on routing and slews),26.7,0,3.5,0,15 metal spacing violations at the H-tree,7164,runs/tx_twentieth_run.rst
tx_twentieth_run_second_finish,d2d_tx,sign-off (finish step of 7d14f48 on the same route: slew repair before the swaps; on DRT-1231 every net but the supplies routed again; SIGNOFF PASS),30.2,0,4.0,0,0 router markers,7164,runs/tx_twentieth_run.rst
