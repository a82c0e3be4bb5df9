export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TX_HOOKS = $(PROJECT_ROOT)/flow/d2d_tx
export COMMON_HOOKS = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = d2d_tx
export DESIGN_NICKNAME = d2d_tx
export PLATFORM = asap7

TX_MODULES = d2d_sync d2d_clock_gate d2d_ingress d2d_sched d2d_restripe d2d_regs d2d_spine \
	d2d_crc32 d2d_stage_fifo d2d_framer d2d_retry d2d_retry_ram d2d_gearbox d2d_link d2d_tx
TX_RTL ?= $(foreach module,$(TX_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export VERILOG_FILES = $(TX_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/d2d_tx.func.sdc
export TX_SDC = $(SDC_FILE)
export TX_SHIFT_SDC = $(PROJECT_ROOT)/constraints/d2d_tx.shift.sdc

# partition views, given by flow/tx.mk
# Before the partition has its own layout, its stand-in abstract has no GDS.
export ADDITIONAL_LEFS = $(TX_LINK_LEF)
export ADDITIONAL_GDS = $(TX_LINK_GDS)
# a regular expression, matched from the start of each cell name
export GDS_ALLOW_EMPTY = fakeram7_128x64$(if $(TX_LINK_GDS),,|d2d_link)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TX_LINK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TX_LINK_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TX_HOOKS)/parasitics.tcl

# synthesis, with the spine flattened and the partition kept as a black box
# The front end elaborates the partition's body even so, and its retry store
# needs the SRAM's cell to do that.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = d2d_link
export SYNTH_CANONICALIZE_TCL = $(TX_HOOKS)/synth_canonicalize.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export POST_SYNTH_TCL = $(COMMON_HOOKS)/scan_swap.tcl

# floorplan, written by scripts/floorplan_tx.py after synthesis
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/footprint.tcl
export PRE_FLOORPLAN_TCL = $(TX_HOOKS)/floorplan_pre.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TX_HOOKS)/tapcell.tcl
export PDN_TCL = $(TX_HOOKS)/pdn.tcl

# placement
# The spine holds the top's cells at this density, with the channels between stacked
# partitions kept free by soft blockages (flow/d2d_tx/channel_blockage.tcl).
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(TX_HOOKS)/channel_blockage.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TX_HOOKS)/global_place_post.tcl
export PRE_RESIZE_TCL = $(TX_HOOKS)/resize_pre.tcl
export POST_RESIZE_TCL = $(TX_HOOKS)/resize_post.tcl
export SCAN_CHAINS = clk_core:16,17,18,19 clk_cfg:20
export SCAN_NOT_LAST = *sync_stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_BAND_UM = 5
export CHECKED_SDC = $(SDC_FILE)

# timing repair
# A hold margin of 20 ps sends nearly every scan input to repair (8,866
# endpoints, past the buffer limit), so the margin stays small and the misses
# that extraction shows are left to a repair on the routed database.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
# The resizer sees placement estimates, and routed wires came out with slews up to a tenth
# higher (46 pins over the limit at SS on the seventh run), so it repairs with a margin.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(TX_HOOKS)/htree.tcl
export POST_CTS_TCL = $(TX_HOOKS)/cts_post.tcl
# hold uncertainty at the partitions' edges while the top repairs hold (flow/d2d_tx/edge_margin.tcl)
export EDGE_HOLD_UNCERTAINTY_PARTITION = 20
export EDGE_HOLD_UNCERTAINTY_SPINE = 60
export EDGE_HOLD_SCAN_IN = 25
export EDGE_HOLD_FABRIC = 8
export SKIP_CTS_REPAIR_TIMING = 1
# the spine's tree (flow/d2d_tx/htree.tcl): clusters of up to 30 registers within 60 um,
# repeaters every 80 um; leaves more than SPINE_ARM_MARGIN ps after the median go on arms of
# their own (flow/d2d_tx/clock_arms.tcl)
export SPINE_BUFFER_DISTANCE = 80
export SPINE_CLUSTER_SIZE = 30
export SPINE_CLUSTER_DIAMETER = 60
export SPINE_ARM_MARGIN = 10
# registers more than SPINE_EARLY_MARGIN ps before the spine's mean get a delay buffer
# (flow/d2d_tx/clock_balance.tcl)
export SPINE_EARLY_MARGIN = 25
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TX_HOOKS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TX_HOOKS)/global_route_pre.tcl
# slew and shift-mode hold repaired again on global-route wires after the stock repairs
export POST_GLOBAL_ROUTE_TCL = $(TX_HOOKS)/global_route_post.tcl
export GRT_SLEW_MARGIN = 15
export GRT_CAP_MARGIN = 10
