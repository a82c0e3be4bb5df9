export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LINK_HOOKS = $(PROJECT_ROOT)/flow/d2d_link
export COMMON_HOOKS = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = d2d_link
export DESIGN_NICKNAME = d2d_link
export PLATFORM = asap7

LINK_MODULES = d2d_stage_fifo d2d_framer d2d_retry d2d_gearbox d2d_retry_ram d2d_clock_gate d2d_link
LINK_RTL ?= $(foreach module,$(LINK_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export VERILOG_FILES = $(LINK_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/d2d_link.func.sdc
export LINK_FUNC_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# retry store; the kit has no layout of this SRAM, so the GDS merge keeps it as an empty cell
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fakeram7_128x64

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LINK_HOOKS)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export POST_SYNTH_TCL = $(COMMON_HOOKS)/scan_swap.tcl

# floorplan, written by scripts/floorplan_link.py after synthesis
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/footprint.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(LINK_HOOKS)/tapcell.tcl
export PDN_TCL = $(LINK_HOOKS)/pdn.tcl
# no cells under the strap via stacks where the port registers crowd
export POST_PDN_TCL = $(LINK_HOOKS)/pdn_post.tcl
export PDN_KEEPOUT_UM = 0.108

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LINK_HOOKS)/global_place_post.tcl
export SCAN_CHAINS = clk_core:0,1,2,3
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_BAND_UM = 5
export CHECKED_SDC = $(SDC_FILE)

# The resizer sees placement estimates, and routed wires came out with slews up to a third
# higher (37 pins over the limit at SS on the fifth pass), so it repairs with a margin.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# timing repair; the hold margin covers flat timing, which reads hold inside a block a few ps worse.
# The setup margin covers routing: on the seventeenth run the repair after the tree left the
# flit_valid paths into the FIFO's clock gates at +2.0 ps, and the routed database read -8.3 ps
# on them, which the swaps to SLVT could not mend (the clock gates keep their flavour).
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15

# clock tree
export PRE_CTS_TCL = $(LINK_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(LINK_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# the repair after global routing moves about 4,000 um of cells in legalization, and the
# incremental reroute of those nets then ran over 20 minutes on one thread without ending.
# Timing is repaired after the tree instead, and the detailed router starts from the first
# global route.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LINK_HOOKS)/global_route_pre.tcl
# a few tracks over at the spine port corner are left to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The router reaches three or four markers by its 20th pass and then spends over an hour in
# stubborn-tile passes without removing them. It stops there, and the repair on the routed
# database routes the nets that the markers name again.
export DETAILED_ROUTE_END_ITERATION = 20
