SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/beacon_cru.toml
JOBS ?= 8

.PHONY: ci unit fourstate vectors bench bench-mutants coverage signoff signoff-hold-eco signoff-eco clean
.PHONY: eco-src eco-unit eco-bench eco-mutants bench-parity bench-parity-eco gates-parity-frozen signoff-parity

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
# A base layout that misses only hold, in one mode, with every project check
# passing, gets the swap ECO and its variant is signed off in the same run.
# The signed-off layout (release 1.2) then takes the window parity fix as a
# functional ECO (make flow-eco-parity), and that variant, release 1.3, is
# signed off by its own configuration (make signoff-parity).
signoff: flow-final
	mkdir -p build/signoff
	rm -f build/signoff/parity_start
	JOBS=$(JOBS) bash scripts/signoff_all.sh $(SIGNOFF_ARGS) && echo base > build/signoff/parity_start || \
	  { $(MAKE) --no-print-directory signoff-hold-eco && echo eco > build/signoff/parity_start; }
	$(MAKE) --no-print-directory flow-eco-parity ECO_FROM=$$(cat build/signoff/parity_start)
	$(MAKE) --no-print-directory signoff-parity PARITY_START=$$(cat build/signoff/parity_start)

signoff-hold-eco:
	mode=$$(python3 scripts/eco_needed.py build/signoff/beacon_cru/report.json build/signoff/project) || { echo "$$mode"; exit 1; }; \
	echo "hold ECO in $$mode mode"; \
	$(MAKE) --no-print-directory flow-eco ECO_FIX=swap ECO_MODE=$$mode && \
	$(MAKE) --no-print-directory signoff-eco

# After make flow-eco: the same sign-off of the ECO variant
signoff-eco:
	JOBS=$(JOBS) FLOW_RESULTS=build/flow/results/asap7/beacon_cru/eco bash scripts/signoff_all.sh -D variant=eco $(SIGNOFF_ARGS)

clean:
	rm -rf build/*

# WINDOW PARITY FIX
# The frozen RTL and tests stay as they are. eco-src copies them to
# build/eco/src and applies the patches in eco/, whose sign-off configuration
# is signoff/beacon_cru_eco.toml.
PARITY_CONFIG := signoff/beacon_cru_eco.toml
PARITY_SOURCE := build/eco/src
PARITY_PATCHES := eco/rtl_parity.patch eco/tests_parity.patch
PARITY_JOBS ?= 4

eco-src:
	rm -rf $(PARITY_SOURCE)
	mkdir -p $(PARITY_SOURCE)/scripts
	cp -r rtl tb tests sim model design.json $(PARITY_SOURCE)/
	cp scripts/fourstate.py $(PARITY_SOURCE)/scripts/
	set -e; for patch in $(PARITY_PATCHES); do patch -p1 -d $(PARITY_SOURCE) < $$patch; done
	python3 $(PARITY_SOURCE)/tests/cases/extractor/generate.py

eco-unit: eco-src
	set -e; for test in $(PARITY_SOURCE)/tests/unit/*/run.sh; do bash $$test; done
	set -e; for test in $(PARITY_SOURCE)/tests/unit/*/run.py; do python3 $$test; done
	python3 $(PARITY_SOURCE)/scripts/fourstate.py

eco-bench: eco-src
	signoff run $(PARITY_CONFIG) --only lock,design,bench -j $(PARITY_JOBS) --out build/signoff/eco_bench

eco-mutants: eco-src
	signoff run $(PARITY_CONFIG) --only coverage,mutants -j $(PARITY_JOBS) --out build/signoff/eco_mutants

# The parity runs on the frozen RTL fail, and their mismatches are printed.
bench-parity:
	signoff run $(PARITY_CONFIG) -D bench=parity_frozen --only design,bench -j $(PARITY_JOBS) \
	  --out build/signoff/parity_frozen; status=$$?; \
	  for log in build/signoff/parity_frozen/bench/run.*.log; do \
	    echo "$$(basename "$$log" .log)"; grep "^ERROR" "$$log"; \
	  done; exit $$status

# The parity runs at gate level on release 1.2's synthesis and final
# netlist, where they fail, with their mismatches printed
gates-parity-frozen:
	signoff run $(PARITY_CONFIG) -D variant=base -D bench=parity_frozen --only design,gatesim -j $(PARITY_JOBS) \
	  --out build/signoff/parity_frozen_gates; status=$$?; \
	  for log in build/signoff/parity_frozen_gates/gatesim/*/run.*.log; do \
	    echo "$$(basename "$$(dirname "$$log")") $$(basename "$$log" .log)"; grep -m 1 "^ERROR" "$$log"; \
	  done; exit $$status

bench-parity-eco: eco-src
	signoff run $(PARITY_CONFIG) -D bench=parity --only design,bench -j $(PARITY_JOBS) --out build/signoff/parity_eco

# The whole sign-off of the variant parity after make flow-eco-parity: the
# signoff command with the ECO's configuration, whose [frozen] start is the
# final database of PARITY_START, then the project's checks on the
# variant's database and its views in build/views_parity
PARITY_START ?= base
signoff-parity:
	test -f build/eco/src/scripts/fourstate.py
	JOBS=$(JOBS) FLOW_RESULTS=build/flow/results/asap7/beacon_cru/parity SIGNOFF_CONFIG=$(PARITY_CONFIG) \
	  PROJECT_OUT=build/signoff/project_parity FOURSTATE=$(PARITY_SOURCE)/scripts/fourstate.py VIEWS_DIR=build/views_parity \
	  bash scripts/signoff_all.sh -D start=$(PARITY_START) $(SIGNOFF_ARGS)

-include flow/flow.mk

# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_DATABASE ?= build/flow/results/asap7/beacon_cru/base/3_place.odb

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DATABASE)
-include flow/views.mk
