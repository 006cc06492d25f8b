# ssw_engine on sky130hd: synthesis by OpenROAD-flow-scripts, and the
# libraries that the project's own layout stages read

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build/ssw_engine

export DESIGN_NAME = ssw_engine
export DESIGN_NICKNAME = ssw_engine
export PLATFORM = sky130hd

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/kit/sky130/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ssw_engine_func.sdc

# SRAM macros
# The flow reads copies of the typical views without the 0.04 ns pin
# transition limit, which stops repair at the slow corner. The constraints
# set the limit that the flow works to.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_DIR = $(abspath $(BUILD_DIR))/sram_lib
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# Corners
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Hierarchical synthesis keeps each module's cells under its instance name,
# which the floorplan and the scan stitching read. ABC's delay script with
# the adder map off and no ABC pass inside the generic synthesis gave 59,000
# cells at 24 sync-mark taps and the shortest paths; the area script with
# the same switches gave 171,000 cells, mostly nand2 trees in the carry-save arithmetic, and the
# stock adder map left ripple chains of half adders in the sequencer.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Constants cross module boundaries, so unused carry-save inputs are removed
# instead of hanging thousands of loads on one tie cell.
export SYNTH_OPT_HIER = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Our script wraps the flow's one so that the netlist repeats from run to run
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/sky130/synth.tcl
# Yosys otherwise takes a thread for every core of the machine
export YOSYS_MAX_THREADS = $(THREADS)

# Enable flops would become sedfxtp at scan replacement, which costs twice
# the delay of a plain scan flop with a mux in front.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Repair margins for the later stages
export HOLD_SLACK_MARGIN = 0.05

# Layout stages
SKY130_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
export LAYOUT_TECH_LEF = $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef
export LAYOUT_CELL_LEF = $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export LAYOUT_RC = $(SKY130_PLATFORM)/setRC.tcl
export LAYOUT_TRACKS = $(SKY130_PLATFORM)/make_tracks.tcl
