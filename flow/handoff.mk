HANDOFF_BUILD ?= $(CURDIR)/build/handoff
HANDOFF_LINK_RESULTS ?= $(LINK_RESULTS)
HANDOFF_TX_RESULTS ?= $(TX_RESULTS)
HANDOFF_THREADS = 2
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs

# the platform's own lists, so that the views follow ASAP7_USE_VT
HANDOFF_PLATFORM = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk print-$(1) | sed -n 's/^$(1): //p')

# cell libraries of each corner, set as shell variables named after the corner
HANDOFF_CORNERS = slow='$(call HANDOFF_PLATFORM,WC_NLDM_LIB_FILES) $(call HANDOFF_PLATFORM,ADDITIONAL_LIBS)'; \
	fast='$(call HANDOFF_PLATFORM,BC_NLDM_LIB_FILES) $(call HANDOFF_PLATFORM,ADDITIONAL_LIBS)'

# what differs between the levels: results, the partition's views of the corner, the GDS merge
HANDOFF_RESULTS_d2d_link = $(HANDOFF_LINK_RESULTS)
HANDOFF_RESULTS_d2d_tx = $(HANDOFF_TX_RESULTS)
HANDOFF_SDC_d2d_link = constraints/d2d_link
HANDOFF_SDC_d2d_tx = constraints/d2d_tx
HANDOFF_MACROS_d2d_tx = $(HANDOFF_BUILD)/d2d_link/d2d_link_$$corner.lib
HANDOFF_GDS_d2d_tx = -rd partition=$(HANDOFF_BUILD)/d2d_link/d2d_link.gds -rd copies=4

HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# a session's output goes to its log, whose end is shown if it fails
HANDOFF_LOG = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }

HANDOFF_LEVELS = handoff-level-d2d_link handoff-level-d2d_tx
.PHONY: handoff handoff-views $(HANDOFF_LEVELS) handoff-flat handoff-check handoff-readme tx-htree

# The top is built in a make of its own, which reads the partition's views once they exist.
handoff: link-abstract
	$(HANDOFF_MAKE) tx-finish
	$(HANDOFF_MAKE) handoff-views

handoff-views:
	rm -rf $(HANDOFF_BUILD)/d2d_link $(HANDOFF_BUILD)/d2d_tx $(HANDOFF_LOGS) $(HANDOFF_BUILD)/README
	mkdir -p $(HANDOFF_BUILD)/d2d_link $(HANDOFF_BUILD)/d2d_tx $(HANDOFF_LOGS)
	$(HANDOFF_MAKE) handoff-level-d2d_link
	$(HANDOFF_MAKE) handoff-level-d2d_tx
	$(HANDOFF_MAKE) handoff-flat
	set -o pipefail; $(HANDOFF_MAKE) handoff-check | tee $(HANDOFF_LOGS)/checks.txt
	$(HANDOFF_MAKE) handoff-readme

# Parasitics and the timing view of each corner come from a session of their own, which for
# the top reads the partition's view of the same corner. The slow session also writes the
# abstract, the netlists and the pin order. The constraints of each mode are then read on the
# slow corner's parasitics and written with their budgets.
$(HANDOFF_LEVELS): handoff-level-%:
	@$(HANDOFF_CORNERS); \
	for corner in slow fast; do \
		echo "handoff: $* at $$corner"; \
		HANDOFF_LEVEL=$* HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_BUILD)/$* \
		HANDOFF_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb HANDOFF_SDC=$(HANDOFF_SDC_$*).func.sdc \
		HANDOFF_RULES=$(call HANDOFF_PLATFORM,RCX_RULES) HANDOFF_LIBRARIES="$${!corner} $(HANDOFF_MACROS_$*)" \
		$(HANDOFF_OPENROAD) scripts/handoff_views.tcl $(call HANDOFF_LOG,$*_$$corner); \
	done; \
	corner=slow; \
	for mode in func shift; do \
		echo "handoff: $* in $$mode"; \
		HANDOFF_LEVEL=$* HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_BUILD)/$* \
		HANDOFF_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb HANDOFF_SPEF=$(HANDOFF_BUILD)/$*/$*.SS.spef \
		HANDOFF_SDC=$(HANDOFF_SDC_$*).$$mode.sdc HANDOFF_LIBRARIES="$$slow $(HANDOFF_MACROS_$*)" \
		$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(call HANDOFF_LOG,$*_$$mode); \
	done
	python3 scripts/handoff_budgets.py --pins $(HANDOFF_BUILD)/$*/$*.pins.csv --config signoff/$*.toml \
		$(foreach mode,func shift,--mode $(mode) $(HANDOFF_BUILD)/$*/$*.$(mode).sdc $(HANDOFF_BUILD)/$*/$*.$(mode).reference) \
		--out $(HANDOFF_BUILD)/$*/$*.budgets.csv
	rm -f $(HANDOFF_BUILD)/$*/*.reference
	klayout -b -r scripts/handoff_gds.py -rd gds=$(HANDOFF_RESULTS_$*)/6_final.gds -rd out=$(HANDOFF_BUILD)/$*/$*.gds \
		$(HANDOFF_GDS_$*) $(call HANDOFF_LOG,$*_gds)
	cat $(HANDOFF_LOGS)/$*_gds.log

# parasitics over both levels, as flat timing reads them
handoff-flat:
	copies="$$(sed -n 's/^ *d2d_link \+\([^ ]\+\) *(.*/\1/p' $(HANDOFF_BUILD)/d2d_tx/d2d_tx.v | sort)"; \
	for tag in SS FF; do \
		python3 scripts/flat_spef.py --top $(HANDOFF_BUILD)/d2d_tx/d2d_tx.$$tag.spef \
			--link $(HANDOFF_BUILD)/d2d_link/d2d_link.$$tag.spef \
			--copy $$copies --out $(HANDOFF_BUILD)/d2d_tx/d2d_tx.flat.$$tag.spef || exit 1; \
	done

# Every view is read back by the tool that will use it. A session that stops without a
# verdict of failure is given one.
HANDOFF_CHECK = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { status=1; grep -q '^CHECK.* FAIL' $(HANDOFF_LOGS)/$(1).log \
	|| echo "CHECK $(1) FAIL: the session stopped, see $(HANDOFF_LOGS)/$(1).log"; }
handoff-check:
	@status=0; $(HANDOFF_CORNERS); \
	for level in d2d_link d2d_tx; do \
		views=$(HANDOFF_BUILD)/$$level; \
		HANDOFF_TECH_LEF=$(call HANDOFF_PLATFORM,TECH_LEF) HANDOFF_LEF=$$views/$$level.lef \
			$(HANDOFF_OPENROAD) scripts/handoff_check_lef.tcl $(call HANDOFF_CHECK,check_$${level}_lef); \
		HANDOFF_CELL=$$level HANDOFF_LIBERTY="$$views/$${level}_slow.lib $$views/$${level}_fast.lib" \
			$(HANDOFF_STA) scripts/handoff_check_liberty.tcl $(call HANDOFF_CHECK,check_$${level}_liberty); \
		python3 scripts/handoff_liberty_corners.py $$views/$${level}_slow.lib $$views/$${level}_fast.lib \
			$(call HANDOFF_CHECK,check_$${level}_corners); \
		klayout -b -r scripts/handoff_gds.py -rd gds=$$views/$$level.gds \
			$$( [ $$level = d2d_tx ] && echo '$(HANDOFF_GDS_d2d_tx)') $(call HANDOFF_CHECK,check_$${level}_gds); \
		results=$$( [ $$level = d2d_tx ] && echo $(HANDOFF_TX_RESULTS) || echo $(HANDOFF_LINK_RESULTS)); \
		if cmp -s $$views/$$level.v $$results/6_final.v; then \
			echo "CHECK netlist $$level.v PASS: the same as the flow's 6_final.v"; \
		else echo "CHECK netlist $$level.v FAIL: differs from the flow's 6_final.v"; status=1; fi; \
		supplies=$$(grep -c '\.VDD(' $$views/$$level.pg.v); \
		if [ $$supplies -gt 0 ] && ! grep -q '\.VDD(' $$views/$$level.v; then \
			echo "CHECK netlist $$level.pg.v PASS: $$supplies instances with VDD connected"; \
		else echo "CHECK netlist $$level.pg.v FAIL: supply connections not as written"; status=1; fi; \
	done; \
	for corner in slow fast; do \
		tag=$$( [ $$corner = slow ] && echo SS || echo FF); \
		for mode in $$( [ $$corner = slow ] && echo func shift || echo func); do \
			HANDOFF_TOP=d2d_link HANDOFF_LIBRARIES="$${!corner}" HANDOFF_NETLISTS=$(HANDOFF_BUILD)/d2d_link/d2d_link.v \
				HANDOFF_SPEF=$(HANDOFF_BUILD)/d2d_link/d2d_link.$$tag.spef HANDOFF_SDC=$(HANDOFF_BUILD)/d2d_link/d2d_link.$$mode.sdc \
				$(HANDOFF_STA) scripts/handoff_check_spef.tcl $(call HANDOFF_CHECK,check_d2d_link_$${tag}_$$mode); \
			HANDOFF_TOP=d2d_tx HANDOFF_LIBRARIES="$${!corner} $(HANDOFF_MACROS_d2d_tx)" \
				HANDOFF_NETLISTS=$(HANDOFF_BUILD)/d2d_tx/d2d_tx.v HANDOFF_SPEF=$(HANDOFF_BUILD)/d2d_tx/d2d_tx.$$tag.spef \
				HANDOFF_SDC=$(HANDOFF_BUILD)/d2d_tx/d2d_tx.$$mode.sdc \
				$(HANDOFF_STA) scripts/handoff_check_spef.tcl $(call HANDOFF_CHECK,check_d2d_tx_$${tag}_$$mode); \
		done; \
		HANDOFF_TOP=d2d_tx HANDOFF_LIBRARIES="$${!corner}" \
			HANDOFF_NETLISTS="$(HANDOFF_BUILD)/d2d_link/d2d_link.v $(HANDOFF_BUILD)/d2d_tx/d2d_tx.v" \
			HANDOFF_SPEF=$(HANDOFF_BUILD)/d2d_tx/d2d_tx.flat.$$tag.spef \
			$(HANDOFF_STA) scripts/handoff_check_spef.tcl $(call HANDOFF_CHECK,check_d2d_tx_flat_$$tag); \
	done; \
	grep -h '^CHECK' $(HANDOFF_LOGS)/check_*.log; \
	exit $$status

handoff-readme:
	python3 scripts/handoff_readme.py --build $(HANDOFF_BUILD) \
		--link-results $(HANDOFF_LINK_RESULTS) --tx-results $(HANDOFF_TX_RESULTS)

# The H-tree script alone on the placed top, in the flow's environment as the clock tree stage
# sources it. Its database and a report of taps, buffers and nets go to TX_HTREE_BUILD.
TX_HTREE_BUILD ?= $(CURDIR)/build/tx_htree
TX_HTREE_ODB ?= $(TX_RESULTS)/3_place.odb
TX_HTREE_SDC ?= $(TX_RESULTS)/3_place.sdc
TX_HTREE_LINK ?= $(HANDOFF_LINK_RESULTS)
tx-htree:
	rm -rf $(TX_HTREE_BUILD)
	mkdir -p $(TX_HTREE_BUILD)
	$(MAKE) -j1 --no-print-directory -C $(TX_HTREE_BUILD) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/d2d_tx/config.mk WORK_HOME=$(TX_HTREE_BUILD) \
		NUM_CORES=$(HANDOFF_THREADS) 'DONT_USE_CELLS=$(TX_DONT_USE)' 'TX_RTL=$(TX_RTL)' \
		TX_LINK_LEF=$(TX_HTREE_LINK)/d2d_link.lef TX_LINK_LIB_SLOW=$(TX_HTREE_LINK)/d2d_link_slow.lib \
		TX_LINK_LIB_FAST=$(TX_HTREE_LINK)/d2d_link_fast.lib TX_LINK_GDS=$(TX_HTREE_LINK)/6_final.gds \
		run RUN_SCRIPT=$(CURDIR)/scripts/handoff_htree.tcl RUN_LOG_NAME_STEM=htree \
		HTREE_ODB=$(abspath $(TX_HTREE_ODB)) HTREE_SDC=$(abspath $(TX_HTREE_SDC)) HTREE_OUT=$(TX_HTREE_BUILD)
	test -s $(TX_HTREE_BUILD)/htree.odb && test -s $(TX_HTREE_BUILD)/htree.rpt
