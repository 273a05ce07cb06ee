# cleburne-sla

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CONFIG := signoff/cleburne_sla.toml
FLOW_BUILD := build/flow
NUM_CORES ?= 8

.PHONY: test ci model-test vectors bench function coverage \
        synth floorplan global place timing cts route final views floorplan-check early \
        fourstate signoff signoff-run own-checks own-checks-fail clock-tree lane-skew scan-shift clean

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

fourstate:
	bash scripts/fourstate_sim.sh --selftest

# Physical flow
synth floorplan global place timing cts route final views:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

floorplan-check: global
	$(MAKE) -C flow check check-fails CHECK_STAGE=3_2_stitch

early: global
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_2_stitch.odb --out build/signoff/early

# Sign-off: every stage and view, the whole signoff run, then the project's own checks.
# Each part runs even when one before it fails, and the target fails if any did.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
SPEF_ss := $(FLOW_BUILD)/views/cleburne_sla_ss_100C_1v60.spef
SPEF_tt := $(FLOW_BUILD)/views/cleburne_sla_tt_025C_1v80.spef
SPEF_ff := $(FLOW_BUILD)/views/cleburne_sla_ff_n40C_1v95.spef
SCRIPTS_BUILD := build/scripts

signoff: views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-fail || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full

own-checks: clock-tree lane-skew scan-shift fourstate
	$(MAKE) -C flow check CHECK_STAGE=3_3_place

# Insertion delay and skew of core_clk over every sink, one corner a session, each on its own parasitics
clock-tree:
	mkdir -p $(SCRIPTS_BUILD)
	status=0; \
	$(foreach corner,ss tt ff,scripts/clock_tree_report.tcl --corner $(corner) --db $(FINAL_DB) --spef $(SPEF_$(corner)) \
	    --out $(SCRIPTS_BUILD)/clock_tree_$(corner).txt || status=1;) \
	exit $$status

# Each lane data pin's offset from its txclk at the pins, each corner on its own parasitics
lane-skew:
	mkdir -p $(SCRIPTS_BUILD)
	status=0; \
	$(foreach corner,ss ff,scripts/lane_skew_report.tcl --corner $(corner) --db $(FINAL_DB) --spef $(SPEF_$(corner)) \
	    --out $(SCRIPTS_BUILD)/lane_skew_$(corner).txt || status=1;) \
	exit $$status

# Shift a pattern through every scan chain of the final netlist, and once through a broken chain
scan-shift:
	scripts/scan_shift/run.sh $(FINAL_DB) --selftest

# The report scripts must fail on bad inputs
own-checks-fail:
	mkdir -p $(SCRIPTS_BUILD)
	! scripts/clock_tree_report.tcl --corner ss --db $(FINAL_DB) --spef $(SPEF_ss) --max-skew 0.001 --out $(SCRIPTS_BUILD)/bad_skew.txt
	grep -q 'skew .* exceeds 0.001 ns' $(SCRIPTS_BUILD)/bad_skew.txt
	! scripts/clock_tree_report.tcl --corner ss --db $(FINAL_DB) --spef $(SPEF_ss) --extra-sdc tests/cases/clock_ideal.sdc --out $(SCRIPTS_BUILD)/bad_ideal.txt
	grep -q 'core_clk is ideal' $(SCRIPTS_BUILD)/bad_ideal.txt
	! scripts/clock_tree_report.tcl --corner ss --db $(FINAL_DB) --spef $(SPEF_ss) --extra-sdc tests/cases/clock_slew_tight.sdc --out $(SCRIPTS_BUILD)/bad_slew.txt
	grep -q 'clock transition limit' $(SCRIPTS_BUILD)/bad_slew.txt
	! scripts/lane_skew_report.tcl --corner ss --db $(FINAL_DB) --spef $(SPEF_ss) --max-offset 0.001 --out $(SCRIPTS_BUILD)/bad_offset.txt
	grep -q 'over 0.001 ns' $(SCRIPTS_BUILD)/bad_offset.txt

clean:
	rm -rf build/*
