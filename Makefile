# ------------------------------------------------------------------
# Makefile    Build of the pimc block
# ------------------------------------------------------------------

DESIGN_TOP := pimc
LANES      ?= 3
THREADS    ?= 8

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    := $(BUILD)/pnr

RTL_FILELIST ?= rtl/files.f

include tools/tools.mk

.PHONY: all synth floorplan place cts groute route final early check-floorplan test test-built clean FORCE
.DELETE_ON_ERROR:
all: place

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# LVT is the base flavour for flops and clock buffers, so it comes first.
VT_FLAVOURS  := LVT RVT SLVT
VT_TAG_LVT   := L
VT_TAG_RVT   := R
VT_TAG_SLVT  := SL

corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

MACROS      := fakeram_256x64 fakeram7_128x64
LIB_SLOW    := $(call corner_libs,SS)
LIB_FAST    := $(call corner_libs,FF)
LIB_TYPICAL := $(call corner_libs,TT)
MACRO_LIBS  := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
MACRO_LEFS  := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
LAYER_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RC_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Flops with no scan twin, cells that crowd the pins, and the scan and
# clock gate cells that only the RTL wrappers and the scan step place
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

export DESIGN_TOP LANES THREADS RTL_FILELIST LIB_SLOW LIB_FAST LIB_TYPICAL \
       MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS LAYER_RC_TCL RC_RULES DONT_USE_CELLS

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage's stamp holds the hash of its input files and settings, and is
# rewritten only when that hash changes, so dates alone never rerun a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     := constraints/pimc_func.sdc
SYNTH_SDCS    := $(SYNTH_SDC) constraints/pimc_common.sdc
RTL_LISTED     = $(shell sed -e 's|//.*||' -e '/^ *+/d' $(RTL_FILELIST) 2>/dev/null)
RTL_FILES      = $(RTL_FILELIST) $(RTL_LISTED) $(wildcard $(addsuffix *.svh,$(sort $(dir $(RTL_LISTED)))))

export SYNTH_NETLIST SYNTH_SDC SYNTH_EFFORT
export SYNTH_REPORTS := $(SYNTH_DIR)/reports

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDCS),\
	  "$(SYNTH_VERSION)" LANES=$(LANES) effort=$(SYNTH_EFFORT) "$(DONT_USE_CELLS)" $(LIB_SLOW) $(MACRO_LIBS))

