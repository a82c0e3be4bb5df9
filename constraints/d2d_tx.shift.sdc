source /opt/signoff/sdc.tcl

# both clocks shift at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flip-flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# clock crossing
# The clocks stay asynchronous in shift, and no chain mixes them. The paths left
# between them are the register port's functional crossings, bounded as in
# functional mode.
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
set_load 4 [all_outputs]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# ports, on the clock of the logic behind them
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[20]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[20]}]
set core_inputs [get_ports {fab_valid* fab_flit* phy?_lane_good* ack_* rst_n scan_in[19:0]}]
set core_outputs [get_ports {fab_ready* phy?_lane[*] phy?_lane_active* scan_out[19:0]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
