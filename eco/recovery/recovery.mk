# ------------------------------------------------------------------
# recovery.mk    Release 1.2: power recovery ECO on release 1.1
# ------------------------------------------------------------------

RECOVERY_DIR     := $(BUILD)/recovery
RECOVERY_PNR     := $(RECOVERY_DIR)/pnr
RECOVERY_PATCHES := $(ECO_PATCHES) eco/recovery/rtl.patch $(wildcard eco/recovery/tb.patch eco/recovery/model.patch)
RECOVERY_LIST    := $(RECOVERY_DIR)/rtl.f
RECOVERY_SYNTH   := $(RECOVERY_DIR)/synth/$(DESIGN_TOP).v
RECOVERY_LOGIC   := $(RECOVERY_DIR)/logic/pimc_recovery_eco.v
RECOVERY_CELLS   := $(RECOVERY_DIR)/logic/pimc_recovery_eco.tcl
RECOVERY_SOURCES := eco/recovery/pimc_recovery_eco.sv
START_PNR        := $(ECO_PNR)

.PHONY: recovery-sources recovery-synth recovery recovery-final

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------

# Release 1.1's patches first, then this ECO's, each exactly.
$(RECOVERY_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(RECOVERY_PATCHES),)

$(RECOVERY_LIST): $(RECOVERY_DIR)/sources.stamp
	rm -rf $(RECOVERY_DIR)/rtl $(RECOVERY_DIR)/tb $(RECOVERY_DIR)/model
	cp -r rtl tb model $(RECOVERY_DIR)/
	for patch in $(RECOVERY_PATCHES); do \
	  patch -d $(RECOVERY_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(RECOVERY_DIR)/rtl/|' $(RECOVERY_DIR)/rtl/files.f > $@

recovery-sources: $(RECOVERY_LIST)

# The whole twice-patched RTL by the release's own synthesis script: the
# reference of the equivalence proofs
recovery-synth: $(RECOVERY_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RECOVERY_DIR)/synth RTL_FILELIST=$(RECOVERY_LIST)

# ------------------------------------------------------------------
# The ECO logic alone
# ------------------------------------------------------------------

$(RECOVERY_DIR)/logic/synth.stamp: FORCE
	$(call stamp,$(RECOVERY_SOURCES) $(ECO_SYNTH_SCRIPT) eco/recovery/pimc_recovery_eco.sdc,"$(SYNTH_VERSION)" "$(DONT_USE_CELLS)" $(LIB_SLOW))

$(RECOVERY_LOGIC): $(RECOVERY_DIR)/logic/synth.stamp
	$(call eco_synthesize,pimc_recovery_eco,$(RECOVERY_SOURCES),eco/recovery/pimc_recovery_eco.sdc,$@)

$(RECOVERY_CELLS): $(RECOVERY_LOGIC) recovery-synth eco/patch.py
	python3 eco/patch.py --netlist $(RECOVERY_LOGIC) --reference $(RECOVERY_SYNTH) --prefix recovery --out $@

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO edits release 1.1's routed database, places, routes and repairs
# its cells and the paths whose clocks move, and fills. The release's
# final stage then checks it.
$(RECOVERY_PNR)/eco.stamp: $(START_PNR)/6_final.odb $(RECOVERY_CELLS) FORCE
	$(call stamp,$(START_PNR)/6_final.odb $(RECOVERY_CELLS) eco/recovery/recovery.tcl tools/eco.tcl $(FLOW_COMMON) $(FLOW_SDCS),$(LAYOUT_VARS))

$(RECOVERY_PNR)/eco_4_fill.odb: $(RECOVERY_PNR)/eco.stamp
	@mkdir -p $(RECOVERY_PNR)/reports
	PNR_DIR=$(RECOVERY_PNR) PNR_REPORTS=$(RECOVERY_PNR)/reports STAGE=eco_4_fill STAGE_INPUT=$(START_PNR)/6_final.odb \
	  ECO_CELLS=$(RECOVERY_CELLS) $(RUN_LAYOUT) eco/recovery/recovery.tcl > $(RECOVERY_PNR)/eco.log 2>&1 \
	  || { tail -40 $(RECOVERY_PNR)/eco.log; exit 1; }

$(RECOVERY_PNR)/plan.tcl: $(START_PNR)/plan.tcl
	@mkdir -p $(RECOVERY_PNR)
	cp $(START_PNR)/plan.tcl $(START_PNR)/plan.json $(START_PNR)/scan_chains.txt $(RECOVERY_PNR)/

$(RECOVERY_PNR)/6_final.odb: $(RECOVERY_PNR)/eco_4_fill.odb $(RECOVERY_PNR)/plan.tcl flow/final.tcl
	PNR_DIR=$(RECOVERY_PNR) PNR_REPORTS=$(RECOVERY_PNR)/reports STAGE=6_final STAGE_INPUT=$(RECOVERY_PNR)/eco_4_fill.odb \
	  $(RUN_LAYOUT) flow/final.tcl > $(RECOVERY_PNR)/6_final.log 2>&1 || { tail -40 $(RECOVERY_PNR)/6_final.log; exit 1; }

$(RECOVERY_PNR)/6_final.gds: $(RECOVERY_PNR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(RECOVERY_PNR)/6_final.def -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@ \
	  > $(RECOVERY_PNR)/merge.log 2>&1 || { tail -20 $(RECOVERY_PNR)/merge.log; exit 1; }

recovery: $(RECOVERY_PNR)/6_final.gds
recovery-final: recovery

endif
