# Scan shift and reset X simulations

VARIANT ?= base
BUILD ?= build/$(VARIANT)
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_DIR ?= build/checks/$(VARIANT)
CHECKS_THREADS ?= 3
CHECKS_SEED ?= 1
CHECKS_RTL_LIST ?= rtl/files.f

# The top Makefile sets NETLIST to the synthesized netlist, so only a NETLIST given to make is taken here.
# A DEF is taken as a layout without a netlist, and rtl names the RTL.
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/final/ananas_trg.v)
CHECK_KIND = $(if $(filter rtl,$(CHECK_NETLIST)),rtl,$(if $(filter %.def,$(CHECK_NETLIST)),def,netlist))
CHECK_TAG ?= $(if $(filter rtl,$(CHECK_NETLIST)),rtl,$(subst /,-,$(patsubst /%,%,$(patsubst $(CURDIR)/%,%,$(abspath $(basename $(CHECK_NETLIST)))))))
CHECK_RUN = $(CHECKS_DIR)/$(CHECK_TAG)
CHECK_FIT_QUALITY = $(if $(filter final eco1,$(VARIANT)),1,0)
SIM_NETLIST = $(if $(filter def,$(CHECK_KIND)),$(CHECK_RUN)/ananas_trg.v,$(CHECK_NETLIST))

# The chains are traced in the layout beside the netlist unless SCAN_DEF names another
SCAN_DEF ?= $(if $(filter def,$(CHECK_KIND)),$(CHECK_NETLIST),$(basename $(CHECK_NETLIST)).def)
SCAN_CHAINS ?= $(CHECK_RUN)/scan_chains.f

