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
# ECO logic
# ------------------------------------------------------------------

ECO_SYNTH_SCRIPT := tools/eco_synth.tcl

# $(call eco_synthesize,TOP,SOURCES,SDC,NETLIST): the logic of one ECO
# alone, with the release's libraries, its log beside the netlist
define eco_synthesize
	@mkdir -p $(dir $(4))
	ECO_TOP=$(1) ECO_SOURCES="$(2)" ECO_SDC=$(3) ECO_NETLIST=$(4) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" LIB_SLOW="$(LIB_SLOW)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF="$(TECH_LEF)" \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" LAYER_RC_TCL=$(LAYER_RC_TCL) \
	  gatesyn $(ECO_SYNTH_SCRIPT) > $(dir $(4))synth.log 2>&1 || { tail -20 $(dir $(4))synth.log; exit 1; }
endef

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# One script a stage, run from the repository root
RUN_LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
