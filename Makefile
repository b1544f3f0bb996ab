# Ananas-TRG build

VARIANT ?= base
THREADS ?= 8
CENTROID_UNITS ?=
RTL_LIST ?= rtl/files.f
RTL_ROOT ?= .
BUILD ?= build/$(VARIANT)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

include tools/tools.mk
-include tools/sim.mk
-include tools/equiv.mk
.DEFAULT_GOAL := place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn gplace place ci-flow check-flow check-floorplan check-floorplan-selftest picture clean FORCE

# Revision
FIT_QUALITY_base := 0
FIT_QUALITY_final := 1
FIT_QUALITY := $(FIT_QUALITY_$(VARIANT))
ifeq ($(FIT_QUALITY),)
$(error VARIANT must be base or final, not '$(VARIANT)')
endif

RTL_FILES = $(addprefix $(RTL_ROOT)/,$(shell sed -e 's/#.*//' $(RTL_LIST)))
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FUNC_SDC := constraints/ananas_trg.func.sdc
SHIFT_SDC := constraints/ananas_trg.shift.sdc
LAYOUT_SDC := constraints/ananas_trg.layout.sdc
FLOW_FILES := flow/setup.tcl flow/settings.tcl flow/lib/flow.tcl $(FUNC_SDC) $(LAYOUT_SDC) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef tools/tools.mk
stage_key = scripts/stage_key.py $(1) $(2) -- threads=$(THREADS)

export PDK_ROOT THREADS PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export LAYOUT_SDC
export NETLIST := $(BUILD)/synth/ananas_trg.v

synth: $(BUILD)/synth/ananas_trg.v
floorplan: $(BUILD)/floorplan/ananas_trg.odb
pdn: $(BUILD)/pdn/ananas_trg.odb
gplace: $(BUILD)/gplace/ananas_trg.odb
place: $(BUILD)/place/ananas_trg.odb

# Synthesis
$(BUILD)/synth/key: $(RTL_LIST) FORCE
	@$(call stage_key,$@,$(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES)) variant=$(VARIANT) \
		centroid_units=$(CENTROID_UNITS) "synthesis=$(SYNTH_VERSION)"

$(BUILD)/synth/ananas_trg.v: $(BUILD)/synth/key
	@echo "synth: $(VARIANT), FIT_QUALITY=$(FIT_QUALITY) CENTROID_UNITS=$(or $(CENTROID_UNITS),default)"
	SYNTH_DIR=$(BUILD)/synth SRAM_MACROS="$(SRAM_MACROS)" RTL_LIST=$(RTL_LIST) RTL_ROOT=$(RTL_ROOT) \
		TOP=ananas_trg FIT_QUALITY=$(FIT_QUALITY) CENTROID_UNITS=$(CENTROID_UNITS) SDC_FILE=$(FUNC_SDC) \
		$(synth_run) 2>&1 | tee $(BUILD)/synth/synth.log
	$(call synth_check,$(BUILD)/synth/synth.log)
	scripts/cell_count.py $(BUILD)/synth/ananas_trg.hier.v ananas_trg | tee $(BUILD)/synth/cells_by_unit.txt

# Floorplan, macros, pins and scan flops
$(BUILD)/floorplan/key: $(BUILD)/synth/ananas_trg.v FORCE
	@$(call stage_key,$@,$< flow/floorplan.tcl flow/lib/scan.tcl flow/lib/views.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/floorplan/ananas_trg.odb: $(BUILD)/floorplan/key
	$(call pnr_run,flow/floorplan.tcl) 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# Power grid
$(BUILD)/pdn/key: $(BUILD)/floorplan/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/pdn.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/pdn/ananas_trg.odb: $(BUILD)/pdn/key
	$(call pnr_run,flow/pdn.tcl) 2>&1 | tee $(BUILD)/pdn/pdn.log

# Global placement and scan stitching
$(BUILD)/gplace/key: $(BUILD)/pdn/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/place_global.tcl flow/lib/scan.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/gplace/ananas_trg.odb: $(BUILD)/gplace/key
	$(call pnr_run,flow/place_global.tcl) 2>&1 | tee $(BUILD)/gplace/gplace.log

# Repair, detailed placement and timing repair
$(BUILD)/place/key: $(BUILD)/gplace/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/place_detail.tcl flow/lib/ties.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/place/ananas_trg.odb: $(BUILD)/place/key
	$(call pnr_run,flow/place_detail.tcl) 2>&1 | tee $(BUILD)/place/place.log

$(BUILD)/%/ananas_trg.def: $(BUILD)/%/ananas_trg.odb
	@test -f $@

# Checks on the layout through global placement
CHECK_STAGE ?= gplace
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/ananas_trg.def

check-flow: $(CHECK_DEF)
	for mode in func shift; do \
		CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode CHECK_SDC=constraints/ananas_trg.$$mode.sdc \
			$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_flow.tcl 2>&1 \
			| tee $(BUILD)/check_flow_$$mode.log || exit 1; \
	done

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) VARIANT=$(VARIANT) \
		$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

ci-flow: gplace
	$(MAKE) check-flow check-floorplan

# The floorplan check must fail on each bad case, on the item that the case names
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@for case in tests/cases/floorplan_*.def; do \
		item=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(BUILD)/selftest_$$(basename $$case .def).log; \
		echo "selftest: $$case must fail on '$$item'"; \
		if CHECK_DEF=$$case VARIANT=$(VARIANT) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "selftest: $$case passed the check"; exit 1; \
		fi; \
		grep "^FAIL $$item:" $$log || { echo "selftest: $$case did not fail on '$$item'"; exit 1; }; \
	done; echo "selftest: every bad case was caught"

# Picture of a placed stage
PICTURE_STAGE ?= place
picture: $(BUILD)/$(PICTURE_STAGE)/ananas_trg.odb
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE)/ananas_trg.def PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE)/ananas_trg.png \
		PICTURE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