# Synthesis builds the top's default lane count and never overrides it, so
# the plan's LANES must agree with the RTL.
RTL_LANES = $(shell sed -n 's/^ *parameter *int *LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/$(DESIGN_TOP).sv)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@test -f $(RTL_FILELIST) || { echo "missing $(RTL_FILELIST)"; exit 1; }
	@test "$(RTL_LANES)" = "$(LANES)" || { echo "LANES=$(LANES) but the RTL default is $(RTL_LANES)"; exit 1; }
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

FLOW_SDC     := constraints/pimc_flow.sdc
FLOW_SDCS    := $(FLOW_SDC) $(SYNTH_SDCS)
FLOW_COMMON  := tools/layout.tcl flow/settings.tcl flow/scan.tcl flow/clock.tcl flow/regions.tcl flow/reports.tcl flow/pdn.tcl \
                flow/plan.py flow/spares.tcl flow/keepouts.tcl
LAYOUT_VARS  := "$(LAYOUT_VERSION)" LANES=$(LANES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) \
                $(MACRO_LIBS) $(RC_RULES) $(if $(SPARE_PITCH),SPARE_PITCH=$(SPARE_PITCH) SPARE_PREFIX=$(SPARE_PREFIX))

# Pitch in um of the spare cell islands that placement adds, and their
# name prefix; none when empty, as in release 1.0. The re-spin's targets
# set them.
SPARE_PITCH  ?=
SPARE_PREFIX ?=

# Spares that a metal-only change has put to use, with their connections
# and chain places; the scan checks hold every other spare to the rule of
# release 2.0. None when empty.
USED_SPARES  ?=

# A released abstract whose open area the detailed router keeps out of
# (flow/edge_keepouts.py), and the script's options; none when empty, as in
# release 1.0.
EDGE_KEEPOUTS_FROM  ?=
EDGE_KEEPOUTS_FLAGS ?=
EDGE_KEEPOUTS       := $(if $(EDGE_KEEPOUTS_FROM),$(PNR_DIR)/edge_keepouts.txt)

# Steps of a routing ECO inside those keep-outs (flow/edge_eco.tcl), run as
# stage 5_1_edge between routing and the final stage; none when empty.
EDGE_ECO            ?=
EDGE_STAGE          := $(if $(EDGE_ECO),5_1_edge,5_route)

# Clock leaves moved onto clones of their gates (flow/clock_eco.tcl), run as
# stage 5_2_clock after it; none when empty.
CLOCK_ECO           ?=
ROUTED_STAGE        := $(if $(CLOCK_ECO),5_2_clock,$(EDGE_STAGE))

# A hold repair ahead of the setup repair in global routing
# (flow/groute.tcl) when set; none when empty, as in release 1.0. It enters
# the stamp of that stage alone.
GROUTE_HOLD_FIRST   ?=
GROUTE_VARS         := $(if $(GROUTE_HOLD_FIRST),GROUTE_HOLD_FIRST=$(GROUTE_HOLD_FIRST))

export PLATFORM_DIR FLOW_SDC PNR_DIR SPARE_PITCH SPARE_PREFIX EDGE_KEEPOUTS EDGE_ECO CLOCK_ECO GROUTE_HOLD_FIRST
export PNR_REPORTS := $(PNR_DIR)/reports

# stage_rule,NAME,SCRIPT,INPUT[,MORE[,SETTINGS]]: stamp and run one layout
# stage on INPUT, whose stamp also holds the files MORE and the settings
# SETTINGS
define stage_rule
$(PNR_DIR)/$(1).stamp: $(3) $(4) FORCE
	$$(call stamp,$(3) $(2) $(4) $(FLOW_COMMON) $(FLOW_SDCS),$(LAYOUT_VARS) $(5))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@mkdir -p $(PNR_REPORTS)
	STAGE=$(1) STAGE_INPUT=$(3) $(RUN_LAYOUT) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
	@test -f $(PNR_DIR)/$(1).def
endef

# The plan sizes the outline from the netlist and places macros, pins and regions.
PLAN_INPUTS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

ifeq ($(LAYOUT_FROZEN),)
$(PNR_DIR)/plan.tcl: $(PNR_DIR)/1_floorplan.stamp
	@mkdir -p $(PNR_DIR)
	python3 flow/plan.py --netlist $(SYNTH_NETLIST) --lef $(PLAN_INPUTS) --lanes $(LANES) \
	  --tcl $@ --json $(PNR_DIR)/plan.json

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/plan.tcl
endif

# LAYOUT_FROZEN=1 checks a finished layout in PNR_DIR, such as the ECO's,
# and never builds one there.
ifeq ($(LAYOUT_FROZEN),)
$(eval $(call stage_rule,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage_rule,2_place,flow/place.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage_rule,3_cts,flow/cts.tcl,$(PNR_DIR)/2_place.odb))
$(eval $(call stage_rule,4_groute,flow/groute.tcl,$(PNR_DIR)/3_cts.odb,,$(GROUTE_VARS)))
$(eval $(call stage_rule,5_route,flow/route.tcl,$(PNR_DIR)/4_groute.odb,$(EDGE_KEEPOUTS)))
ifneq ($(EDGE_ECO),)
$(eval $(call stage_rule,5_1_edge,flow/edge_eco.tcl,$(PNR_DIR)/5_route.odb,$(EDGE_KEEPOUTS) $(EDGE_ECO)))
endif
ifneq ($(CLOCK_ECO),)
$(eval $(call stage_rule,5_2_clock,flow/clock_eco.tcl,$(PNR_DIR)/$(EDGE_STAGE).odb,$(CLOCK_ECO) tools/eco.tcl))
endif
$(eval $(call stage_rule,6_final,flow/final.tcl,$(PNR_DIR)/$(ROUTED_STAGE).odb))

# The keep-outs: rewritten on every make, and kept where their content is
# unchanged
$(PNR_DIR)/edge_keepouts.txt: flow/edge_keepouts.py FORCE
	@mkdir -p $(dir $@)
	python3 flow/edge_keepouts.py --released $(EDGE_KEEPOUTS_FROM) --tech $(TECH_LEF) --layers M2-M7 \
	  $(EDGE_KEEPOUTS_FLAGS) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
else
$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds $(PNR_DIR)/2_place.odb:
	@test -f $@ || { echo "no layout $@"; exit 1; }
endif

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(BUILD)/$(DESIGN_TOP)_place.png
cts: $(PNR_DIR)/3_cts.odb
groute: $(PNR_DIR)/4_groute.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.gds

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS    := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)

