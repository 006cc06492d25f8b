# ssw_engine reference synthesis on IHP SG13G2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ssw_engine
export DESIGN_NICKNAME = ssw_engine
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/kit/ihp/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/ihp/ssw_engine_ihp.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# Synthesis at the core period with the ABC area script: the reference is
# mapped and simulated, never laid out
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333
