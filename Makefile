# Ananas-TRG build

VARIANT ?= base
THREADS ?= 8
PLACE_SEED ?=
PIN_PLACEMENT ?= flow/pins.tcl
CENTROID_UNITS ?=
RTL_LIST ?= rtl/files.f
RTL_ROOT ?= .
BUILD ?= build/$(VARIANT)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

# Liberty of the standard cells and SRAMs, named once in the sign-off configuration and read from there by
# synthesis, the flow and the views
LIBERTY_ROOT := $(subst $$PDK_ROOT,$(PDK_ROOT),$(shell sed -n 's/^liberty = "\(.*\)"/\1/p' signoff/ananas_trg.toml))
CELL_LIBERTY := $(LIBERTY_ROOT)/sg13g2_stdcell/lib
SRAM_LIBERTY := $(LIBERTY_ROOT)/sg13g2_sram/lib
ifeq ($(wildcard $(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib),)
$(error no standard-cell Liberty in '$(CELL_LIBERTY)', from the liberty entry of signoff/ananas_trg.toml)
endif

include tools/tools.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
.DEFAULT_GOAL := place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn gplace place cts route final gds views check-floorplan-final layout-base layout-final layout-eco1 signoff-eco1 check-views check-views-sessions check-views-selftest signoff signoff-base signoff-final signoff-variant pins ci-flow check-flow check-floorplan check-floorplan-place check-floorplan-selftest check-flow-selftest check-flow-final picture clean FORCE

# Revision
FIT_QUALITY_base := 0
FIT_QUALITY_final := 1
FIT_QUALITY_eco1 := 1
FIT_QUALITY := $(FIT_QUALITY_$(VARIANT))
ifeq ($(FIT_QUALITY),)
$(error VARIANT must be base, final or eco1, not '$(VARIANT)')
endif

# ECO 1 is the final revision changed in metal only. Its RTL, model and bench are the frozen ones with
# eco/eco1.patch applied, in a copy under its build folder, and its layout starts from final's.
ECO_PATCH := eco/eco1.patch
ECO_SOURCES := $(BUILD)/src
ECO_START := build/final
ifeq ($(VARIANT),eco1)
RTL_ROOT := $(ECO_SOURCES)
endif

RTL_FILES = $(addprefix $(RTL_ROOT)/,$(shell sed -e 's/#.*//' $(RTL_LIST)))
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FUNC_SDC := constraints/ananas_trg.func.sdc
SHIFT_SDC := constraints/ananas_trg.shift.sdc
LAYOUT_SDC := constraints/ananas_trg.layout.sdc
LIBERTY_FILES := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(CELL_LIBERTY)/sg13g2_stdcell_$(corner).lib) \
	$(foreach macro,$(SRAM_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(SRAM_LIBERTY)/$(macro)_$(corner).lib))
FLOW_FILES := flow/setup.tcl flow/settings.tcl flow/lib/flow.tcl $(FUNC_SDC) $(LAYOUT_SDC) $(LIBERTY_FILES) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef tools/tools.mk
stage_key = scripts/stage_key.py $(1) $(2) -- threads=$(THREADS)

# Parasitics of a routed layout at the flow's corners, from OpenROAD's extraction as sign-off's are. The
# router's own extraction gave about a quarter of their wire resistance.
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
extract_run = mkdir -p $(2) && EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) EXTRACT_CORNERS="slow fast" \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(2)/extract.log 2>&1 \
	|| { tail -n 20 $(2)/extract.log; exit 1; }

export PDK_ROOT THREADS PLATFORM_DIR PLACE_SEED PIN_PLACEMENT CELL_LIBERTY SRAM_LIBERTY
export BUILD_DIR := $(BUILD)
export LAYOUT_SDC
export NETLIST := $(BUILD)/synth/ananas_trg.v

synth: $(BUILD)/synth/ananas_trg.v
floorplan: $(BUILD)/floorplan/ananas_trg.odb
pdn: $(BUILD)/pdn/ananas_trg.odb
gplace: $(BUILD)/gplace/ananas_trg.odb
place: $(BUILD)/place/ananas_trg.odb
cts: $(BUILD)/cts/ananas_trg.odb
route: $(BUILD)/route/ananas_trg.odb
final: $(BUILD)/final/ananas_trg.odb

