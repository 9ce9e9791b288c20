# Tool commands, kept here so that the rest of the project names none

SIM ?= poppy sim
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# Simulation: $(call sim_run,TOP,FILES,DEFINES) compiles and runs in one step;
# the bench's own plusargs follow the call.
sim_run = $(SIM) $(addprefix +define+,$(3)) $(2) --top $(1)

# Thread count for synthesis and layout, pinned so that runs repeat and other work keeps cores
THREADS ?= 6

# Synthesis: gatesyn runs tools/synth.tcl with the words TOP SDC OUT FILE...
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
# A level's SLVT price and effort (tools/synth.tcl); other levels take the script's defaults
SYNTH_SETTINGS_oxb_tile := SLVT_PRICE=0.04 EFFORT=high

# Layout: laypnr runs the OpenROAD stage scripts under flow/ and stops at the first error
PNR_RUN = THREADS=$(THREADS) $(PNR) -exit -no_splash -threads $(THREADS)

# Every tool above must be installed; a missing one fails the run.
.PHONY: tools-present
tools-present:
	@for command in $(firstword $(SIM)) $(SYNTH) $(PNR) $(EQUIV); do \
	    command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
