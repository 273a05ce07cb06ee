# cleburne_sla flow: ORFS synthesis, then the project's own stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8
# Detailed routing gets most of the machine, leaving four cores for work beside it. Its
# result depends on the thread count, so the count is pinned and stamped.
ROUTE_CORES ?= 11
# Detailed-routing iteration cap. The router stops earlier once it is clean; the cap keeps
# a congested routing within a set time (eight iterations took an hour on the first
# converging route). The settings' cap applies when this is empty.
ROUTE_END_ITERATION ?= 16
PLACE_TIMING_DRIVEN ?= 0

KIT_DIR = $(BUILD_DIR)/kit
ORFS_DIR = $(BUILD_DIR)/orfs
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports
FLOW = $(PROJECT_ROOT)/flow
STAMP = python3 $(PROJECT_ROOT)/scripts/flow_stamp.py

# Sources from the design description, unless given on the command line
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))

export PROJECT_ROOT BUILD_DIR KIT_DIR NUM_CORES REPORTS PLACE_TIMING_DRIVEN ROUTE_END_ITERATION

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_FILES = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef $(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
SDC_FILES = $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc $(PROJECT_ROOT)/constraints/interface.sdc
COMMON = $(FLOW)/settings.tcl $(FLOW)/open.tcl
TIMED = $(FLOW)/constraints.tcl $(SDC_FILES)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/config.mk \
       WORK_HOME=$(ORFS_DIR) PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(KIT_DIR) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(ORFS_DIR)/results/sky130hd/cleburne_sla/base
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)

.PHONY: kit synth floorplan global place timing cts route eco final views check check-fails image clean FORCE
.DEFAULT_GOAL := place

kit: $(KIT_FILES)
synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_6_scan.odb
global: $(BUILD_DIR)/3_2_stitch.odb
place: $(BUILD_DIR)/3_3_place.odb
timing: $(REPORTS)/3_timing_func.txt $(REPORTS)/3_timing_shift.txt
cts: $(BUILD_DIR)/4_2_repair.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_4_antenna.odb
final: $(BUILD_DIR)/6_final.odb

# Copy the SRAM views. The Liberty copy drops the 0.04 ns slew limit on address and mask
# pins, which stops repair at ss, and the LEF copy gives every input an antenna gate area.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis by ORFS
$(STAMPS)/1_synth: FORCE | $(KIT_FILES)
	@$(STAMP) $@ $(RTL_FILES) $(FLOW)/config.mk $(KIT_FILES)

$(BUILD_DIR)/1_synth.odb: $(STAMPS)/1_synth
	mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v

# Own stages: each reads the database before it
define stage
$(STAMPS)/$(1): $(BUILD_DIR)/$(2).odb FORCE
	@$(STAMP) $$@ $(BUILD_DIR)/$(2).odb $(FLOW)/$(3).tcl $(COMMON) $(4)

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(BUILD_DIR)/$(2).odb OUTPUT_DB=$$@ $(or $(5),$(OPENROAD)) -log $(LOGS)/$(1).log $(FLOW)/$(3).tcl
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call stage,2_3_pins,2_2_macros,pins))
$(eval $(call stage,2_4_taps,2_3_pins,taps))
$(eval $(call stage,2_5_grid,2_4_taps,grid))
$(eval $(call stage,2_6_scan,2_5_grid,scan_replace))
$(eval $(call stage,3_1_global,2_6_scan,global_place,$(TIMED) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)))
$(eval $(call stage,3_2_stitch,3_1_global,scan_stitch))
$(eval $(call stage,3_3_place,3_2_stitch,detail_place,$(TIMED)))
$(eval $(call stage,4_1_cts,3_3_place,cts,$(TIMED)))
$(eval $(call stage,4_2_repair,4_1_cts,cts_repair,$(TIMED)))
$(eval $(call stage,5_1_grt,4_2_repair,global_route,$(TIMED) $(FLOW)/pin_tips.tcl))
$(eval $(call stage,5_2_route,5_1_grt,detail_route,$(TIMED) ROUTE_CORES=$(ROUTE_CORES) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION),$(ROUTE_OPENROAD)))
# The ECO repairs what extraction with sign-off's rules shows on the routed layout. The
# antenna round runs in a session of its own, since a second detailed routing in the ECO's
# session stops on the congested guides that its incremental global routing leaves.
$(eval $(call stage,5_3_eco,5_2_route,eco,$(TIMED) $(FLOW)/route_retry.tcl $(FLOW)/pin_tips.tcl ROUTE_CORES=$(ROUTE_CORES),$(ROUTE_OPENROAD)))
$(eval $(call stage,5_4_antenna,5_3_eco,antennas,$(FLOW)/route_retry.tcl $(FLOW)/pin_tips.tcl ROUTE_CORES=$(ROUTE_CORES),$(ROUTE_OPENROAD)))
$(eval $(call stage,6_final,5_4_antenna,final))