# The SRAMs have no drawn layout and keep their LEF view.
ifeq ($(LAYOUT_FROZEN),)
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(PNR_DIR)/6_final.def -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@ \
	  > $(PNR_DIR)/merge.log 2>&1 || { tail -20 $(PNR_DIR)/merge.log; exit 1; }
endif

# ------------------------------------------------------------------
# Picture and checks
# ------------------------------------------------------------------

$(BUILD)/$(DESIGN_TOP)_place.png: $(PNR_DIR)/2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# Constraints and taps of the placed block, ahead of routing
early: $(PNR_DIR)/2_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff_early -j $(THREADS)

# The chains are re-ordered by clock leaf in the clock-tree stage, so the
# final layout is the one that holds the chain targets.
check-floorplan: $(PNR_DIR)/6_final.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/6_final.def \
	  --floorplan-def $(PNR_DIR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

test:
	python3 -m pytest -q -rs tests

# The tests of the own checks that read a built layout, failing where it is missing
test-built: $(PNR_DIR)/2_place.odb scan-sim
	PIMC_REQUIRE_BUILD=1 python3 -m pytest -q -rs tests/test_scan.py tests/test_power.py \
	  -k "test_layout_ or test_clock_report_fails_without_a_tree"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/$(DESIGN_TOP)_place.png $(BUILD)/signoff_early $(BUILD)/views $(MAPS_DIR)

# ------------------------------------------------------------------
# Own checks: four-state reset check and cell statistics
# ------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR          = $(BUILD)/checks
SCANEQ_DIR         := $(BUILD)/scaneq
XCHECK_FILELIST    ?= $(RTL_FILELIST)
XCHECK_LOG         ?= $(CHECKS_DIR)/xcheck.log
XCHECK_SEED        ?= 1
XCHECK_DEFINES     ?=
XCHECK_CELL_MODELS  = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                      $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
XCHECK_SOURCES      = $(foreach macro,$(MACROS),sim/$(macro).sv) tb/pimc_xcheck_tb.sv
XCHECK_NETLIST_DIR  = $(SCANEQ_DIR)/xcheck
CELL_STATS_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: xcheck xcheck-netlist cell-stats

# The bench expects the ID of the block that synthesis builds, so it takes
# the lane count only where the plan and the RTL default agree. Only the
# bench's own pass line passes the run.
xcheck:
	@test "$(RTL_LANES)" = "$(LANES)" || { echo "LANES=$(LANES) but the RTL default is $(RTL_LANES)"; exit 1; }
	@mkdir -p $(dir $(XCHECK_LOG))
	$(call four_state_sim,$(XCHECK_FILELIST),$(XCHECK_CELL_MODELS),$(XCHECK_SOURCES),pimc_xcheck_tb,$(XCHECK_SEED),PIMC_LANES=$(LANES) $(XCHECK_DEFINES)) \
	  > $(XCHECK_LOG) 2>&1 || { tail -20 $(XCHECK_LOG); exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_LOG) || { tail -20 $(XCHECK_LOG); echo "no pass line in $(XCHECK_LOG)"; exit 1; }
	@grep '^checked' $(XCHECK_LOG)

# The same bench on the routed netlist, with every kit cell model and its
# LVT and SLVT copies from the power flow. Taps and fillers get the kit's
# empty models in all three flavours. XCHECK_NETLIST selects the flattened
# names of the clock gate cells that the bench watches.
XCHECK_PHYSICAL = $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(XCHECK_NETLIST_DIR)/physical.v: $(XCHECK_PHYSICAL)
	@mkdir -p $(dir $@)
	{ cat $<; for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $<; done; } > $@

xcheck-netlist: $(PNR_DIR)/6_final.odb $(XCHECK_NETLIST_DIR)/physical.v
	python3 scripts/scan_sim.py --pnr-dir $(PNR_DIR) --write-netlist "$(SCAN_WRITE_NETLIST)" \
	  --out $(XCHECK_NETLIST_DIR) --netlist-only
	$(MAKE) --no-print-directory $(POWER_DIR)/cells.f
	$(MAKE) --no-print-directory xcheck XCHECK_FILELIST=$(POWER_DIR)/cells.f \
	  XCHECK_CELL_MODELS=$(XCHECK_NETLIST_DIR)/physical.v XCHECK_DEFINES=XCHECK_NETLIST \
	  XCHECK_SOURCES="$(XCHECK_NETLIST_DIR)/$(DESIGN_TOP).v $(XCHECK_SOURCES)" XCHECK_LOG=$(CHECKS_DIR)/xcheck_netlist.log

cell-stats: $(CELL_STATS_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_stats.py --netlist $(CELL_STATS_NETLIST) --liberty $(LIB_SLOW) $(MACRO_LIBS) \
	  --json $(CHECKS_DIR)/cell_stats.json --require $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX))

