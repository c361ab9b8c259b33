export DESIGN_NAME = tifb
export DESIGN_NICKNAME = tifb
export PLATFORM = ihp-sg13g2

# SOURCES
TIFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(TIFB_ROOT)/design.json
design_field = $(shell python3 $(TIFB_ROOT)/flow/scripts/design_files.py $(DESIGN_JSON) $(1))
export VERILOG_FILES = $(call design_field,files)
export VERILOG_INCLUDE_DIRS = $(call design_field,inc)
export VERILOG_DEFINES = $(call design_field,defines)
export SDC_FILE = $(TIFB_ROOT)/flow/constraints/tifb.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# SYNTHESIS
# Map at the slow corner, where timing is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The area script maps for delay on this kit and gave faster logic than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9943
