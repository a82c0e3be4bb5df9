source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# register port crossing
# clk_cfg and clk_core are asynchronous. The request and acknowledge levels pass
# two-stage synchronizers and the address and data are held by the handshake, so
# each path between the clocks is bounded to one clk_core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold relation exists between the asynchronous clocks, as the handshake holds the data
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# cfg_rst_n, an asynchronous input
# The pin reaches two register pairs: the clk_cfg reset's port and local
# registers, and a two-stage synchronizer in clk_core, which holds off register
# accesses while clk_cfg is in reset, clk_cfg stopped or not. Either first stage
# may take the level at any time, so the pin has no port delay, and its paths to
# both clocks are bounded to one clk_core period with no hold relation.
set_max_delay 889 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks {clk_core clk_cfg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {fab_ready* cfg_ack cfg_rdata* scan_out*}]
set_load 2 [get_ports {phy?_lane[*] phy?_lane_active*}]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# fabric
set_input_delay {*}$core -max 400 [get_ports {fab_valid* fab_flit*}]
set_input_delay {*}$core -min 0 [get_ports {fab_valid* fab_flit*}]
set_output_delay {*}$core -max 400 [get_ports fab_ready*]
set_output_delay {*}$core -min 0 [get_ports fab_ready*]

# PHY lanes
set_input_delay {*}$core -max 311 [get_ports phy?_lane_good*]
set_input_delay {*}$core -min 0 [get_ports phy?_lane_good*]
set_output_delay {*}$core -max 311 [get_ports {phy?_lane[*] phy?_lane_active*}]
set_output_delay {*}$core -min 0 [get_ports {phy?_lane[*] phy?_lane_active*}]

# ack/nak
set_input_delay {*}$core -max 445 [get_ports ack_*]
set_input_delay {*}$core -min 0 [get_ports ack_*]

# register port
set_input_delay {*}$cfg -max 5000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max 5000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

# reset
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$core -max 445 [get_ports {scan_in[19:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[19:0]}]
set_input_delay {*}$cfg -max 445 [get_ports {scan_in[20]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[19:0]}]
set_output_delay {*}$cfg -max 445 [get_ports {scan_out[20]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[20]}]