# ------------------------------------------------------------------
# Scan shift simulation and equivalence
# ------------------------------------------------------------------

include tools/scan.mk
include tools/equivalence.mk

SCAN_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACROS  := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv
EQ_CLOCKS    := clk_core clk_fabric
EQ_CONSTANTS := scan_en=0
SYNTH_STAGES := $(SYNTH_REPORTS)/stages

.PHONY: scan-sim equivalence equivalence-synth equivalence-layout

scan-sim: $(PNR_DIR)/6_final.odb
	python3 scripts/scan_sim.py --pnr-dir $(PNR_DIR) --write-netlist "$(SCAN_WRITE_NETLIST)" \
	  --models $(SCAN_MODELS) --macros $(SCAN_MACROS) --simulate "$(SCAN_SIMULATE)" --out $(SCANEQ_DIR)/scan \
	  $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(SYNTH_NETLIST)
	$(EQ_RUN) $(SYNTH_NETLIST) $(SCANEQ_DIR)/eq/synth $(SYNTH_STAGES)

# EQ_LAYOUT_HINTS is empty where the reference is a netlist (EQ_GOLDEN).
EQ_LAYOUT_HINTS ?= $(SYNTH_STAGES)

equivalence-layout: EQ_REMOVE_PORTS := scan_out
equivalence-layout: $(PNR_DIR)/6_final.odb
	python3 scripts/scan_sim.py --pnr-dir $(PNR_DIR) --write-netlist "$(SCAN_WRITE_NETLIST)" \
	  --out $(SCANEQ_DIR)/layout --netlist-only
	$(EQ_RUN) $(SCANEQ_DIR)/layout/$(DESIGN_TOP).v $(SCANEQ_DIR)/eq/layout $(EQ_LAYOUT_HINTS)

# ------------------------------------------------------------------
# Power figures
# ------------------------------------------------------------------

include tools/power.mk

.PHONY: power power-units clock-report

POWER_DIR     := $(BUILD)/power
POWER_FULL    := workload
POWER_RUNS    := $(POWER_FULL) partial idle
POWER_SCOPE   := pimc_tb/dut
POWER_NETLIST := $(POWER_DIR)/$(DESIGN_TOP).v
BENCH_MODELS  := $(foreach macro,$(MACROS),sim/$(macro).sv)
BENCH_SOURCES := $(BENCH_MODELS) tb/pimc_tb.sv

# Only the routed database gives figures, with parasitics extracted from its wires.
POWER_ODB ?= $(PNR_DIR)/6_final.odb

export LAYER_RC_TCL RC_RULES

