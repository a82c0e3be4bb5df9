SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

.PHONY: help ci ci-function ci-link ci-tx ci-faults model ingress-equiv test-model test-depth bench
.PHONY: signoff signoff-link signoff-tx reset-x

help:
	@echo "make ci          checks run on every landing"
	@echo "make model       Murphi model checks of the link protocol"
	@echo "make signoff     both levels to GDS, sign-off at both levels and the own checks"
	@echo "make handoff     the hand-off views of both levels into build/handoff"

# checks of every landing: function at both levels beside the partition's placement
ci:
	$(MAKE) -j3 --no-print-directory test-model ci-function ci-link
	$(MAKE) --no-print-directory ci-tx
	$(MAKE) --no-print-directory ci-faults

ci-function:
	signoff run signoff/d2d_link.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_link_function
	signoff run signoff/d2d_tx.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_tx_function

ci-link: link-ci
	signoff run signoff/d2d_link.toml --early $(LINK_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_link_early

ci-tx: tx-ci

# the top's planted faults, each of which must fail a check or test that passes without it
ci-faults:
	signoff run signoff/d2d_tx.toml --only faults -j 3 --out build/signoff/ci_tx_faults

test-model:
	python3 -m unittest discover -s model -v

bench:
	scripts/run_bench.sh

model:
	formal/run_models.sh

# the ingress of the second RTL freeze against that of the first (outside CI)
ingress-equiv:
	formal/ingress_equiv.sh

test-depth:
	scripts/depth_variant.sh

# every level from the RTL to GDS, sign-off at both levels, then the project's own checks
# The top is built in a make of its own, which reads the partition's views once they exist.
SIGNOFF_THREADS = 8
signoff:
	$(MAKE) --no-print-directory -k signoff-link signoff-tx checks scan-shift reset-x

signoff-link: link-abstract
	signoff run signoff/d2d_link.toml -j $(SIGNOFF_THREADS)

signoff-tx: link-abstract
	$(MAKE) --no-print-directory tx-finish
	signoff run signoff/d2d_tx.toml -j $(SIGNOFF_THREADS)

reset-x:
	scripts/check_reset_x.sh

-include flow/*.mk