# Patched copy of the frozen sources, with the model's cases of eco1
ECO_FROZEN_FILES = $(sort $(wildcard rtl/*.sv rtl/files.f model/*.py tb/*.sv) $(shell find tests/cases -type f))
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/key: FORCE
	@$(call stage_key,$@,$(ECO_PATCH) $(ECO_FROZEN_FILES))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/key
	@echo "eco-sources: copy the frozen sources to $(ECO_SOURCES) and apply $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests
	@mkdir -p $(ECO_SOURCES)/tests
	@cp -r rtl model tb $(ECO_SOURCES)/ && cp -r tests/cases $(ECO_SOURCES)/tests/
	@patch -d $(ECO_SOURCES) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) \
		> $(ECO_SOURCES)/patch.log 2>&1 || { cat $(ECO_SOURCES)/patch.log; \
		echo "eco-sources: FAIL, $(ECO_PATCH) does not apply to the frozen sources"; exit 1; }
	@echo "eco-sources: write the cases of eco1 from the patched model"
	@cd $(ECO_SOURCES) && python3 model/gen_cases.py --revision eco1 --out tests/cases/eco1 > gen_cases.log 2>&1 \
		|| { tail -n 20 gen_cases.log; echo "eco-sources: FAIL, the patched model wrote no cases"; exit 1; }
	@touch $@

# The patch must be refused where it no longer fits the frozen sources
.PHONY: eco-sources-selftest
eco-sources-selftest:
	@mkdir -p build/eco_selftest
	@sed -e '0,/^-[^-]/s/^-\([^-].*\)/-\1 changed/' $(ECO_PATCH) > build/eco_selftest/stale.patch
	@echo "selftest: a patch whose first removed line no longer matches must stop the copy"
	@if $(MAKE) --no-print-directory eco-sources VARIANT=eco1 BUILD=build/eco_selftest/eco1 \
			ECO_PATCH=build/eco_selftest/stale.patch > build/eco_selftest/make.log 2>&1; then \
		cat build/eco_selftest/make.log; echo "selftest: the stale patch was applied"; exit 1; fi
	@grep 'FAIL, build/eco_selftest/stale.patch does not apply' build/eco_selftest/make.log
	@echo "selftest: the stale patch was refused"

# Synthesis
$(BUILD)/synth/key: $(RTL_LIST) $(if $(filter eco1,$(VARIANT)),$(ECO_SOURCES)/applied) FORCE
	@$(call stage_key,$@,$(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(LIBERTY_FILES) $(TOOL_FILES)) variant=$(VARIANT) \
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
	@$(call stage_key,$@,$< flow/floorplan.tcl flow/lib/scan.tcl flow/lib/views.tcl $(PIN_PLACEMENT) $(FLOW_FILES)) \
		"layout=$(PNR_VERSION)" "pins=$(PIN_PLACEMENT)"

$(BUILD)/floorplan/ananas_trg.odb: $(BUILD)/floorplan/key
	$(call pnr_run,flow/floorplan.tcl) 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# Power grid
$(BUILD)/pdn/key: $(BUILD)/floorplan/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/pdn.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/pdn/ananas_trg.odb: $(BUILD)/pdn/key
	$(call pnr_run,flow/pdn.tcl) 2>&1 | tee $(BUILD)/pdn/pdn.log

# Global placement and scan stitching
$(BUILD)/gplace/key: $(BUILD)/pdn/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/place_global.tcl flow/lib/scan.tcl flow/lib/ports.tcl flow/lib/trees.tcl flow/lib/spares.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)" \
		seed=$(PLACE_SEED)

$(BUILD)/gplace/ananas_trg.odb: $(BUILD)/gplace/key
	$(call pnr_run,flow/place_global.tcl) 2>&1 | tee $(BUILD)/gplace/gplace.log

# Repair, detailed placement and timing repair
$(BUILD)/place/key: $(BUILD)/gplace/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/place_detail.tcl flow/lib/ties.tcl flow/lib/ports.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/place/ananas_trg.odb: $(BUILD)/place/key
	$(call pnr_run,flow/place_detail.tcl) 2>&1 | tee $(BUILD)/place/place.log

# Clock trees and post-tree repair
$(BUILD)/cts/key: $(BUILD)/place/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/cts.tcl flow/lib/clock.tcl flow/lib/balance.tcl flow/lib/ties.tcl flow/lib/ports.tcl \
		flow/lib/trees.tcl scripts/clock_report.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)"

$(BUILD)/cts/ananas_trg.odb: $(BUILD)/cts/key
	$(call pnr_run,flow/cts.tcl) 2>&1 | tee $(BUILD)/cts/cts.log

# Antenna repair, fill and detailed routing
$(BUILD)/route/key: $(BUILD)/cts/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< flow/route.tcl flow/extract.tcl flow/lib/ties.tcl flow/lib/clock.tcl scripts/clock_report.tcl \
		$(FLOW_FILES)) "layout=$(PNR_VERSION)" "timing=$(OPENROAD_VERSION)"

$(BUILD)/route/ananas_trg.odb: $(BUILD)/route/key
	$(call pnr_run,flow/route.tcl) 2>&1 | tee $(BUILD)/route/route.log
	$(call extract_run,$(BUILD)/route/ananas_trg.def,$(BUILD)/route/parasitics)

ifeq ($(VARIANT),eco1)
# ECO 1 on final's routed layout. Spare cells are joined in metal, and only the nets whose pins changed, with
# any net whose wires block a used spare's pins, are routed again.
$(ECO_START)/final/ananas_trg.def: FORCE
	$(MAKE) final VARIANT=final

$(BUILD)/final/key: $(ECO_START)/final/ananas_trg.def FORCE
	@$(call stage_key,$@,$< $(ECO_START)/final/parasitics/ananas_trg.slow.spef $(ECO_START)/final/parasitics/ananas_trg.fast.spef \
		flow/eco1.tcl flow/lib/spares.tcl scripts/splice_nets.py flow/final_report.tcl flow/extract.tcl flow/lib/clock.tcl \
		flow/lib/ports.tcl flow/lib/trees.tcl scripts/clock_report.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)" "timing=$(OPENROAD_VERSION)"

$(BUILD)/final/ananas_trg.odb: $(BUILD)/final/key
	rm -rf $(BUILD)/edit $(BUILD)/reroute $(BUILD)/reports/eco1.*
	ECO_STEP=edit ECO_START=$(ECO_START)/final $(call pnr_run,flow/eco1.tcl) 2>&1 | tee $(BUILD)/final/edit.log
	@for pass in 1 2 3 4 5; do \
		ECO_STEP=reroute $(call pnr_run,flow/eco1.tcl) > $(BUILD)/final/reroute_$$pass.log 2>&1; status=$$?; \
		grep '^eco1' $(BUILD)/final/reroute_$$pass.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD)/final/reroute_$$pass.log; echo "eco1: routing failed in pass $$pass"; exit 1; fi
	scripts/splice_nets.py $(BUILD)/edit/ananas_trg.def $(BUILD)/reroute/ananas_trg.def $(BUILD)/final/spliced.def \
		--nets $(BUILD)/edit/touched.txt $(BUILD)/reroute/freed.txt --start $(ECO_START)/final/ananas_trg.def \
		| tee $(BUILD)/final/splice.log
	ECO_STEP=finish $(call pnr_run,flow/eco1.tcl) 2>&1 | tee $(BUILD)/final/finish.log
	$(call extract_run,$(BUILD)/final/ananas_trg.def,$(BUILD)/final/parasitics)
	$(call pnr_run,flow/final_report.tcl) 2>&1 | tee $(BUILD)/final/report.log
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_STEP=report $(call pnr_run,flow/eco1.tcl) > $(BUILD)/final/report_$$mode.log 2>&1 \
			|| { tail -n 20 $(BUILD)/final/report_$$mode.log; exit 1; }; \
		grep '^eco1' $(BUILD)/final/report_$$mode.log; \
	done
else
# ECO on the routed layout, which writes the final layout and netlist
$(BUILD)/final/key: $(BUILD)/route/ananas_trg.odb FORCE
	@$(call stage_key,$@,$< $(BUILD)/route/parasitics/ananas_trg.slow.spef $(BUILD)/route/parasitics/ananas_trg.fast.spef \
		flow/eco.tcl flow/final_report.tcl flow/extract.tcl flow/lib/clock.tcl flow/lib/balance.tcl flow/lib/rebalance.tcl flow/lib/ports.tcl flow/lib/ties.tcl \
		flow/lib/trees.tcl scripts/clock_report.tcl $(FLOW_FILES)) "layout=$(PNR_VERSION)" "timing=$(OPENROAD_VERSION)"

$(BUILD)/final/ananas_trg.odb: $(BUILD)/final/key
	ECO_INPUT=route ECO_OUTPUT=eco ECO_ROUND=1 $(call pnr_run,flow/eco.tcl) 2>&1 | tee $(BUILD)/final/eco.log
	$(call extract_run,$(BUILD)/eco/ananas_trg.def,$(BUILD)/eco/parasitics)
	ECO_INPUT=eco ECO_OUTPUT=final ECO_ROUND=2 $(call pnr_run,flow/eco.tcl) 2>&1 | tee $(BUILD)/final/eco2.log
	$(call extract_run,$(BUILD)/final/ananas_trg.def,$(BUILD)/final/parasitics)
	$(call pnr_run,flow/final_report.tcl) 2>&1 | tee $(BUILD)/final/report.log
endif

$(BUILD)/%/ananas_trg.def: $(BUILD)/%/ananas_trg.odb
	@test -f $@

$(BUILD)/gplace/ananas_trg.v: $(BUILD)/gplace/ananas_trg.odb
	@test -f $@

$(BUILD)/final/ananas_trg.v: $(BUILD)/final/ananas_trg.odb
	@test -f $@

# GDS of the final layout, with the cells' and SRAMs' own layouts in place of their abstracts
KLAYOUT ?= klayout
SRAM_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(or $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef),$(SRAM_LIBRARY)/lef/$(macro).lef))
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_LIBRARY)/gds/$(macro).gds)

$(BUILD)/final/ananas_trg.gds: $(BUILD)/final/ananas_trg.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd layout_def=$< -rd gds=$@ -rd top=ananas_trg \
		-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" -rd libraries="$(LAYOUT_GDS)" 2>&1 | tee $(BUILD)/final/gds.log

gds: $(BUILD)/final/ananas_trg.gds

# Hand-off views of the final layout: netlist, GDS, abstract, timing models, parasitics and constraints
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/ananas_trg.v $(VIEWS)/ananas_trg.gds $(VIEWS)/ananas_trg.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ananas_trg_$(corner).lib $(VIEWS)/ananas_trg.$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/ananas_trg.$(mode).sdc)
views_run = VIEWS_DIR=$(VIEWS) VIEWS_STEP=$(1) $(2) $(call pnr_run,flow/views.tcl) > $(VIEWS)/$(3).log 2>&1 \
	|| { tail -n 20 $(VIEWS)/$(3).log; exit 1; }

views: $(VIEW_FILES)

$(VIEWS)/ananas_trg.v: $(BUILD)/final/ananas_trg.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ananas_trg.gds: $(BUILD)/final/ananas_trg.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ananas_trg.lef: $(BUILD)/final/ananas_trg.odb flow/views.tcl flow/lib/corners.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	$(call views_run,abstract,,abstract)

# Parasitics come from OpenROAD's extraction, as sign-off's do. The router's own extraction of the same
# layout gave about a quarter of their total net resistance.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ananas_trg.$(corner).spef) &: $(BUILD)/final/ananas_trg.def \
		flow/extract.tcl flow/lib/views.tcl flow/lib/corners.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	VIEWS_DIR=$(VIEWS) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(VIEWS)/extract.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/extract.log; exit 1; }

# The timing models are written from the functional constraints without the board's driving cell,
# which the model would otherwise count into every arc
$(VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	sed -e '/^set_driving_cell/d' $< > $@

$(VIEWS)/ananas_trg_%.lib: $(VIEWS)/ananas_trg.%.spef $(VIEWS)/model.sdc flow/views.tcl flow/lib/corners.tcl
	$(call views_run,model,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS)/model.sdc,model_$*)

$(VIEWS)/ananas_trg.%.sdc: constraints/ananas_trg.%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ananas_trg.$(corner).spef) \
		flow/views.tcl flow/lib/corners.tcl
	$(call views_run,sdc,VIEWS_MODE=$* VIEWS_SDC=$<,sdc_$*)

# Check that each view is read by its consumer and times as sign-off does. It needs sign-off's report of
# the same layout, from make signoff or a run of its timing alone.
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
CHECK_VIEWS_DIR ?= $(VIEWS)
CHECK_VIEWS_OUT ?= $(BUILD)/check_views
CHECK_VIEWS_ONLY ?=
STA ?= sta
check_views_groups = $(or $(CHECK_VIEWS_ONLY),files report sdc read timing liberty)
check_views_args = --views $(CHECK_VIEWS_DIR) --out $(CHECK_VIEWS_OUT) --report $(SIGNOFF_REPORT) \
	--layout $(BUILD)/final/ananas_trg.def --files "$(notdir $(VIEW_FILES))" --only "$(check_views_groups)"
CHECK_VIEWS_SESSIONS = $(if $(filter read,$(check_views_groups)),$(CHECK_VIEWS_OUT)/read.log) \
	$(if $(filter timing,$(check_views_groups)),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(CHECK_VIEWS_OUT)/timing_$(mode)_$(corner).txt))) \
	$(if $(filter liberty,$(check_views_groups)),$(foreach corner,$(VIEW_CORNERS),\
		$(CHECK_VIEWS_OUT)/flat_$(corner).txt $(CHECK_VIEWS_OUT)/model_$(corner).txt))

# Static timing of one corner: extra libraries, netlist, top, parasitics, constraints, port slacks, output
check_views_timing = TIMING_CORNER=$(1) TIMING_LIBS="$(2)" TIMING_NETLIST=$(3) TIMING_TOP=$(4) TIMING_SPEF=$(5) \
	TIMING_SDC=$(6) TIMING_PORTS=$(7) TIMING_OUT=$(8) timeout 1200 $(STA) -no_splash -exit scripts/view_timing.tcl \
	> $(basename $(8)).log 2>&1 || { tail -n 5 $(basename $(8)).log; echo "check-views: $(notdir $(8)) not written"; exit 1; }

check-views:
	@rm -rf $(CHECK_VIEWS_OUT) && mkdir -p $(CHECK_VIEWS_OUT)
	@echo "check-views: views in $(CHECK_VIEWS_DIR), sign-off's report $(SIGNOFF_REPORT), checks: $(check_views_groups)"
	@scripts/check_views.py prepare $(check_views_args)
	@start=$$SECONDS; $(MAKE) --no-print-directory -k -j $(THREADS) check-views-sessions || true; \
		echo "check-views: sessions done in $$((SECONDS - start)) s"
	@scripts/check_views.py compare $(check_views_args)

check-views-sessions: $(CHECK_VIEWS_SESSIONS)

$(CHECK_VIEWS_OUT)/read.log:
	@echo "check-views: reading the abstract and the timing models in the router"
	@CHECK_VIEWS_DIR=$(CHECK_VIEWS_DIR) CHECK_VIEWS_OUT=$(CHECK_VIEWS_OUT) CHECK_VIEWS_DEF=$(BUILD)/final/ananas_trg.def \
		timeout 600 $(call pnr_run,scripts/read_views.tcl) > $@ 2>&1 || echo "check-views: the router stopped, see $@"

$(CHECK_VIEWS_OUT)/timing_%.txt: mode = $(firstword $(subst _, ,$*))
$(CHECK_VIEWS_OUT)/timing_%.txt: corner = $(lastword $(subst _, ,$*))
$(CHECK_VIEWS_OUT)/timing_%.txt:
	@echo "check-views: timing the views in mode $(mode) at corner $(corner)"
	@$(call check_views_timing,$(corner),,$(CHECK_VIEWS_DIR)/ananas_trg.v,ananas_trg,$(CHECK_VIEWS_DIR)/ananas_trg.$(corner).spef,$(CHECK_VIEWS_DIR)/ananas_trg.$(mode).sdc,0,$@)

$(CHECK_VIEWS_OUT)/flat_%.txt:
	@echo "check-views: port slacks of the flat netlist at corner $*"
	@$(call check_views_timing,$*,,$(CHECK_VIEWS_DIR)/ananas_trg.v,ananas_trg,$(CHECK_VIEWS_DIR)/ananas_trg.$*.spef,$(CHECK_VIEWS_OUT)/port.sdc,1,$@)

$(CHECK_VIEWS_OUT)/model_%.txt:
	@echo "check-views: port slacks through the timing model at corner $*"
	@$(call check_views_timing,$*,$(CHECK_VIEWS_DIR)/ananas_trg_$*.lib,$(CHECK_VIEWS_OUT)/wrapper.v,ananas_trg_top,,$(CHECK_VIEWS_OUT)/port.sdc,1,$@)

# The view check must fail on each bad view, on the item that the case names
check-views-selftest:
	@MAKE="$(MAKE)" scripts/check_views_selftest.sh $(VIEWS) $(BUILD)/check_views_selftest $(SIGNOFF_REPORT)

# Sign-off of the final layout, then the project's own sign-off scripts as make targets
SIGNOFF_OUT ?= build/signoff/ananas_trg-$(VARIANT)
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS ?= $(if $(filter eco1,$(VARIANT)),check-floorplan-final,check-floorplan-place) check-flow-final \
	check-views antenna-strict $(if $(wildcard tools/checks.mk),scan-sim reset-x)
SIGNOFF_JOBS ?= 7

# Every revision: build the layouts, base and final side by side and then ECO 1 on final's, and sign them off
# with their own scripts, base and final side by side and then ECO 1, since a run takes up to 16 GB
signoff:
	$(MAKE) -j 2 --output-sync=target layout-base layout-final
	$(MAKE) layout-eco1
	status=0; \
	$(MAKE) -k -j 2 --output-sync=target signoff-base signoff-final || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

layout-base layout-final layout-eco1: layout-%:
	$(MAKE) final gds views VARIANT=$* THREADS=$(THREADS)

signoff-base signoff-final signoff-eco1: signoff-%:
	$(MAKE) signoff-variant VARIANT=$* THREADS=$(THREADS)

# Sign-off of one revision. The final revision is compared with the routed base layout, and ECO 1 with the
# routed final layout.
SIGNOFF_CONFIG_base := signoff/ananas_trg.toml
SIGNOFF_CONFIG_final := signoff/ananas_trg.final.toml
SIGNOFF_CONFIG_eco1 := signoff/ananas_trg.eco1.toml
signoff-variant: $(BUILD)/final/ananas_trg.gds $(BUILD)/final/ananas_trg.v $(BUILD)/synth/ananas_trg.v views
	$(if $(filter final,$(VARIANT)),$(MAKE) final VARIANT=base)
	$(if $(filter eco1,$(VARIANT)),$(MAKE) final VARIANT=final)
	$(MAKE) picture PICTURE_STAGE=final
	status=0; \
	signoff run $(SIGNOFF_CONFIG_$(VARIANT)) -D variant=$(VARIANT) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
		$(SIGNOFF_ARGS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) $$script || status=1; done; \
	exit $$status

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

# Check the routed design's constraints, crossings and grid
check-flow-final: final
	$(MAKE) check-flow CHECK_STAGE=final

# Hold the placed design to the utilization and the other floorplan targets
check-floorplan-place: place
	$(MAKE) check-floorplan CHECK_STAGE=place

# ECO 1 has no placement of its own, so its routed layout is held to final's floorplan targets
check-floorplan-final: final
	$(MAKE) check-floorplan CHECK_STAGE=final

ci-flow: gplace $(BUILD)/gplace/ananas_trg.v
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

# The flow check must fail on each bad constraint case, added to the functional constraints
check-flow-selftest: $(CHECK_DEF)
	@mkdir -p $(BUILD)
	@for case in tests/cases/crossing_*.sdc; do \
		item=$$(sed -n 's/^# expect: //p' $$case); \
		name=$(BUILD)/selftest_$$(basename $$case .sdc); \
		cat constraints/ananas_trg.func.sdc $$case > $$name.sdc; \
		echo "selftest: $$case must fail on '$$item'"; \
		if CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=func CHECK_SDC=$$name.sdc \
			$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_flow.tcl > $$name.log 2>&1; then \
			echo "selftest: $$case passed the check"; exit 1; \
		fi; \
		grep "^FAIL $$item:" $$name.log | cut -c 1-200 || { echo "selftest: $$case did not fail on '$$item'"; exit 1; }; \
	done; echo "selftest: every bad constraint case was caught"

# Picture of the nets that ECO 1 routed again, over the cells around them
.PHONY: eco-picture
eco-picture: $(BUILD)/final/ananas_trg.odb
	PICTURE_DEF=$(BUILD)/reroute/ananas_trg.def PICTURE_PNG=$(BUILD)/final/eco_nets.png PICTURE_RESOLUTION=0.6 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/eco_picture.tcl

# Mask layers that ECO 1 changes, counted from final's GDS and its own
.PHONY: eco-mask-layers
eco-mask-layers: $(BUILD)/final/ananas_trg.gds
	@mkdir -p $(BUILD)/reports
	$(ANTENNA_PYTHON) scripts/gds_layer_diff.py $(ECO_START)/final/ananas_trg.gds $< --map $(PLATFORM_DIR)/sg13g2.map \
		--out $(BUILD)/reports/mask_layers.txt

# Pin placement of both revisions, made again from a base layout whose pins are placed by region
PINS_BUILD ?= build/pins
pins:
	$(MAKE) final VARIANT=base BUILD=$(PINS_BUILD) PIN_PLACEMENT=
	scripts/write_pin_placement.py $(PINS_BUILD)/final/ananas_trg.def \
		"the routed base layout of commit $$(git rev-parse --short HEAD)" flow/pins.tcl

# Strict antenna check of the final GDS, on a deck derived from the kit's antenna deck at run time
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 1
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_SELFTEST_DIR = $(BUILD)/antenna_selftest
STDCELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
antenna_strict = $(ANTENNA_PYTHON) scripts/antenna_strict.py --threads $(ANTENNA_THREADS) --out $(1) --gds $(2) --top $(3)

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(BUILD)/final/ananas_trg.gds $(BUILD)/final/ananas_trg.def
	@mkdir -p $(ANTENNA_DIR)
	$(call antenna_strict,$(ANTENNA_DIR),$<,ananas_trg) --def $(BUILD)/final/ananas_trg.def 2>&1 | tee $(ANTENNA_DIR)/check.log

# The strict check must fail on a gate whose driver only Metal3 joins, and let its twin joined on Metal2 pass
antenna-strict-selftest:
	@mkdir -p $(ANTENNA_SELFTEST_DIR)
	$(ANTENNA_PYTHON) scripts/antenna_bad_layout.py drawn $(STDCELL_GDS) $(ANTENNA_SELFTEST_DIR)/antenna_bad.gds antenna_bad
	@log=$(ANTENNA_SELFTEST_DIR)/check.log; figures=$(ANTENNA_SELFTEST_DIR)/antenna_strict.figures; \
	echo "selftest: antenna_bad.gds must fail the strict antenna check on Metal2 above 220"; \
	if $(call antenna_strict,$(ANTENNA_SELFTEST_DIR),$(ANTENNA_SELFTEST_DIR)/antenna_bad.gds,antenna_bad) > $$log 2>&1; then \
		cat $$log; echo "selftest: antenna_bad.gds passed the check"; exit 1; \
	fi; \
	grep '^FAIL antenna-strict: Ant.b_Metal2 ratio' $$log || { cat $$log; echo "selftest: no Metal2 failure above 220"; exit 1; }; \
	grep -qx 'antenna_nets 1' $$figures || { cat $$log; echo "selftest: the net joined on Metal2 was flagged too"; exit 1; }; \
	echo "selftest: the unprotected gate was caught and its protected twin passed"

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

# Cell count and area by class at each stage. It reads the stages as they stand and builds none of them,
# so a missing stage fails the target.
CELL_CLASS_STAGES = $(BUILD)/synth/ananas_trg.v $(foreach stage,place cts route final,$(BUILD)/$(stage)/ananas_trg.def)
CELL_CLASS_LOG = $(BUILD)/selftest_cell_classes.log

.PHONY: cell-classes cell-classes-selftest
cell-classes:
	@mkdir -p $(BUILD)/reports
	@rm -f $(BUILD)/reports/cell_classes.tsv
	scripts/cell_classes.py $(addprefix --lef ,$(LAYOUT_LEFS)) --tsv $(BUILD)/reports/cell_classes.tsv \
		$(CELL_CLASS_STAGES) | tee $(BUILD)/reports/cell_classes.txt

# The class breakdown must fail on a cell that no class takes, with the message that the case expects
cell-classes-selftest:
	@mkdir -p $(BUILD)
	@case=tests/cases/cell_classes_unknown.def; item=$$(sed -n 's/^# expect: //p' $$case); \
	echo "selftest: $$case must fail on '$$item'"; \
	if scripts/cell_classes.py $$case > $(CELL_CLASS_LOG) 2>&1; then \
		cat $(CELL_CLASS_LOG); echo "selftest: $$case passed the breakdown"; exit 1; \
	fi; \
	grep -Fx "FAIL $$item" $(CELL_CLASS_LOG) || { cat $(CELL_CLASS_LOG); echo "selftest: $$case did not fail on '$$item'"; exit 1; }; \
	echo "selftest: the unknown cell was caught"