# The kit models its cells in RVT alone. The LVT and SLVT cells are run as
# copies of those models under their own names.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(POWER_DIR)/cells.f: $(KIT_CELL_MODELS)
	@mkdir -p $(POWER_DIR)/cells
	@for model in $(KIT_CELL_MODELS); do \
	  echo "-v $$model"; \
	  for vt in L SL; do \
	    copy=$(POWER_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo "-v $$copy"; \
	  done; \
	done > $@

$(POWER_DIR)/netlist.stamp: FORCE
	$(call stamp,$(POWER_ODB) scripts/power_netlist.tcl,"$(LAYOUT_VERSION)" $(POWER_ODB))

$(POWER_NETLIST): $(POWER_DIR)/netlist.stamp
	@test -f $(POWER_ODB) || { echo "no routed database $(POWER_ODB)"; exit 1; }
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ $(POWER_LAYOUT) scripts/power_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

$(POWER_DIR)/reference.log: $(RTL_FILES) $(BENCH_SOURCES) $(wildcard tests/cases/$(POWER_FULL)/*.mem) $(POWER_DIR)/cells.f
	$(call power_reference,$(RTL_FILELIST) -f $(POWER_DIR)/cells.f,$(BENCH_SOURCES)) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv -f $@.new $@

# Rewritten only when the window moves, so that a script edit alone reruns no simulation
$(POWER_DIR)/%.window.json: $(POWER_DIR)/reference.log scripts/power.py tests/cases/%/stim.mem tests/cases/%/meta.mem
	python3 scripts/power.py --full $(POWER_FULL) window --run $* --reference $< --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Activity of the final netlist over the run's window
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window.json $(POWER_NETLIST) $(POWER_DIR)/cells.f $(BENCH_SOURCES) \
                     tests/cases/%/cfg.mem tests/cases/%/stim.mem tests/cases/%/expect.mem
	@rm -f $@ $(POWER_DIR)/$*.status
	set -- $$(sed -n 's/^ *"\(from\|to\)_ps": \([0-9]*\).*/\2/p' $<); \
	$(call power_activity,$(POWER_DIR)/cells.f,$(POWER_NETLIST) $(BENCH_SOURCES),$*,$$1,$$2,$@,$(POWER_DIR)/$*.status) \
	  > $(POWER_DIR)/$*.sim.log 2>&1 || true
	@test -f $@ || { tail -20 $(POWER_DIR)/$*.sim.log; exit 1; }

$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.saif scripts/power.py
	python3 scripts/power.py pins --netlist $(POWER_NETLIST) --activity $< --window $(POWER_DIR)/$*.window.json \
	  --log $(POWER_DIR)/$*.sim.log --status $(POWER_DIR)/$*.status --scope $(POWER_SCOPE) --out $@

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.pins.saif scripts/power.tcl tools/layout.tcl $(POWER_DIR)/netlist.stamp
	POWER_RUN=$* POWER_ODB=$(POWER_ODB) POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=$(SYNTH_SDC) \
	  POWER_OUT=$@ $(POWER_LAYOUT) scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }

# The activity files go to the hand-off views with the figures that they gave.
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)
	python3 scripts/power.py --full $(POWER_FULL) summary --dir $(POWER_DIR) --out $(POWER_DIR)/power.json --table $(POWER_DIR)/power.txt
	@cat $(POWER_DIR)/power.txt
	@mkdir -p $(VIEWS_DIR)
	@for run in $(POWER_RUNS); do cp $(POWER_DIR)/$$run.pins.saif $(VIEWS_DIR)/$(DESIGN_TOP)_$$run.saif; done

.PRECIOUS: $(POWER_DIR)/%.window.json $(POWER_DIR)/%.saif $(POWER_DIR)/%.pins.saif

# Power of every cell from the run's own database and activity, then
# summed by unit beside the gate duty and the toggle rate
$(POWER_DIR)/%.cells.json: $(POWER_DIR)/%.power.json scripts/power_units.tcl tools/layout.tcl
	POWER_ODB=$(POWER_ODB) POWER_SAIF=$(POWER_DIR)/$*.pins.saif POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=$(SYNTH_SDC) \
	  POWER_UNITS_OUT=$@ $(POWER_LAYOUT) scripts/power_units.tcl > $(POWER_DIR)/$*.cells.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.cells.log; exit 1; }

$(POWER_DIR)/units_%.txt: $(POWER_DIR)/%.cells.json scripts/power_units.py scripts/power.py
	python3 scripts/power_units.py --run $* --netlist $(POWER_NETLIST) --cells $< --activity $(POWER_DIR)/$*.saif \
	  --dir $(POWER_DIR) --scope $(POWER_SCOPE) --out $@

.PRECIOUS: $(POWER_DIR)/%.cells.json

power-units: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/units_$(run).txt)
	@for run in $(POWER_RUNS); do head -n $$(grep -n '^total' $(POWER_DIR)/units_$$run.txt | cut -d: -f1) \
	  $(POWER_DIR)/units_$$run.txt; echo; done

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

# The routed database once there is one, else the one after the clock tree
CLOCK_ODB ?= $(firstword $(wildcard $(PNR_DIR)/6_final.odb $(PNR_DIR)/5_route.odb $(PNR_DIR)/3_cts.odb))

# With CLOCK_SPEF_DIR set, the report reads SS.spef and FF.spef from there,
# for example the sign-off run's parasitics, in place of its own extraction.
CLOCK_SPEF_DIR ?=