# Hand-off views: netlists, abstract, then parasitics, Liberty and constraints by corner
VIEWS = $(BUILD_DIR)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
export VIEWS_DIR = $(VIEWS)

$(VIEWS)/cleburne_sla.lef $(VIEWS)/cleburne_sla.v $(VIEWS)/cleburne_sla.pg.v &: $(BUILD_DIR)/6_final.odb $(FLOW)/views.tcl $(COMMON)
	mkdir -p $(VIEWS) $(LOGS)
	INPUT_DB=$< $(OPENROAD) -log $(LOGS)/6_views.log $(FLOW)/views.tcl

# Each corner's parasitics and Liberty come from one session with that corner's library alone
$(VIEWS)/cleburne_sla_%.spef $(VIEWS)/cleburne_sla_%.lib: $(BUILD_DIR)/6_final.odb $(FLOW)/views_liberty.tcl $(FLOW)/settings.tcl $(SDC_FILES) | $(KIT_FILES)
	mkdir -p $(VIEWS) $(LOGS)
	CORNER=$* INPUT_DB=$< $(OPENROAD) -log $(LOGS)/6_liberty_$*.log $(FLOW)/views_liberty.tcl

define mode_sdc
$(VIEWS)/cleburne_sla_$(1)_%.sdc: $(VIEWS)/cleburne_sla_%.spef $(FLOW)/views_sdc.tcl $(FLOW)/settings.tcl $(SDC_FILES)
	MODE=$(1) CORNER=$$* INPUT_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) -log $(LOGS)/6_sdc_$(1)_$$*.log $(FLOW)/views_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc,$(mode))))

# Stream the GDS with KLayout. The technology file names the LEFs relative to the DEF's
# folder, since KLayout looks for them there and streams without vias if it misses them.
KLAYOUT_TECH = $(BUILD_DIR)/klayout.lyt
$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(KIT_FILES)
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ --reference-dir $(BUILD_DIR) \
		--lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=cleburne_sla -rd in_def=$(BUILD_DIR)/6_final.def \
		-rd in_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	@test -s $@

views: $(VIEWS)/cleburne_sla.lef $(BUILD_DIR)/6_final.gds \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cleburne_sla_$(corner).spef $(VIEWS)/cleburne_sla_$(corner).lib \
           $(foreach mode,$(VIEW_MODES),$(VIEWS)/cleburne_sla_$(mode)_$(corner).sdc))

# Timing at ss and ff after placement, in each mode
$(REPORTS)/3_timing_%.txt: $(BUILD_DIR)/3_3_place.odb $(FLOW)/timing.tcl $(COMMON) $(TIMED)
	mkdir -p $(LOGS) $(REPORTS)
	MODE=$* INPUT_DB=$< $(OPENROAD) -log $(LOGS)/3_timing_$*.log $(FLOW)/timing.tcl
	@test -s $@

# Floorplan and scan targets on the placed database, and once on settings that must fail
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/scripts/check_floorplan.py
# The check reads the placed database, or the stitched one before detailed placement (CHECK_STAGE=3_2_stitch)
CHECK_STAGE ?= 3_3_place
check: $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(CHECK_FLOORPLAN) $< | tee $(REPORTS)/check_floorplan.txt

check-fails: $(BUILD_DIR)/$(CHECK_STAGE).odb
	! $(CHECK_FLOORPLAN) $< --settings $(PROJECT_ROOT)/tests/cases/floorplan_bad_settings.tcl
	! $(CHECK_FLOORPLAN) $< --untie u_fbuf.u_fb0.u_macro/csb1 > $(REPORTS)/check_untied.txt
	grep -q 'FAIL: port 1 tie: u_fbuf.u_fb0.u_macro/csb1' $(REPORTS)/check_untied.txt

# Picture of a stage's database, coloured by unit (IMAGE_STAGE, default the stitched database)
IMAGE_STAGE ?= 3_2_stitch
image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	mkdir -p $(REPORTS)
	openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/scripts/layout_boxes.py $< $(REPORTS)/$(IMAGE_STAGE).tsv
	$${PYTHON_EXE:-python3} $(PROJECT_ROOT)/scripts/layout_png.py $(REPORTS)/$(IMAGE_STAGE).tsv $(REPORTS)/$(IMAGE_STAGE).png

clean:
	rm -rf $(BUILD_DIR)

FORCE:
