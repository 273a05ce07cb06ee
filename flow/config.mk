# ORFS synthesis of cleburne_sla

# Design
export DESIGN_NAME = cleburne_sla
export DESIGN_NICKNAME = cleburne_sla
export PLATFORM = sky130hd
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SRAM views, from the run-time copies under the build folder
SRAM_LARGE = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SMALL = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM_LARGE).lef $(KIT_DIR)/$(SRAM_SMALL).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM_LARGE)_TT_1p8V_25C.lib $(KIT_DIR)/$(SRAM_SMALL)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_LARGE).gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_SMALL).gds

# Corners; the SRAMs have only a typical view, which serves both
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis for speed at size
# ABC_AREA selects ORFS's delay-mapping script. The stock adder map and
# Yosys's own ABC pass give ripple adders that miss the period at ss.
export ABC_CLOCK_PERIOD_IN_PS = 12056
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Run
export NUM_CORES ?= 8
export OR_SEED = 1