# Cell and SRAM models from the PDK
CHECKS_PDK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS = $(CHECKS_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECKS_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Four states, registers from X. Netlists run with the cells' specify blocks off, since these hold only
# zero delays and zero limits.
checks_poppy = poppy sim -f $(1) --top $(2) --seed $(CHECKS_SEED) --timescale 1ns/1ps -DFUNCTIONAL \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/cache
CHECK_RESET_SOURCES = $(if $(filter rtl,$(CHECK_KIND)),$(shell sed -e 's/\#.*//' $(CHECKS_RTL_LIST)),$(SIM_NETLIST))
CHECK_RESET_OPTIONS = $(if $(filter rtl,$(CHECK_KIND)),-GGateLevel=0 -GCentroidUnits=$(or $(CENTROID_UNITS),0),-GGateLevel=1 -nospecify)

# Trace the chains of a layout, and write its netlist when it came without one
define checks_trace
	@rm -f $(CHECK_RUN)/scan_chains.f $(if $(filter def,$(CHECK_KIND)),$(SIM_NETLIST))
	@start=$$SECONDS; \
	SCAN_DEF=$(1) SCAN_PLUSARGS=$(CHECK_RUN)/scan_chains.f SCAN_LIST=$(CHECK_RUN)/scan_chains.txt \
		SCAN_NETLIST=$(if $(filter def,$(CHECK_KIND)),$(SIM_NETLIST)) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_splash -threads $(CHECKS_THREADS) -exit scripts/scan_chains.tcl > $(CHECK_RUN)/scan_chains.log 2>&1; \
	status=$$?; grep '^scan:' $(CHECK_RUN)/scan_chains.log; \
	echo "$(2): layout read in $$((SECONDS - start)) s, exit $$status"; \
	if [ $(3) = chains ] && [ $$status -ne 0 ]; then echo "FAIL $(2): chains not traced, see $(CHECK_RUN)/scan_chains.log"; exit 1; fi
endef

# A run passes on exit 0 with its pass line and no error line
define checks_simulate
	@start=$$SECONDS; \
	$(call checks_poppy,$(1),$(2)) $(3) 2>&1 | tee $(4) | grep -v 'warning:\|^poppy: warning'; \
	status=$${PIPESTATUS[0]}; echo "$(5): simulated in $$((SECONDS - start)) s"; \
	awk -v run='$(5) $(CHECK_TAG)' -v pass='$(6)' -v status=$$status '/^(ERROR|FATAL)|FAIL/ {bad++} index($$0, pass) == 1 {passed = 1} \
		END {if (status != 0 || bad || !passed) {print "FAIL " run ": exit " status ", " bad + 0 " error lines"; exit 1} \
		print "PASS " run}' $(4)
endef

.PHONY: scan-sim reset-x
scan-sim reset-x: SHELL := /bin/bash

scan-sim:
	@if [ $(CHECK_KIND) = rtl ]; then echo "FAIL scan-sim: the RTL has no scan chains, give NETLIST a netlist or DEF"; exit 1; fi
	@for file in $(if $(filter def,$(CHECK_KIND)),,$(CHECK_NETLIST)) $(SCAN_DEF); do \
		test -f $$file || { echo "FAIL scan-sim: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECK_RUN)
	@echo "scan-sim: $(VARIANT), netlist $(SIM_NETLIST), chains from $(SCAN_DEF), run in $(CHECK_RUN)"
	$(call checks_trace,$(SCAN_DEF),scan-sim,chains)
	@test -s $(SCAN_CHAINS) || { echo "FAIL scan-sim: $(SCAN_CHAINS) is missing"; exit 1; }
	@printf '%s\n' $(CHECKS_MODELS) $(SIM_NETLIST) tb/scan_shift_tb.sv > $(CHECK_RUN)/scan_shift.f
	$(call checks_simulate,$(CHECK_RUN)/scan_shift.f,scan_shift_tb,-nospecify -f $(SCAN_CHAINS) +seed=$(CHECKS_SEED),$(CHECK_RUN)/scan_shift.log,scan-sim,SCAN SHIFT PASS)

reset-x:
	@if [ $(CHECK_KIND) != rtl ] && [ ! -f $(CHECK_NETLIST) ]; then echo "FAIL reset-x: $(CHECK_NETLIST) is missing"; exit 1; fi
	@mkdir -p $(CHECK_RUN)
	@echo "reset-x: $(VARIANT), $(if $(filter rtl,$(CHECK_KIND)),the RTL in $(CHECKS_RTL_LIST),netlist $(SIM_NETLIST)), run in $(CHECK_RUN)"
	$(if $(filter def,$(CHECK_KIND)),$(call checks_trace,$(CHECK_NETLIST),reset-x,netlist))
	@test -f $(SIM_NETLIST) || [ $(CHECK_KIND) = rtl ] || { echo "FAIL reset-x: no netlist at $(SIM_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECKS_MODELS) $(CHECK_RESET_SOURCES) tb/reset_x_tb.sv > $(CHECK_RUN)/reset_x.f
	$(call checks_simulate,$(CHECK_RUN)/reset_x.f,reset_x_tb,$(CHECK_RESET_OPTIONS) -GFitQuality=$(CHECK_FIT_QUALITY),$(CHECK_RUN)/reset_x.log,reset-x,RESET X PASS)

# Core reset upsets at RTL, forced on the core's synchronized reset
UPSET_RUN = $(CHECKS_DIR)/reset-upset
UPSET_SOURCES = $(CHECKS_MODELS) $(shell sed -e 's/\#.*//' $(CHECKS_RTL_LIST)) tb/reset_upset_tb.sv

.PHONY: reset-upset reset-upset-verilator
reset-upset reset-upset-verilator: SHELL := /bin/bash

reset-upset:
	@mkdir -p $(UPSET_RUN)
	@echo "reset-upset: the RTL in $(CHECKS_RTL_LIST) in Poppy, seed $(CHECKS_SEED), run in $(UPSET_RUN)"
	@printf '%s\n' $(UPSET_SOURCES) > $(UPSET_RUN)/reset_upset.f
	@start=$$SECONDS; \
	$(call checks_poppy,$(UPSET_RUN)/reset_upset.f,reset_upset_tb) +seed=$(CHECKS_SEED) > $(UPSET_RUN)/reset_upset.log 2>&1; \
	status=$$?; grep -v 'warning:\|skipped after' $(UPSET_RUN)/reset_upset.log; \
	echo "reset-upset: simulated in $$((SECONDS - start)) s"; \
	awk -v status=$$status '/^(ERROR|FATAL)|FAIL/ {bad++} /^RESET UPSET PASS$$/ {passed = 1} \
		END {if (status != 0 || bad || !passed) {print "FAIL reset-upset: exit " status ", " bad + 0 " error lines"; exit 1} \
		print "PASS reset-upset"}' $(UPSET_RUN)/reset_upset.log

# The same bench in Verilator, which also takes the force
reset-upset-verilator:
	@mkdir -p $(UPSET_RUN)/verilator
	@echo "reset-upset-verilator: the RTL in $(CHECKS_RTL_LIST) in Verilator, seed $(CHECKS_SEED), run in $(UPSET_RUN)/verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module reset_upset_tb \
		-j $(CHECKS_THREADS) --Mdir $(UPSET_RUN)/verilator/obj -o bench $(UPSET_SOURCES) \
		> $(UPSET_RUN)/verilator/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(UPSET_RUN)/verilator/build.log; echo "FAIL reset-upset-verilator: build"; exit 1; }
	@$(UPSET_RUN)/verilator/obj/bench +seed=$(CHECKS_SEED) > $(UPSET_RUN)/verilator/reset_upset.log 2>&1; \
	status=$$?; grep -v 'skipped after' $(UPSET_RUN)/verilator/reset_upset.log; \
	awk -v status=$$status '/^(ERROR|FATAL)|FAIL|%Error|%Fatal/ {bad++} /^RESET UPSET PASS$$/ {passed = 1} \
		END {if (status != 0 || bad || !passed) {print "FAIL reset-upset-verilator: exit " status ", " bad + 0 " error lines"; exit 1} \
		print "PASS reset-upset-verilator"}' $(UPSET_RUN)/verilator/reset_upset.log

# Core resets against the APB completion and the SRAM writes, at RTL. The bench reads the file list and the RTL
# under RTL_ROOT, so RTL_ROOT=DIR runs it on another checkout, such as a worktree of an earlier commit.
CROSS_RUN = $(CHECKS_DIR)/reset-cross
CROSS_SOURCES = $(CHECKS_MODELS) $(addprefix $(RTL_ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_ROOT)/$(CHECKS_RTL_LIST))) \
	tb/reset_cross_tb.sv

.PHONY: reset-cross reset-cross-verilator
reset-cross reset-cross-verilator: SHELL := /bin/bash

reset-cross:
	@mkdir -p $(CROSS_RUN)
	@echo "reset-cross: the RTL in $(RTL_ROOT)/$(CHECKS_RTL_LIST) in Poppy, seed $(CHECKS_SEED), run in $(CROSS_RUN)"
	@printf '%s\n' $(CROSS_SOURCES) > $(CROSS_RUN)/reset_cross.f
	@start=$$SECONDS; \
	$(call checks_poppy,$(CROSS_RUN)/reset_cross.f,reset_cross_tb) +seed=$(CHECKS_SEED) > $(CROSS_RUN)/reset_cross.log 2>&1; \
	status=$$?; grep -v 'warning:' $(CROSS_RUN)/reset_cross.log; \
	echo "reset-cross: simulated in $$((SECONDS - start)) s"; \
	awk -v status=$$status '/^(ERROR|FATAL)|FAIL/ {bad++} /^RESET CROSS PASS$$/ {passed = 1} \
		END {if (status != 0 || bad || !passed) {print "FAIL reset-cross: exit " status ", " bad + 0 " error lines"; exit 1} \
		print "PASS reset-cross"}' $(CROSS_RUN)/reset_cross.log

# The same bench in Verilator
reset-cross-verilator:
	@mkdir -p $(CROSS_RUN)/verilator
	@echo "reset-cross-verilator: the RTL in $(RTL_ROOT)/$(CHECKS_RTL_LIST) in Verilator, seed $(CHECKS_SEED), run in $(CROSS_RUN)/verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module reset_cross_tb \
		-j $(CHECKS_THREADS) --Mdir $(CROSS_RUN)/verilator/obj -o bench $(CROSS_SOURCES) \
		> $(CROSS_RUN)/verilator/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(CROSS_RUN)/verilator/build.log; echo "FAIL reset-cross-verilator: build"; exit 1; }
	@$(CROSS_RUN)/verilator/obj/bench +seed=$(CHECKS_SEED) > $(CROSS_RUN)/verilator/reset_cross.log 2>&1; \
	status=$$?; cat $(CROSS_RUN)/verilator/reset_cross.log; \
	awk -v status=$$status '/^(ERROR|FATAL)|FAIL|%Error|%Fatal/ {bad++} /^RESET CROSS PASS$$/ {passed = 1} \
		END {if (status != 0 || bad || !passed) {print "FAIL reset-cross-verilator: exit " status ", " bad + 0 " error lines"; exit 1} \
		print "PASS reset-cross-verilator"}' $(CROSS_RUN)/verilator/reset_cross.log
