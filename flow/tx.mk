TX_BUILD = $(CURDIR)/build/d2d_tx
TX_RESULTS = $(TX_BUILD)/results/asap7/d2d_tx/base
TX_REPORTS = $(TX_BUILD)/reports/asap7/d2d_tx/base
TX_STAMPS = $(TX_BUILD)/stamps
TX_THREADS = 12

TX_MODULES = d2d_sync d2d_clock_gate d2d_ingress d2d_sched d2d_restripe d2d_regs d2d_spine \
	d2d_crc32 d2d_stage_fifo d2d_framer d2d_retry d2d_retry_ram d2d_gearbox d2d_link d2d_tx
TX_RTL = $(foreach module,$(TX_MODULES),$(CURDIR)/rtl/$(module).sv)
TX_FUNC_SDC = constraints/d2d_tx.func.sdc
TX_SHIFT_SDC = constraints/d2d_tx.shift.sdc

# partition views: the routed abstract once it exists, else stand-ins taken from its floorplan
TX_LINK_BUILD = $(CURDIR)/build/d2d_link/results/asap7/d2d_link/base
ifneq ($(wildcard $(TX_LINK_BUILD)/d2d_link.lef),)
TX_LINK_LEF = $(TX_LINK_BUILD)/d2d_link.lef
TX_LINK_LIB_SLOW = $(TX_LINK_BUILD)/d2d_link_slow.lib
TX_LINK_LIB_FAST = $(TX_LINK_BUILD)/d2d_link_fast.lib
TX_LINK_GDS = $(TX_LINK_BUILD)/6_final.gds
else
TX_LINK_LEF = $(TX_BUILD)/views/d2d_link.lef
TX_LINK_LIB_SLOW = $(TX_BUILD)/views/d2d_link_budget.lib
TX_LINK_LIB_FAST = $(TX_BUILD)/views/d2d_link_budget.lib

$(TX_LINK_LEF) $(TX_LINK_LIB_SLOW) &: $(TX_LINK_BUILD)/2_floorplan.odb flow/d2d_tx/partition_views.tcl
	@mkdir -p $(TX_BUILD)/views
	PARTITION_ODB=$(TX_LINK_BUILD)/2_floorplan.odb PARTITION_LEF=$(TX_LINK_LEF) PARTITION_LIB=$(TX_LINK_LIB_SLOW) \
		openroad -no_splash -exit flow/d2d_tx/partition_views.tcl
endif
TX_LINK_VIEWS = $(TX_LINK_LEF) $(TX_LINK_LIB_SLOW) $(TX_LINK_LIB_FAST)

