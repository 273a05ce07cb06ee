# cleburne-sla

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CONFIG := signoff/cleburne_sla.toml
FLOW_BUILD := build/flow
NUM_CORES ?= 8

.PHONY: test ci model-test vectors bench function coverage \
        synth floorplan global place timing floorplan-check early \
        fourstate clean

# Landing checks
test: ci

# The flow runs through global placement and scan stitching; detailed placement is outside CI
ci: model-test fourstate function global early floorplan-check
	@echo "ci: done"

# Reference model and vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 model/gen_vectors.py

# Function at RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

fourstate:
	bash scripts/fourstate_sim.sh --selftest

# Physical flow
synth floorplan global place timing:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

floorplan-check: global
	$(MAKE) -C flow check check-fails CHECK_STAGE=3_2_stitch

early: global
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_2_stitch.odb --out build/signoff/early

clean:
	rm -rf build/*
