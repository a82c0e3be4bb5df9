# scan_en buffer tree
# scan_en is held by case analysis, so neither port buffering nor the design
# repair touches its net, which reaches every scan flip-flop. The case is lifted
# while the net gets its port buffer and its tree, and set again afterwards.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered

# fanout limit
# The resizer times the slow corner only, where a load's input capacitance is about a sixth
# lower than at the fast corner. A BUFx10 it left with 143 loads (a synchronous reset of one
# link's restripe registers, 79 to 91 fF) met the slew limit at SS and missed it by 4 ps at FF
# once routed. A net over 100 loads is split into a tree here, before placement repair.
set_max_fanout 100 [current_design]
