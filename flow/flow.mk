# FLOW SETTINGS
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(abspath $(or $(BUILD),build)/flow)
FLOW_THREADS ?= 8
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_SRAM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
PLACED_ODB := $(FLOW_BUILD)/7_place.odb

FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_SDC := $(FLOW_ROOT)/flow/constraints/tifb.sdc $(FLOW_ROOT)/flow/constraints/tifb_scan.sdc
FLOW_COMMON := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_LIBS) $(FLOW_ROOT)/flow/flow.mk
RTL_FILES = $(shell python3 $(FLOW_SCRIPTS)/design_files.py $(DESIGN_JSON) files)

FLOW_ENV = FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FLOW_LIBS="$(FLOW_LIBS)"
OPENROAD_RUN = $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS)
ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/tifb/base
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/tifb/base

.PHONY: synth floorplan place flow-ci flow-check flow-picture flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/4_pdn.odb
flow-ci: $(FLOW_BUILD)/5_global_place.odb
place: $(FLOW_BUILD)/reports/timing.txt

# CONTENT STAMPS
# A stage is redone when the digest of its inputs' contents changes. The
# stamp file is only rewritten then, so its date follows the contents alone.
# $(1) stage name, $(2) input files
define content_stamp
$(FLOW_BUILD)/stamps/$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@sha256sum $(2) | cut -d' ' -f1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
# Only the design file's synthesis fields count, so that a change to the
# bench's settings does not redo the flow.
DESIGN_SYNTH := $(FLOW_BUILD)/design_synth.json
$(shell mkdir -p $(FLOW_BUILD) && python3 $(FLOW_SCRIPTS)/design_files.py $(DESIGN_JSON) synth > $(DESIGN_SYNTH))
$(eval $(call content_stamp,synth,$(RTL_FILES) $(DESIGN_SYNTH) $(FLOW_ROOT)/flow/config.mk \
	$(FLOW_SCRIPTS)/design_files.py $(FLOW_SCRIPTS)/synth_report.py $(FLOW_LIBS)))
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/stamps/synth.stamp
	rm -rf $(FLOW_BUILD)/orfs
	@start=$$(date +%s); \
	$(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	python3 $(FLOW_SCRIPTS)/synth_report.py $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# OPENROAD STAGES
# $(1) stage, $(2) previous database, $(3) script
define openroad_stage
$(eval $(call content_stamp,$(1),$(2) $(FLOW_SCRIPTS)/$(3) $(FLOW_COMMON) $(4)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1).stamp
	@start=$$$$(date +%s); \
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/$(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
endef

$(eval $(call openroad_stage,2_floorplan,$(FLOW_BUILD)/1_synth.odb,floorplan.tcl))
$(eval $(call openroad_stage,3_scan,$(FLOW_BUILD)/2_floorplan.odb,scan_replace.tcl))
$(eval $(call openroad_stage,4_pdn,$(FLOW_BUILD)/3_scan.odb,pdn.tcl))
$(eval $(call openroad_stage,5_global_place,$(FLOW_BUILD)/4_pdn.odb,global_place.tcl,$(FLOW_SCRIPTS)/scan_stitch.tcl))
$(eval $(call openroad_stage,6_repair,$(FLOW_BUILD)/5_global_place.odb,repair.tcl))
$(eval $(call openroad_stage,7_place,$(FLOW_BUILD)/6_repair.odb,detail_place.tcl))

# REPORTS AT PLACEMENT
$(eval $(call content_stamp,report,$(PLACED_ODB) $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/picture.py $(FLOW_COMMON)))
$(FLOW_BUILD)/reports/timing.txt: $(FLOW_BUILD)/stamps/report.stamp
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl > $(FLOW_BUILD)/logs/8_report.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/8_report.log; exit 1)
	klayout -b -r $(FLOW_SCRIPTS)/picture.py -rd build=$(FLOW_BUILD) -rd platform=$(FLOW_PLATFORM_DIR) -rd sram=$(FLOW_SRAM) \
		> $(FLOW_BUILD)/logs/8_picture.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/8_picture.log; exit 1)

# FLOORPLAN CHECK
# Runs on every call, on whatever database FLOW_CHECK_ODB names.
FLOW_CHECK_ODB ?= $(PLACED_ODB)
flow-check: $(if $(filter $(PLACED_ODB),$(FLOW_CHECK_ODB)),$(PLACED_ODB))
	$(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