clock-report:
	@test -n "$(CLOCK_ODB)" || { echo "no database with a clock tree in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@for corner in slow fast; do \
	  spef=; test -z "$(CLOCK_SPEF_DIR)" || spef=$(CLOCK_SPEF_DIR)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(SYNTH_SDC) CLOCK_OUT=$(POWER_DIR)/clocks_$$corner.txt CLOCK_SPEF=$$spef \
	    $(POWER_LAYOUT) scripts/clock_report.tcl > $(POWER_DIR)/clocks_$$corner.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/clocks_$$corner.log; exit 1; }; \
	done
	@echo "clock tree of $(CLOCK_ODB)"
	@cat $(POWER_DIR)/clocks_slow.txt
	@tail -n +2 $(POWER_DIR)/clocks_fast.txt

# ------------------------------------------------------------------
# Pictures of the final layout
# ------------------------------------------------------------------

$(BUILD)/$(DESIGN_TOP)_final.png: $(PNR_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_final.log; exit 1; }

picture: $(BUILD)/$(DESIGN_TOP)_final.png

# ------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------

.PHONY: ci ci-function flow-gate signoff picture

# Checks, constraints and slack of the final stage, against the open items
flow-gate: final
	python3 scripts/check_flow.py --reports $(PNR_REPORTS)

SIGNOFF_OUT   := $(BUILD)/signoff/$(DESIGN_TOP)
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8

# Sign-off checks of release 1.0's configuration that need only the sources
ci-function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# The test command: unit tests, then the block of release 3.1 from the RTL
# through detailed routing with its function checks, flow gate, early
# checks on the placed block, floorplan and scan check, abstract against
# release 1.0's, equivalence of the routed netlist with the RTL and the
# scan shift check. The releases before it are built at the commits that
# the README names.
ci: test
	$(MAKE) --no-print-directory -j1 drain-ci-function drain-flow-gate drain-early drain-check-floorplan \
	  drain-abstract drain-equivalence drain-scan-sim

.PHONY: released-md5

# The final DEF of each release, 1.0, 1.1, 1.2 and 2.0, against the MD5
# sums of its release; RELEASED_ROOT names the build folder of a checkout
# that builds them. RELEASED_ONLY, when set, names the entries to check,
# each of which must be listed once.
RELEASED_MD5  ?= runs/released.md5
RELEASED_ROOT ?= $(BUILD)
RELEASED_ONLY ?=

released-md5:
	@set -e; sums=$$(mktemp); trap 'rm -f "$$sums" "$$sums.one"' EXIT; \
	if [ -z "$(RELEASED_ONLY)" ]; then cp $(abspath $(RELEASED_MD5)) "$$sums"; else \
	  for name in $(RELEASED_ONLY); do \
	    awk -v name="$$name" '$$2 == name' $(abspath $(RELEASED_MD5)) > "$$sums.one"; \
	    test "$$(wc -l < "$$sums.one")" -eq 1 || { echo "released-md5: $$name is not listed once in $(RELEASED_MD5)"; exit 1; }; \
	    cat "$$sums.one" >> "$$sums"; \
	  done; \
	fi; \
	cd $(RELEASED_ROOT) && md5sum --check --strict "$$sums"

# Release 1.0 rebuilt by make final at this commit, against its released sum
.PHONY: released-final
released-final: final
	$(MAKE) --no-print-directory released-md5 RELEASED_ONLY=pnr/6_final.def

# The whole sign-off run of release 3.1 and the project's own checks on its
# block, from a clean build, then release 1.0's rebuild
signoff:
	$(MAKE) --no-print-directory drain-signoff
	$(MAKE) --no-print-directory released-final

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_CHECKS  := abstract fill $(addprefix timing-,$(VIEW_MODES)) model

VIEW_LAYOUT  := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .v _fill.v .spef)
VIEW_FILES   := $(VIEW_LAYOUT) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

export VIEWS_DIR

.PHONY: views pin-access

views: $(VIEWS_DIR)/check.log pin-access

