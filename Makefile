SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/beacon_cru.toml
JOBS ?= 8

.PHONY: ci unit fourstate vectors bench bench-mutants coverage signoff signoff-hold-eco signoff-eco clean

# CI
ci:
	bash scripts/ci.sh

# UNIT TESTS
unit:
	set -e; for test in tests/unit/*/run.sh; do bash $$test; done
	set -e; for test in tests/unit/*/run.py; do python3 $$test; done

fourstate:
	python3 scripts/fourstate.py

# VECTORS
vectors:
	python3 model/gen_vectors.py

# SIGN-OFF OF THE SOURCES
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# WHOLE SIGN-OFF
# From a clean checkout: the flow to GDS, the signoff command and the
# project's own checks. make signoff SIGNOFF_ARGS=--record records the run.
# A base layout that misses only hold, with every project check passing,
# gets the swap ECO in the mode that scripts/eco_needed.py names, and its
# variant is signed off in the same run. The base's report is kept as
# build/signoff/base_report.json.
signoff: flow-final
	mkdir -p build/signoff
	JOBS=$(JOBS) bash scripts/signoff_all.sh $(SIGNOFF_ARGS) || $(MAKE) --no-print-directory signoff-hold-eco

# The swap aims at 2 ps of hold: each swap slows a path that sign-off has
# passed for setup, so the ECO makes as few as reach a positive slack. In run
# r17 one swap at this margin took the miss from -1.0 to +7.9 ps, and the
# variant signed off at +3.1 ps (runs/signoff_r17.rst).
SIGNOFF_ECO_HOLD_MARGIN ?= 2
signoff-hold-eco:
	mode=$$(python3 scripts/eco_needed.py build/signoff/beacon_cru/report.json build/signoff/project) || { echo "$$mode"; exit 1; }; \
	echo "hold ECO in $$mode mode"; \
	cp build/signoff/beacon_cru/report.json build/signoff/base_report.json && \
	$(MAKE) --no-print-directory flow-eco ECO_FIX=swap ECO_MODE=$$mode ECO_HOLD_MARGIN=$(SIGNOFF_ECO_HOLD_MARGIN) && \
	$(MAKE) --no-print-directory signoff-eco

# After make flow-eco: the same sign-off of the ECO variant
signoff-eco:
	JOBS=$(JOBS) FLOW_RESULTS=build/flow/results/asap7/beacon_cru/eco bash scripts/signoff_all.sh -D variant=eco $(SIGNOFF_ARGS)

clean:
	rm -rf build/*

-include flow/flow.mk

# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_DATABASE ?= build/flow/results/asap7/beacon_cru/base/3_place.odb

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DATABASE)
-include flow/views.mk
