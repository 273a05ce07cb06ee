# cleburne-sla

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CONFIG := signoff/cleburne_sla.toml
FLOW_BUILD := build/flow
NUM_CORES ?= 8

.PHONY: test ci model-test vectors bench mutants coverage lint \
        synth floorplan place timing floorplan-check early \
        fourstate clean

# Landing checks
test: ci

ci: model-test bench place early floorplan-check
	@echo "ci: done"

# Reference model and vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 model/gen_vectors.py

# Function at RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

fourstate:
	bash scripts/fourstate_sim.sh

# Physical flow
synth floorplan place timing:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

floorplan-check:
	$(MAKE) -C flow check

early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_3_place.odb --out build/signoff/early

clean:
	rm -rf build/*
