# Four-state and scan shift checks, outside the sign-off command.

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
CHECKS_BUILD := $(BUILD)/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: xcheck scancheck

# FOUR-STATE CHECK
XCHECK_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_KIT := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_OUT ?= $(CHECKS_BUILD)/xcheck

xcheck:
	mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -DFUNCTIONAL -s tifb_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp \
	    tests/xcheck/tifb_xcheck_tb.sv $(XCHECK_RTL) $(XCHECK_KIT) 2> $(XCHECK_OUT)/compile.log \
	    || { cat $(XCHECK_OUT)/compile.log; echo "XCHECK FAIL: compile"; exit 1; }
	timeout 300 vvp -n $(XCHECK_OUT)/xcheck.vvp | tee $(XCHECK_OUT)/xcheck.log; \
	    status=$${PIPESTATUS[0]}; grep -q "^XCHECK PASS" $(XCHECK_OUT)/xcheck.log && [ $$status -eq 0 ]