# One session writes the abstract, both netlists and the parasitics. The
# abstract of the bounding box then gets the notch of the L opened, and,
# with ABSTRACT_OBSTRUCTIONS_OF, a released abstract's obstructions once
# every blocked shape lies inside them.
ABSTRACT_OBSTRUCTIONS_OF ?=
$(VIEW_LAYOUT) &: $(PNR_DIR)/6_final.odb flow/views.tcl flow/abstract.py tools/layout.tcl $(ABSTRACT_OBSTRUCTIONS_OF)
	@mkdir -p $(VIEWS_DIR)
	VIEW=layout $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }
	python3 flow/abstract.py --lef $(VIEWS_DIR)/$(DESIGN_TOP)_bbox.lef --def $(PNR_DIR)/6_final.def \
	  --tech $(TECH_LEF) --out $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	  $(if $(ABSTRACT_OBSTRUCTIONS_OF),--obstructions-of $(ABSTRACT_OBSTRUCTIONS_OF))

# One session a corner, from constraints without port drivers
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP).spef flow/views.tcl constraints/pimc_views.sdc \
                                  $(SYNTH_SDCS)
	VIEW=liberty VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

# Written by OpenSTA, which picks the reference registers as sign-off does
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP).spef flow/views.tcl constraints/pimc_%.sdc \
                                  constraints/pimc_common.sdc
	VIEW=sdc VIEW_MODE=$* openroad -no_splash -threads $(THREADS) -exit flow/views.tcl \
	  > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# Every view read back by the open tools
$(VIEWS_DIR)/check.log: $(VIEW_FILES) flow/views_check.tcl
	@rm -f $@.new
	@for check in $(VIEW_CHECKS); do \
	  VIEW_CHECK=$${check%%-*} VIEW_MODE=$${check#*-} VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DEF=$(PNR_DIR)/6_final.def \
	    openroad -no_splash -threads $(THREADS) -exit flow/views_check.tcl >> $@.new 2>&1 \
	    || { grep '^views' $@.new; tail -5 $@.new; exit 1; }; \
	done
	yosys -p "$(foreach corner,$(VIEW_CORNERS),read_liberty -lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib;)" \
	  >> $@.new 2>&1 || { tail -10 $@.new; exit 1; }
	@! grep -E "(WARNING|ERROR|Warning|Error).*$(VIEWS_DIR)/" $@.new || { echo "warnings on the views"; exit 1; }
	@mv -f $@.new $@
	@grep '^views' $@

# A test top routes to the abstract's pins around a stand-in for the
# channel filter. PIN_ACCESS_LEF names another abstract to try.
PIN_ACCESS_LEF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
PIN_ACCESS_DIR := $(VIEWS_DIR)/pin_access

pin-access: $(PIN_ACCESS_LEF) flow/pin_access.tcl scripts/pin_access.py tools/layout.tcl
	@rm -rf $(PIN_ACCESS_DIR)
	@mkdir -p $(PIN_ACCESS_DIR)
	PIN_ACCESS_LEF=$(PIN_ACCESS_LEF) PIN_ACCESS_DIR=$(PIN_ACCESS_DIR) PIN_ACCESS_DEF=$(PNR_DIR)/6_final.def \
	  $(RUN_LAYOUT) flow/pin_access.tcl > $(PIN_ACCESS_DIR)/route.log 2>&1; \
	python3 scripts/pin_access.py --log $(PIN_ACCESS_DIR)/route.log --status $$? --lef $(PIN_ACCESS_LEF)

# ------------------------------------------------------------------
# Heat maps
# ------------------------------------------------------------------

MAPS_DIR := $(BUILD)/maps
MAPS     := $(MAPS_DIR)/$(DESIGN_TOP)_density.png $(MAPS_DIR)/$(DESIGN_TOP)_congestion.png

.PHONY: maps
maps: $(MAPS)

# map_rule,KIND,STAGE: heat map KIND of the layout written by STAGE
define map_rule
$(MAPS_DIR)/$(DESIGN_TOP)_$(1).png: $(PNR_DIR)/$(2).odb flow/maps.tcl flow/settings.tcl $(FLOW_SDCS)
	@mkdir -p $(MAPS_DIR)
	MAP_KIND=$(1) MAP_DEF=$(PNR_DIR)/$(2).def MAP_PNG=$$@ STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/maps.tcl > $(MAPS_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(MAPS_DIR)/$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call map_rule,density,2_place))
$(eval $(call map_rule,congestion,4_groute))

# ------------------------------------------------------------------
# Release 3.1 re-spin with the core reset drain repaired
# ------------------------------------------------------------------

include drain/drain.mk
