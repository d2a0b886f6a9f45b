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

.PHONY: all synth floorplan place cts groute route final early check-floorplan test clean FORCE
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
FLOW_COMMON  := flow/settings.tcl flow/scan.tcl flow/clock.tcl flow/regions.tcl flow/reports.tcl flow/pdn.tcl \
                flow/plan.py
LAYOUT_VARS  := "$(LAYOUT_VERSION)" LANES=$(LANES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) \
                $(MACRO_LIBS) $(RC_RULES)

export PLATFORM_DIR FLOW_SDC PNR_DIR
export PNR_REPORTS := $(PNR_DIR)/reports

# stage_rule,NAME,SCRIPT,INPUT: stamp and run one layout stage on INPUT
define stage_rule
$(PNR_DIR)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_COMMON) $(FLOW_SDCS),$(LAYOUT_VARS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@mkdir -p $(PNR_REPORTS)
	STAGE=$(1) STAGE_INPUT=$(3) $(RUN_LAYOUT) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
	@test -f $(PNR_DIR)/$(1).def
endef

# The plan sizes the outline from the netlist and places macros, pins and regions.
PLAN_INPUTS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(PNR_DIR)/plan.tcl: $(PNR_DIR)/1_floorplan.stamp
	@mkdir -p $(PNR_DIR)
	python3 flow/plan.py --netlist $(SYNTH_NETLIST) --lef $(PLAN_INPUTS) --lanes $(LANES) \
	  --tcl $@ --json $(PNR_DIR)/plan.json

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/plan.tcl

$(eval $(call stage_rule,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage_rule,2_place,flow/place.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage_rule,3_cts,flow/cts.tcl,$(PNR_DIR)/2_place.odb))
$(eval $(call stage_rule,4_groute,flow/groute.tcl,$(PNR_DIR)/3_cts.odb))
$(eval $(call stage_rule,5_route,flow/route.tcl,$(PNR_DIR)/4_groute.odb))
$(eval $(call stage_rule,6_final,flow/final.tcl,$(PNR_DIR)/5_route.odb))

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
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(PNR_DIR)/6_final.def -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@ \
	  > $(PNR_DIR)/merge.log 2>&1 || { tail -20 $(PNR_DIR)/merge.log; exit 1; }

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

check-floorplan: $(PNR_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def \
	  --floorplan-def $(PNR_DIR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

test:
	python3 -m pytest -q tests

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/$(DESIGN_TOP)_place.png $(BUILD)/signoff_early
