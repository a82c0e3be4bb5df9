LINK_BUILD = $(CURDIR)/build/d2d_link
LINK_RESULTS = $(LINK_BUILD)/results/asap7/d2d_link/base
LINK_REPORTS = $(LINK_BUILD)/reports/asap7/d2d_link/base
LINK_STAMPS = $(LINK_BUILD)/stamps
LINK_THREADS = 12

LINK_RTL = $(foreach module,d2d_stage_fifo d2d_framer d2d_crc32 d2d_retry d2d_gearbox d2d_retry_ram d2d_clock_gate d2d_link,$(CURDIR)/rtl/$(module).sv)
LINK_FUNC_SDC = constraints/d2d_link.func.sdc
LINK_SHIFT_SDC = constraints/d2d_link.shift.sdc

# the platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is barred on the command line
LINK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LINK_ORFS = $(MAKE) -j1 --no-print-directory -C $(LINK_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk WORK_HOME=$(LINK_BUILD) \
	NUM_CORES=$(LINK_THREADS) 'DONT_USE_CELLS=$(LINK_DONT_USE)' 'LINK_RTL=$(LINK_RTL)'
LINK_PYTHON = openroad -python -no_splash -threads $(LINK_THREADS) -exit
LINK_STAMP = python3 flow/common/stamp.py
LINK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LINK_CONFIG = flow/d2d_link/config.mk flow/d2d_link/parasitics.tcl flow/link.mk

.PHONY: link-synth link-floorplan link-gpl link-place link-cts link-route link-eco link-finish link-abstract
.PHONY: link-ci link-check link-views link-picture

link-synth:
	@mkdir -p $(LINK_STAMPS)
	$(LINK_STAMP) $(LINK_STAMPS)/synth --outputs $(LINK_RESULTS)/1_synth.odb \
		--settings "$(LINK_DONT_USE)" \
		--inputs $(LINK_RTL) $(LINK_FUNC_SDC) $(LINK_CONFIG) flow/common/scan_swap.tcl flow/common/cell_count.py \
		-- $(LINK_MAKE) link-run-synth

link-floorplan: link-synth
	$(LINK_STAMP) $(LINK_STAMPS)/floorplan --outputs $(LINK_RESULTS)/2_floorplan.odb \
		--inputs $(LINK_STAMPS)/synth scripts/floorplan_link.py flow/d2d_link/tapcell.tcl flow/d2d_link/pdn.tcl \
		flow/d2d_link/pdn_post.tcl \
		-- $(LINK_MAKE) link-run-floorplan

link-gpl: link-floorplan
	$(LINK_STAMP) $(LINK_STAMPS)/gpl --outputs $(LINK_RESULTS)/3_3_place_gp.odb \
		--inputs $(LINK_STAMPS)/floorplan $(LINK_FUNC_SDC) flow/d2d_link/global_place_post.tcl \
		flow/common/scan_stitch.tcl flow/common/check_global_place.tcl \
		-- $(LINK_MAKE) link-run-gpl

link-place: link-gpl
	$(LINK_STAMP) $(LINK_STAMPS)/place --outputs $(LINK_RESULTS)/3_place.odb \
		--inputs $(LINK_STAMPS)/gpl \
		-- $(LINK_MAKE) link-run-place

link-cts: link-place
	$(LINK_STAMP) $(LINK_STAMPS)/cts --outputs $(LINK_RESULTS)/4_cts.odb \
		--inputs $(LINK_STAMPS)/place $(LINK_FUNC_SDC) flow/d2d_link/cts_pre.tcl flow/d2d_link/cts_post.tcl \
		-- $(LINK_MAKE) link-run-cts

link-route: link-cts
	$(LINK_STAMP) $(LINK_STAMPS)/route --outputs $(LINK_RESULTS)/5_2_route.odb \
		--inputs $(LINK_STAMPS)/cts flow/d2d_link/global_route_pre.tcl \
		-- $(LINK_MAKE) link-run-route

link-eco: link-route
	$(LINK_STAMP) $(LINK_STAMPS)/eco --outputs $(LINK_RESULTS)/5_4_vt_recover.odb $(LINK_REPORTS)/5_route_eco_drc.rpt \
		--inputs $(LINK_STAMPS)/route flow/d2d_link/route_eco.tcl flow/common/vt_recover.tcl \
		-- $(LINK_MAKE) link-run-eco

link-finish: link-eco
	$(LINK_STAMP) $(LINK_STAMPS)/finish --outputs $(LINK_RESULTS)/6_final.odb $(LINK_RESULTS)/6_final.gds \
		--inputs $(LINK_STAMPS)/eco flow/common/buffer_eco.tcl flow/common/vt_speedup.tcl flow/common/vt_hold.tcl \
		-- $(LINK_MAKE) link-run-finish

LINK_VIEWS = $(LINK_RESULTS)/d2d_link.lef $(foreach corner,slow typ fast,$(LINK_RESULTS)/d2d_link_$(corner).lib)
link-abstract: link-finish
	$(LINK_STAMP) $(LINK_STAMPS)/abstract --outputs $(LINK_VIEWS) \
		--inputs $(LINK_STAMPS)/finish $(LINK_FUNC_SDC) flow/d2d_link/abstract.tcl \
		-- $(LINK_MAKE) link-run-abstract

# the partition step of CI
link-ci: link-gpl
	$(LINK_MAKE) link-check LINK_CHECKED=$(LINK_RESULTS)/3_3_place_gp.odb

LINK_CHECKED ?= $(lastword $(wildcard $(LINK_RESULTS)/3_3_place_gp.odb $(LINK_RESULTS)/3_place.odb))
link-check:
	$(LINK_PYTHON) scripts/check_floorplan_link.py $(LINK_CHECKED) $(LINK_BUILD)/floorplan/plan.json flow/d2d_link/config.mk

link-run-synth:
	@mkdir -p $(LINK_BUILD)
	$(LINK_ORFS) clean_synth
	$(LINK_ORFS) synth
	$(LINK_PYTHON) flow/common/cell_count.py $(LINK_RESULTS)/1_synth.odb | tee $(LINK_REPORTS)/cell_count.txt

link-run-floorplan:
	@mkdir -p $(LINK_BUILD)/floorplan
	$(LINK_PYTHON) scripts/floorplan_link.py $(LINK_RESULTS)/1_synth.odb $(LINK_BUILD)/floorplan
	$(LINK_ORFS) do-floorplan

link-run-gpl:
	$(LINK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

link-run-place:
	$(LINK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

link-run-cts:
	$(LINK_ORFS) do-cts

# the route repair that follows reads the router's own database, 5_2_route.odb
link-run-route:
	$(LINK_ORFS) do-route

# The full route leaves markers beside SRAM pin edges and among the pin registers; their nets
# are routed again on the router's database (flow/d2d_link/route_eco.tcl,
# runs/tx_seventeenth_run.rst), and the SLVT share is then brought under the specification's
# 28% on the repaired database, where the three flavours of a cell share one footprint. The
# repair runs at the flow's thread count, like the full route, since the router's result
# depends on the count.
link-run-eco:
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/d2d_link/route_eco.tcl RUN_LOG_NAME_STEM=5_route_eco \
		ECO_INPUT_ODB=$(LINK_RESULTS)/5_2_route.odb ECO_OUTPUT_ODB=$(LINK_RESULTS)/5_3_fillcell.odb
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=5_4_vt_recover \
		VT_INPUT_ODB=$(LINK_RESULTS)/5_3_fillcell.odb VT_OUTPUT_ODB=$(LINK_RESULTS)/5_4_vt_recover.odb \
		VT_SPEF=none VT_SDC=$(CURDIR)/$(LINK_FUNC_SDC) VT_SLVT_TARGET=28 VT_SETUP_MARGIN=10

# The finish step repairs the routed database in two parts. First, by flavour alone, which
# needs no routing: cells of failing setup paths take SLVT, which shares the footprint
# (flow/common/vt_speedup.tcl), and swaps on paths that then miss hold at the fast corner are
# taken back; hold misses left at FF are repaired the other way, by slower flavours, each kept
# only where setup still holds at SS (flow/common/vt_hold.tcl). Hold is repaired to
# LINK_HOLD_MARGIN, since flat timing over both levels reads hold inside a partition copy up to
# 5 ps worse than the partition alone. Then buffers, on the extracted database
# (flow/common/buffer_eco.tcl): a net with a pin over the slew limit, or within
# LINK_SLEW_ECO_MARGIN percent of it, at SS or FF and with more than LINK_SLEW_ECO_LOADS loads
# has its loads split among new buffers, and an endpoint still under LINK_HOLD_PIN_MARGIN at FF,
# whose setup slack at SS leaves LINK_HOLD_PIN_SETUP ps, gets a delay buffer in front of it.
# Only the new buffers are legalised, and only the nets whose pins changed are routed again. On
# the nineteenth run one gearbox BUFx10 with 105 loads read 0.358 ns at FF, and no flavour of it
# met the limit at both corners. Every edit goes to 5_route.odb, which the finish step reads, so
# every run of this step starts again from the repaired route (5_4_vt_recover.odb) and gives the
# same result.
link-run-finish:
	cp -f $(LINK_RESULTS)/5_4_vt_recover.odb $(LINK_RESULTS)/5_route.odb
	$(LINK_ORFS) do-finish
	rm -f $(LINK_RESULTS)/5_route_vt.odb $(LINK_RESULTS)/5_route_vt.speedup $(LINK_RESULTS)/5_route_vt.slowdown \
		$(LINK_RESULTS)/5_route_vt.holdpins
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_speedup.tcl RUN_LOG_NAME_STEM=6_vt_speedup_slow VT_CORNER=slow \
		VT_INPUT_ODB=$(LINK_RESULTS)/6_final.odb VT_OUTPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_SPEF=$(LINK_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(LINK_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=$(LINK_HOLD_MARGIN)
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_speedup.tcl RUN_LOG_NAME_STEM=6_vt_speedup_fast VT_CORNER=fast \
		VT_INPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_SPEF=$(LINK_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(LINK_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=$(LINK_HOLD_MARGIN)
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_hold.tcl RUN_LOG_NAME_STEM=6_vt_hold_fast VT_CORNER=fast \
		VT_INPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_SPEF=$(LINK_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(LINK_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=$(LINK_HOLD_MARGIN) \
		VT_HOLD_PINS=$(LINK_RESULTS)/5_route_vt.holdpins VT_HOLD_PIN_MARGIN=$(LINK_HOLD_PIN_MARGIN)
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_hold.tcl RUN_LOG_NAME_STEM=6_vt_hold_slow VT_CORNER=slow \
		VT_INPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_OUTPUT_ODB=$(LINK_RESULTS)/5_route_vt.odb VT_SPEF=$(LINK_RESULTS)/6_final.spef \
		VT_SDC=$(CURDIR)/$(LINK_FUNC_SDC) VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=$(LINK_HOLD_MARGIN) \
		VT_HOLD_PINS=$(LINK_RESULTS)/5_route_vt.holdpins VT_HOLD_PIN_SETUP=$(LINK_HOLD_PIN_SETUP)
	if [ -s $(LINK_RESULTS)/5_route_vt.speedup ] || [ -s $(LINK_RESULTS)/5_route_vt.slowdown ]; then \
		mv $(LINK_RESULTS)/5_route_vt.odb $(LINK_RESULTS)/5_route.odb && $(LINK_ORFS) do-finish; fi
	rm -f $(LINK_RESULTS)/5_route_buffer.odb
	$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/buffer_eco.tcl RUN_LOG_NAME_STEM=6_buffer_eco \
		ECO_INPUT_ODB=$(LINK_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$(LINK_RESULTS)/5_route_buffer.odb ECO_SPEF=$(LINK_RESULTS)/6_final.spef \
		ECO_SDC=$(CURDIR)/$(LINK_FUNC_SDC) ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=$(LINK_SLEW_ECO_MARGIN) \
		ECO_GROUP_LOADS=$(LINK_SLEW_ECO_LOADS) ECO_BUFFER=$(LINK_SLEW_ECO_BUFFER) ECO_REPEATER_SPACING=$(LINK_SLEW_ECO_SPACING) \
		ECO_HOLD_PINS=$(LINK_RESULTS)/5_route_vt.holdpins ECO_HOLD_BUFFER=$(LINK_HOLD_BUFFER)
	if [ -f $(LINK_RESULTS)/5_route_buffer.odb ]; then \
		mv $(LINK_RESULTS)/5_route_buffer.odb $(LINK_RESULTS)/5_route.odb && $(LINK_ORFS) do-finish; fi
	$(LINK_ORFS) do-gds

LINK_HOLD_MARGIN = 6
LINK_HOLD_PIN_MARGIN = 3
LINK_HOLD_PIN_SETUP = 40
LINK_HOLD_BUFFER = BUFx2_ASAP7_75t_R
LINK_SLEW_ECO_MARGIN = 10
LINK_SLEW_ECO_SPACING = 100
LINK_SLEW_ECO_LOADS = 24
LINK_SLEW_ECO_BUFFER = BUFx4f_ASAP7_75t_L

# one session for each corner, because with several loaded every view gets the slow
# clock-to-output
link-run-abstract:
	rm -f $(LINK_VIEWS)
	$(foreach corner,slow typ fast,$(LINK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/d2d_link/abstract.tcl ABSTRACT_CORNER=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) &&) true
	ls -l $(LINK_VIEWS)

link-views: link-abstract

# the routed partition's picture in runs/, drawn from the database so that the SRAMs, whose
# GDS cells are empty, show with their outlines, and the pins with their nets
link-picture: link-finish
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(LINK_RESULTS)/6_final.odb IMAGE_RESOLUTION=0.12 IMAGE_PORT_NETS=1 IMAGE_MACROS=1 \
		IMAGE_FILE=runs/d2d_link_layout.png openroad -gui -no_splash -exit flow/common/layout_image.tcl
