SCAN_BUILD = $(CURDIR)/build/scan
SCAN_TX_RESULTS = $(CURDIR)/build/d2d_tx/results/asap7/d2d_tx/base
SCAN_LINK_NETLIST ?= $(CURDIR)/build/d2d_link/results/asap7/d2d_link/base/6_final.v
SCAN_TX_NETLIST ?= $(SCAN_TX_RESULTS)/6_final.v
SCAN_SEED ?= 1

# the flow's own SS list, so the models follow ASAP7_USE_VT
SCAN_LIBRARIES = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')

SCAN_SHIFT = python3 scripts/scan_shift.py --libraries "$(SCAN_LIBRARIES)" --work $(SCAN_BUILD) --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-selftest

# a top netlist named build/scan/d2d_tx_STAGE.v is written from that stage's database
scan-shift: $(filter $(SCAN_BUILD)/%,$(abspath $(SCAN_TX_NETLIST)))
	$(SCAN_SHIFT) --link $(SCAN_LINK_NETLIST) --top $(SCAN_TX_NETLIST)

scan-shift-selftest:
	$(SCAN_SHIFT) --link $(SCAN_LINK_NETLIST) --selftest

$(SCAN_BUILD)/d2d_tx_%.v: $(SCAN_TX_RESULTS)/%.odb scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_splash -threads 2 -exit scripts/scan_netlist.tcl
