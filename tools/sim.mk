# Simulation of the top-level testbench

VARIANT ?= base
SIM_DIR ?= build/sim/$(VARIANT)
SIM_THREADS ?= 3
SIM_SEED ?= 1
SIM_RAND_RESET ?= 0
TEST ?= workload
PERIOD_NS ?= 8.316
SIM_TESTS := workload masking,link_errors bcid_vote stale bypass parity,band_map_wait fit random_1 random_2 apb tmr resets,test_mode

# RTL from the integrator's list, or every source in rtl/ until that exists. The final revision's top is
# built with ANANAS_TRG_FINAL defined, which sets FIT_QUALITY to 1.
SIM_RTL_LIST ?= rtl/files.f
SIM_RTL_FILES = $(if $(wildcard $(SIM_RTL_LIST)),$(shell sed -e 's/#.*//' $(SIM_RTL_LIST)),$(wildcard rtl/*.sv))
SIM_DEFINES = $(if $(filter final,$(VARIANT)),-DANANAS_TRG_FINAL)
SIM_BENCH := tb/ananas_trg_tb.sv

# SRAM and clock gate cell models from the PDK
SIM_PDK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SIM_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A run passes when its last line before the simulator's own report is BENCH PASS
sim_verdict = awk -v run=$(2) '/BENCH FAIL|%Error|%Fatal|[Aa]ssertion failed/ {bad = 1} /^- .*Verilog \$$finish/ {stop = 1} \
	!stop && NF && !/^FIGURE / && !/^- / && !/^SIGNOFF / {last = $$0} \
	END {if (bad || last != "BENCH PASS") {print "FAIL " run ": " last; exit 1} print "PASS " run}' $(1)

SIM_VERILATOR_DIR := $(SIM_DIR)/verilator
SIM_VERILATOR_BENCH := $(SIM_VERILATOR_DIR)/obj/bench

.PHONY: sim-verilator-build sim-verilator sim-verilator-all sim-poppy sim-poppy-all

# Verilator, with the options that the sign-off bench build uses
$(SIM_VERILATOR_BENCH): $(SIM_BENCH) $(SIM_RTL_FILES) $(wildcard $(SIM_RTL_LIST)) tools/sim.mk
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL $(SIM_DEFINES) --x-initial unique --x-assign unique --top-module ananas_trg_tb \
		-j $(SIM_THREADS) --Mdir $(SIM_VERILATOR_DIR)/obj -o bench \
		$(SIM_MODELS) $(SIM_RTL_FILES) $(SIM_BENCH) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(SIM_VERILATOR_DIR)/build.log; exit 1; }

sim-verilator-build: $(SIM_VERILATOR_BENCH)

sim-verilator: $(SIM_VERILATOR_BENCH)
	@echo "sim: $(TEST) of $(VARIANT) in Verilator, log in $(SIM_VERILATOR_DIR)/$(TEST).log"
	@$(SIM_VERILATOR_BENCH) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+$(SIM_RAND_RESET) +test=$(TEST) \
		+period_ns=$(PERIOD_NS) > $(SIM_VERILATOR_DIR)/$(TEST).log 2>&1; \
		grep -E '^(FIGURE|ERROR)' $(SIM_VERILATOR_DIR)/$(TEST).log | head -20; \
		$(call sim_verdict,$(SIM_VERILATOR_DIR)/$(TEST).log,$(TEST))

sim-verilator-all: $(SIM_VERILATOR_BENCH)
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
		start=$$(date +%s.%N); \
		$(SIM_VERILATOR_BENCH) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+$(SIM_RAND_RESET) +test=$$test \
			+period_ns=$(PERIOD_NS) > $(SIM_VERILATOR_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if $(call sim_verdict,$(SIM_VERILATOR_DIR)/$$test.log,$$test); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
		echo "  $$test took $$seconds s"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Poppy compiles and runs in one step
SIM_POPPY_DIR := $(SIM_DIR)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_BENCH) $(SIM_RTL_FILES) $(wildcard $(SIM_RTL_LIST)) tools/sim.mk
	@mkdir -p $(SIM_POPPY_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL_FILES) $(SIM_BENCH) > $@

sim-poppy: $(SIM_POPPY_DIR)/files.f
	@echo "sim: $(TEST) of $(VARIANT) in Poppy, log in $(SIM_POPPY_DIR)/$(TEST).log"
	@poppy sim -f $(SIM_POPPY_DIR)/files.f --top ananas_trg_tb --seed $(SIM_SEED) --timescale 1ns/1ps -DFUNCTIONAL $(SIM_DEFINES) \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_POPPY_DIR)/cache \
		+test=$(TEST) +period_ns=$(PERIOD_NS) > $(SIM_POPPY_DIR)/$(TEST).log 2>&1; \
		status=$$?; grep -E '^(FIGURE|ERROR)' $(SIM_POPPY_DIR)/$(TEST).log | head -20; \
		$(call sim_verdict,$(SIM_POPPY_DIR)/$(TEST).log,$(TEST)) && test $$status -eq 0

sim-poppy-all: $(SIM_POPPY_DIR)/files.f
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
		if $(MAKE) --no-print-directory -f tools/sim.mk sim-poppy TEST=$$test VARIANT=$(VARIANT); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
