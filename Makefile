# Hagetmau-TIFB build: models, bench, flow and sign-off.

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/tifb.toml
PYTHON ?= python3

.PHONY: all ci cases model-test model bench signoff-function signoff-early signoff clean

all: ci

# CASES AND MODEL
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

model:
	$(MAKE) -C formal

# FUNCTION
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

include flow/flow.mk
include flow/route.mk
include tests/checks.mk

# EARLY SIGN-OFF ON THE PLACED DATABASE
signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# CI
ci: model-test xcheck signoff-function flow-ci signoff-early flow-check scancheck
	@echo "CI: model, four-state check, function sign-off, flow to placement, early sign-off, floorplan and scan checks passed"

# FULL SIGN-OFF
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