# the platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is barred on the command line
TX_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TX_ORFS = $(MAKE) -j1 --no-print-directory -C $(TX_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/d2d_tx/config.mk WORK_HOME=$(TX_BUILD) \
	NUM_CORES=$(TX_THREADS) 'DONT_USE_CELLS=$(TX_DONT_USE)' 'TX_RTL=$(TX_RTL)' \
	TX_LINK_LEF=$(TX_LINK_LEF) TX_LINK_LIB_SLOW=$(TX_LINK_LIB_SLOW) \
	TX_LINK_LIB_FAST=$(TX_LINK_LIB_FAST) TX_LINK_GDS=$(TX_LINK_GDS)
TX_PYTHON = openroad -python -no_splash -threads $(TX_THREADS) -exit
TX_STAMP = python3 flow/common/stamp.py
TX_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TX_CONFIG = flow/d2d_tx/config.mk flow/d2d_tx/parasitics.tcl flow/tx.mk

.PHONY: tx-netlist tx-synth tx-floorplan tx-gpl tx-place tx-cts tx-route tx-finish
.PHONY: tx-ci tx-check tx-early tx-bumps tx-picture tx-ir-estimate


tx-netlist:
	@mkdir -p $(TX_STAMPS)
	$(TX_STAMP) $(TX_STAMPS)/netlist --outputs $(TX_RESULTS)/1_2_yosys.v \
		--settings "$(TX_DONT_USE)" \
		--inputs $(TX_RTL) $(TX_FUNC_SDC) $(TX_CONFIG) flow/d2d_tx/synth_canonicalize.tcl \
		-- $(TX_MAKE) tx-run-netlist

# the database holds the partition's abstract, so a new one starts here
tx-synth: tx-netlist $(TX_LINK_VIEWS)
	$(TX_STAMP) $(TX_STAMPS)/synth --outputs $(TX_RESULTS)/1_synth.odb \
		--inputs $(TX_STAMPS)/netlist $(TX_LINK_VIEWS) flow/common/scan_swap.tcl \
		-- $(TX_MAKE) tx-run-synth

tx-floorplan: tx-synth
	$(TX_STAMP) $(TX_STAMPS)/floorplan --outputs $(TX_RESULTS)/2_floorplan.odb \
		--inputs $(TX_STAMPS)/synth scripts/floorplan_tx.py flow/d2d_tx/floorplan_pre.tcl flow/d2d_tx/partition_clock.tcl \
		flow/d2d_tx/tapcell.tcl flow/d2d_tx/pdn.tcl flow/d2d_tx/fastroute.tcl \
		-- $(TX_MAKE) tx-run-floorplan

tx-gpl: tx-floorplan
	$(TX_STAMP) $(TX_STAMPS)/gpl --outputs $(TX_RESULTS)/3_3_place_gp.odb \
		--inputs $(TX_STAMPS)/floorplan $(TX_FUNC_SDC) flow/d2d_tx/channel_blockage.tcl flow/d2d_tx/global_place_post.tcl \
		flow/common/scan_stitch.tcl flow/common/check_global_place.tcl \
		-- $(TX_MAKE) tx-run-gpl

tx-place: tx-gpl
	$(TX_STAMP) $(TX_STAMPS)/place --outputs $(TX_RESULTS)/3_place.odb \
		--inputs $(TX_STAMPS)/gpl flow/d2d_tx/resize_pre.tcl flow/d2d_tx/resize_post.tcl \
		-- $(TX_MAKE) tx-run-place

tx-cts: tx-place
	$(TX_STAMP) $(TX_STAMPS)/cts --outputs $(TX_RESULTS)/4_cts.odb \
		--inputs $(TX_STAMPS)/place $(TX_FUNC_SDC) $(TX_SHIFT_SDC) flow/d2d_tx/htree.tcl flow/d2d_tx/cts_post.tcl flow/d2d_tx/clock_arms.tcl flow/d2d_tx/clock_balance.tcl \
		flow/d2d_tx/partition_clock.tcl \
		flow/d2d_tx/edge_margin.tcl \
		-- $(TX_MAKE) tx-run-cts

tx-route: tx-cts
	$(TX_STAMP) $(TX_STAMPS)/route --outputs $(TX_RESULTS)/5_4_vt_recover.odb \
		--inputs $(TX_STAMPS)/cts flow/d2d_tx/global_route_pre.tcl flow/d2d_tx/global_route_post.tcl \
		flow/d2d_tx/edge_margin.tcl flow/common/vt_recover.tcl \
		-- $(TX_MAKE) tx-run-route

tx-finish: tx-route
	$(TX_STAMP) $(TX_STAMPS)/finish --outputs $(TX_RESULTS)/6_final.odb $(TX_RESULTS)/6_final.gds \
		--inputs $(TX_STAMPS)/route flow/common/vt_speedup.tcl flow/common/vt_hold.tcl flow/common/buffer_eco.tcl \
		-- $(TX_MAKE) tx-run-finish

# the top's step of CI, after the partition's floorplan: its constraints on the netlist, then its floorplan
tx-ci: link-floorplan
	$(TX_MAKE) tx-floorplan
	$(TX_MAKE) tx-early TX_EARLY=$(TX_RESULTS)/1_2_yosys.v
	$(TX_MAKE) tx-check TX_CHECKED=$(TX_RESULTS)/2_floorplan.odb

TX_EARLY ?= $(TX_RESULTS)/1_2_yosys.v
tx-early:
	signoff run signoff/d2d_tx.toml --early $(TX_EARLY)

TX_CHECKED ?= $(lastword $(wildcard $(TX_RESULTS)/3_3_place_gp.odb $(TX_RESULTS)/3_place.odb $(TX_RESULTS)/4_cts.odb))
tx-check:
	$(TX_PYTHON) scripts/check_floorplan_tx.py $(TX_CHECKED) flow/d2d_tx/config.mk

# sign-off's feed points, one set for each bump, written into signoff/d2d_tx.power.toml
tx-bumps: tx-floorplan
	( echo "# generated by scripts/floorplan_tx.py bumps (make tx-bumps) from the top's floorplan:" \
	  "each bump's pad footprint on its rail's M9 straps"; echo "[power]"; \
	  $(TX_PYTHON) scripts/floorplan_tx.py bumps --odb $(TX_RESULTS)/2_floorplan.odb | grep -v '^\[' ) \
	  > build/d2d_tx/power.toml
	mv build/d2d_tx/power.toml signoff/d2d_tx.power.toml

# the top's own drop at placement, for comparing grids; TX_ESTIMATE_PDN lays another pdn
# script over the same cells
TX_ESTIMATE_ODB ?= $(TX_RESULTS)/3_place.odb
TX_ESTIMATE_PDN ?=
tx-ir-estimate:
	@mkdir -p $(TX_BUILD)/ir_estimate
	python3 scripts/ir_estimate.py sources $(TX_BUILD)/ir_estimate
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/d2d_tx/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
		ESTIMATE_ODB=$(abspath $(TX_ESTIMATE_ODB)) ESTIMATE_SDC=$(TX_RESULTS)/3_place.sdc \
		ESTIMATE_PDN=$(if $(TX_ESTIMATE_PDN),$(abspath $(TX_ESTIMATE_PDN))) ESTIMATE_WORK=$(TX_BUILD)/ir_estimate
	python3 scripts/ir_estimate.py hotspots $(TX_BUILD)/ir_estimate

tx-run-netlist:
	@mkdir -p $(TX_BUILD)
	$(TX_ORFS) clean_synth
	$(TX_ORFS) do-yosys-canonicalize do-yosys

tx-run-synth:
	$(TX_ORFS) do-1_synth
	$(TX_PYTHON) flow/common/cell_count.py $(TX_RESULTS)/1_synth.odb | tee $(TX_REPORTS)/cell_count.txt

tx-run-floorplan:
	@mkdir -p $(TX_BUILD)/floorplan
	$(TX_PYTHON) scripts/floorplan_tx.py plan --odb $(TX_RESULTS)/1_synth.odb \
		--outline-mk $(TX_BUILD)/floorplan/outline.mk --footprint-tcl $(TX_BUILD)/floorplan/footprint.tcl \
		--tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
	$(TX_ORFS) do-floorplan

tx-run-gpl:
	$(TX_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tx-run-place:
	$(TX_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tx-run-cts:
	$(TX_ORFS) do-cts

tx-run-route:
	$(TX_ORFS) do-route
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=5_4_vt_recover \
		VT_INPUT_ODB=$(TX_RESULTS)/5_3_fillcell.odb VT_OUTPUT_ODB=$(TX_RESULTS)/5_4_vt_recover.odb \
		VT_SPEF=none VT_SDC=$(CURDIR)/$(TX_FUNC_SDC) VT_SLVT_TARGET=28 VT_SETUP_MARGIN=10

# The finish step repairs the routed database in two parts, each followed by extraction. First
# the slew repair by buffers (flow/common/buffer_eco.tcl, below), which on a DRT-1231 stop
# routes every net again from its guides; then the swaps, so that they see its wires. Setup
# misses are repaired by swapping cells of the failing paths to SLVT, which shares the
# footprint, so routing stays (flow/common/vt_speedup.tcl); swaps on paths that then miss hold
# at the fast corner are taken back. Hold misses left at the fast corner are then repaired the
# other way, by slower flavours on their paths, each kept only where setup still holds at the
# slow corner (flow/common/vt_hold.tcl). On the twentieth run the swaps came first, and the
# repair's full route, which kept the clock nets' wires, left 15 spacing violations at the
# H-tree's wide wires and 11 slew misses at SS on wires that the swaps had not seen. Every edit
# goes to 5_route.odb, which the finish step reads, so every run of this step starts again
# from the route (5_4_vt_recover.odb) and gives the same result.
tx-run-finish:
	cp -f $(TX_RESULTS)/5_4_vt_recover.odb $(TX_RESULTS)/5_route.odb
	$(TX_ORFS) do-finish
	rm -f $(TX_RESULTS)/5_route_slew.odb
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/buffer_eco.tcl RUN_LOG_NAME_STEM=6_slew_eco \
		ECO_INPUT_ODB=$(TX_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$(TX_RESULTS)/5_route_slew.odb ECO_SPEF=$(TX_RESULTS)/6_final.spef \
		ECO_SDC=$(CURDIR)/$(TX_FUNC_SDC) ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=$(TX_SLEW_ECO_MARGIN) \
		ECO_GROUP_LOADS=$(TX_SLEW_ECO_LOADS) ECO_BUFFER=$(TX_SLEW_ECO_BUFFER) ECO_REPEATER_SPACING=$(TX_SLEW_ECO_SPACING)
	if [ -f $(TX_RESULTS)/5_route_slew.odb ]; then \
		mv $(TX_RESULTS)/5_route_slew.odb $(TX_RESULTS)/5_route.odb && $(TX_ORFS) do-finish; fi
	rm -f $(TX_RESULTS)/5_route_vt.odb $(TX_RESULTS)/5_route_vt.speedup $(TX_RESULTS)/5_route_vt.slowdown
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_speedup.tcl RUN_LOG_NAME_STEM=6_vt_speedup_slow VT_CORNER=slow \
		VT_INPUT_ODB=$(TX_RESULTS)/6_final.odb VT_OUTPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_SPEF=$(TX_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(TX_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_speedup.tcl RUN_LOG_NAME_STEM=6_vt_speedup_fast VT_CORNER=fast \
		VT_INPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_SPEF=$(TX_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(TX_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 VT_FAST_SLEW=1
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_hold.tcl RUN_LOG_NAME_STEM=6_vt_hold_fast VT_CORNER=fast \
		VT_INPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_SPEF=$(TX_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(TX_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3
	$(TX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_hold.tcl RUN_LOG_NAME_STEM=6_vt_hold_slow VT_CORNER=slow \
		VT_INPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(TX_RESULTS)/5_route_vt.odb VT_SPEF=$(TX_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(TX_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3
	if [ -s $(TX_RESULTS)/5_route_vt.speedup ] || [ -s $(TX_RESULTS)/5_route_vt.slowdown ]; then \
		mv $(TX_RESULTS)/5_route_vt.odb $(TX_RESULTS)/5_route.odb && $(TX_ORFS) do-finish; fi
	$(TX_ORFS) do-gds

# Slew misses that routing shows on nets with many loads are repaired last, by buffers that
# split the loads, or by repeaters on a long net with a port or few loads (flow/common/buffer_eco.tcl);
# pins within the margin of the 0.32 ns limit count. The margin was 10% while the flow's slews
# read lower than sign-off's (seventeenth run); on the nineteenth run the two agreed within 1 ps
# (311.8 ps and 312.8 ps at the worst net), and the repair of a net within 10% but under the
# limit left 90 router markers across the spine on that run's database, after two of its scan
# enable nets had been routed again for DRT-1231 (runs/tx_twentieth_run.rst).
TX_SLEW_ECO_MARGIN = 1
TX_SLEW_ECO_SPACING = 100
TX_SLEW_ECO_LOADS = 24
TX_SLEW_ECO_BUFFER = BUFx4f_ASAP7_75t_L

# the routed layout picture in runs/ is written by this target
tx-picture: tx-finish
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TX_RESULTS)/6_final.odb IMAGE_RESOLUTION=0.3 IMAGE_FILE=runs/d2d_tx_layout.png \
		openroad -gui -no_splash -exit flow/common/layout_image.tcl
