source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the retry-store SRAMs have a typical view only, so their delays take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
# abstract views are written without any driver on the inputs, since write_timing_model adds
# the driving cell's delay to the arcs: on the clock it shifts every arc, and on a data input
# it delays the data, so that the view's hold check at that pin reads better than the top's
# real drivers give
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [get_ports {credit sts_* scan_out[*]}]
set_load 2 [get_ports {phy_lane[*] phy_lane_active[*]}]

# scan_en is held low in the functional mode. The implementation flow sets SCAN_EN_FREE and
# leaves it switching, so that the shift paths get their hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

set outside [at_mean_arrival clk_core]

# with the case analysis scan_en starts no path, but it still carries the spine budget that
# every functional port must have. The flow times it from the clock edge instead, because at
# 533 ps every SE pin becomes a setup endpoint of a mode that never uses it.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_input_delay {*}$outside -max 533 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}

# spine side: 60% of the period outside the partition
set spine_inputs [get_ports {flit_* ack_* ctl_* rst_n scan_in[*]}]
set_input_delay {*}$outside -max 533 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {credit sts_* scan_out[*]}]
set_output_delay {*}$outside -max 533 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# PHY side: the top's 311 ps and 40 ps of port buffer
set phy_inputs [get_ports {phy_lane_good[*]}]
set_input_delay {*}$outside -max 351 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set phy_outputs [get_ports {phy_lane[*] phy_lane_active[*]}]
set_output_delay {*}$outside -max 351 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs
