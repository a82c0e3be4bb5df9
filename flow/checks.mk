CHECKS_BUILD = $(CURDIR)/build/checks
CHECKS_THREADS = 2
CHECKS_PYTHON = openroad -python -no_splash -threads $(CHECKS_THREADS) -exit

# final databases of both levels
CHECKS_LINK_RESULTS ?= $(CURDIR)/build/d2d_link/results/asap7/d2d_link/base
CHECKS_TOP_RESULTS ?= $(CURDIR)/build/d2d_tx/results/asap7/d2d_tx/base
CHECKS_LINK_V ?= $(CHECKS_LINK_RESULTS)/6_final.v
CHECKS_LINK_SPEF ?= $(CHECKS_LINK_RESULTS)/6_final.spef
CHECKS_LINK_ODB ?= $(CHECKS_LINK_RESULTS)/6_final.odb
CHECKS_LINK_FLOORPLAN ?= $(CHECKS_LINK_RESULTS)/2_floorplan.odb
CHECKS_TOP_V ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_LINK_REPORT ?= $(CURDIR)/build/signoff/d2d_link/report.json
CHECKS_TOP_REPORT ?= $(CURDIR)/build/signoff/d2d_tx/report.json
CHECKS_SESSIONS ?= func/slow func/fast shift/slow shift/fast

.PHONY: checks checks-selftest check-flat-timing check-clock-figures check-cell-shares check-physical-figures check-top-drop

checks:
	$(MAKE) --no-print-directory -k check-flat-timing check-cell-shares check-physical-figures check-top-drop

# one openroad session for each mode and corner, since several loaded corners mix clock latencies
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; for session in $(CHECKS_SESSIONS); do \
		log=$(CHECKS_BUILD)/flat/$$(echo $$session | tr / _).log; \
		FLAT_MODE=$${session%/*} FLAT_CORNER=$${session#*/} FLAT_WORK=$(CHECKS_BUILD)/flat \
		FLAT_TOP_V=$(CHECKS_TOP_V) FLAT_LINK_V=$(CHECKS_LINK_V) \
		FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_LINK_SPEF=$(CHECKS_LINK_SPEF) \
		openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^(FIGURE|CHECK|tap |register clock|reference pin|partition )|^ +-?[0-9.]+ ps ' $$log; \
		grep -q '^CHECK' $$log || { echo "CHECK flat_timing/$$session FAIL no verdict, see $$log"; status=1; }; \
	done; exit $$status

# the clock figures come from the functional sessions of the flat timing
check-clock-figures:
	$(MAKE) --no-print-directory check-flat-timing CHECKS_SESSIONS="func/slow func/fast"

check-cell-shares:
	$(CHECKS_PYTHON) scripts/check_cell_shares.py --top $(CHECKS_TOP_ODB) --link $(CHECKS_LINK_ODB)

check-physical-figures:
	$(CHECKS_PYTHON) scripts/check_physical_figures.py --top $(CHECKS_TOP_ODB) --link $(CHECKS_LINK_ODB) \
		--link-floorplan $(CHECKS_LINK_FLOORPLAN) --link-report $(CHECKS_LINK_REPORT) --top-report $(CHECKS_TOP_REPORT)

# The top's static drop with each partition's current drawn where its cells and SRAMs lie, from
# the power of both levels' sign-off; sign-off's own analysis feeds a partition at the middle of
# each supply pin. CHECKS_DROP_SCALE scales every power (the self-test's planted fault).
CHECKS_SIGNOFF ?= $(CURDIR)/build/signoff
CHECKS_DROP_SCALE ?= 1
check-top-drop:
	python3 scripts/check_top_drop.py --top $(CHECKS_TOP_ODB) --link $(CHECKS_LINK_ODB) \
		--top-power $(CHECKS_SIGNOFF)/d2d_tx/power/instances.tsv --link-power $(CHECKS_SIGNOFF)/d2d_link/power/instances.tsv \
		--power-scale $(CHECKS_DROP_SCALE) --threads $(CHECKS_THREADS) $(CHECKS_BUILD)/top_drop

# each check against its planted fault: SLVT and large hold buffers, a moved partition, a smaller core,
# reports over the drop, a missing report, and partition resistances scaled by 30
checks-selftest:
	CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_TOP_ODB=$(CHECKS_TOP_ODB) CHECKS_LINK_ODB=$(CHECKS_LINK_ODB) \
	CHECKS_LINK_FLOORPLAN=$(CHECKS_LINK_FLOORPLAN) CHECKS_TOP_V=$(CHECKS_TOP_V) CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) \
	CHECKS_LINK_V=$(CHECKS_LINK_V) CHECKS_LINK_SPEF=$(CHECKS_LINK_SPEF) CHECKS_SIGNOFF=$(CHECKS_SIGNOFF) \
		tests/checks/selftest.sh $(CHECKS_BUILD)/selftest
