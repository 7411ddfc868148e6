SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/beacon_cru.toml
JOBS ?= 8

.PHONY: ci unit vectors bench mutants coverage early signoff model clean

# CI
ci: unit bench-mutants flow-place early floorplan-check

# UNIT TESTS
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.py))

unit:
	set -e; for test in $(UNIT_TESTS); do python3 $$test; done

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
signoff: flow-final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

clean:
	rm -rf build/*

-include flow/flow.mk
