# Tool choices for the Ananas-TRG flow

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
synth_run = $(SYNTH) $(SYNTH_SCRIPT)

# Fail on any constraint that synthesis could not apply or that left a register untimed
synth_check = ! grep -E '^(Warning|ERROR): \[SDC-[0-9]+\]' $(1)

# Place and route, which runs OpenROAD's commands
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
pnr_run = $(PNR) -no_splash -threads $(THREADS) -exit $(1)

# Stage scripts name this file among their inputs
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
