# ------------------------------------------------------------------
# tools.mk    Tool commands, versions and options
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Versions, hashed into every stage stamp
# ------------------------------------------------------------------

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTHESIZE    = gatesyn tools/synth.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# One script a stage, run from the repository root
RUN_LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
