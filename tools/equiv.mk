# Equivalence of the placed netlist with the RTL

EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300
EQUIV_NETLIST ?=
EQUIV_LIBS = $(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_LIBERTY)/$(macro)_slow_1p08V_125C.lib)
EQUIV_PARAMETERS = -G FIT_QUALITY=$(FIT_QUALITY) $(if $(CENTROID_UNITS),-G CENTROID_UNITS=$(CENTROID_UNITS))
EQUIV_PLACED = $(or $(EQUIV_NETLIST),$(BUILD)/gplace/ananas_trg.v)

.PHONY: equiv

# EQUIV_NETLIST=FILE proves that netlist in place of the globally placed one
equiv: $(EQUIV_PLACED) tools/equiv.yaml tools/equiv_synth.tcl
	@echo "equiv: $(VARIANT), FIT_QUALITY=$(FIT_QUALITY), netlist from $(EQUIV_PLACED)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth

# Synthesize again with the stages, from the same sources and settings as the flow
	@echo "equiv: synthesis with stages, log in $(EQUIV_DIR)/synth/synth.log"
	@SYNTH_DIR=$(EQUIV_DIR)/synth EQUIV_STAGES=$(EQUIV_DIR)/in/stages SRAM_MACROS="$(SRAM_MACROS)" \
		RTL_LIST=$(RTL_LIST) RTL_ROOT=$(RTL_ROOT) TOP=ananas_trg FIT_QUALITY=$(FIT_QUALITY) \
		CENTROID_UNITS=$(CENTROID_UNITS) SDC_FILE=$(FUNC_SDC) THREADS=$(EQUIV_THREADS) \
		$(SYNTH) tools/equiv_synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/synth/synth.log; echo "equiv: FAIL $(VARIANT), synthesis with stages did not run"; exit 1; }
	@if [ ! -f $(BUILD)/synth/ananas_trg.v ]; then \
		echo "equiv: no flow netlist to hold the stages against"; \
	elif cmp -s $(EQUIV_DIR)/synth/ananas_trg.v $(BUILD)/synth/ananas_trg.v; then \
		echo "equiv: the stages come from a netlist identical to the flow's"; \
	else \
		echo "equiv: note, this synthesis differs from the flow's, so the stages guide the proof less"; \
	fi

# Reference with the scan outputs taken off, since the RTL ties them to zero
	@echo "equiv: reference from $(RTL_LIST)"
	@$(SYNTH) ref --top ananas_trg $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_PARAMETERS) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL $(VARIANT), no reference"; exit 1; }
	@grep -Ev '^(wire|memory|module|file) ' $(EQUIV_DIR)/in/ref.findings | sed 's/^/equiv: reference finding: /' || true

# Netlist of the placed design, with the scan outputs made internal wires
	@sed -e '/^module ananas_trg/,/;/{/^ *scan_out,$$/d}' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
		$(EQUIV_PLACED) > $(EQUIV_DIR)/in/net.v
	@if grep -Eq '^ *output .*\bscan_out\b' $(EQUIV_DIR)/in/net.v || ! grep -q '^ wire \[7:0\] scan_out;' $(EQUIV_DIR)/in/net.v; then \
		echo "equiv: FAIL $(VARIANT), the scan outputs could not be taken off the netlist"; exit 1; \
	fi
	@echo "equiv: netlist has $$(grep -c '^ *sg13g2_\|^ *RM_IHPSG13_' $(EQUIV_DIR)/in/net.v) cells," \
		"$$(grep -c '^ *sg13g2_sdf' $(EQUIV_DIR)/in/net.v) of them scan flops"

# Job, with the libraries of the slow corner
	@sed -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBS) | sed 's/ /, /g')|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		-e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

# Prove in the real folder, since the checker refuses a path through the build link.
# Keep it on as many processors as threads, because its solvers can start more threads than the job asks for,
# and stop a run that outlives its own budget.
	@echo "equiv: proving, budget $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads, log in $(EQUIV_DIR)/eqcheck.log"
	@cd $$(realpath $(EQUIV_DIR)) && start=$$SECONDS; \
	timeout --kill-after=30 $$(($(EQUIV_WALL_S) + 120)) taskset -c 0-$$(($(EQUIV_THREADS) - 1)) \
		eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered -E 'at work|Verdict|diagnosis|difference'; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(cat eqcheck.log eqcheck.out 2>/dev/null | grep -m 1 'Verdict:' | sed 's/.*Verdict: //'); \
	[ $$status -eq 124 ] && verdict="stopped after $$(($(EQUIV_WALL_S) + 120)) s"; \
	if [ $$status -eq 0 ]; then \
		echo "equiv: PASS $(VARIANT), the placed netlist equals the RTL, proved in $$((SECONDS - start)) s"; \
	else \
		echo "equiv: FAIL $(VARIANT), exit $$status after $$((SECONDS - start)) s: $${verdict:-no verdict}"; exit 1; \
	fi
