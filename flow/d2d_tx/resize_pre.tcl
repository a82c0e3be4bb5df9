# scan_en buffer tree
# scan_en is held by case analysis, so neither port buffering nor the design
# repair touches its net, which reaches every scan flip-flop. The case is lifted
# while the net gets its port buffer and its tree, and set again afterwards.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered
