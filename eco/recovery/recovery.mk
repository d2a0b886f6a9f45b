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

.PHONY: recovery-sources recovery-synth recovery recovery-final recovery-flow-gate recovery-check-floorplan \
        recovery-equivalence recovery-views recovery-scan-sim recovery-power recovery-power-units \
        recovery-clock-report recovery-cell-stats recovery-ci-function recovery-signoff recovery-picture \
        recovery-paths recovery-clock-groups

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

# ------------------------------------------------------------------
# Checks of the ECO block, by the release's own rules
# ------------------------------------------------------------------

# Each runs the release's target on this ECO's folders with the
# twice-patched copies of the RTL and benches, in a make of its own that
# builds no layout. The full-load case is release 1.1's.
RECOVERY_VARS = LAYOUT_FROZEN=1 PNR_DIR=$(RECOVERY_PNR) SYNTH_DIR=$(RECOVERY_DIR)/synth RTL_FILELIST=$(RECOVERY_LIST) \
                CHECKS_DIR=$(RECOVERY_DIR)/checks SCANEQ_DIR=$(RECOVERY_DIR)/scaneq POWER_DIR=$(RECOVERY_DIR)/power \
                VIEWS_DIR=$(RECOVERY_DIR)/views MAPS_DIR=$(RECOVERY_DIR)/maps \
                XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(RECOVERY_DIR)/tb/pimc_xcheck_tb.sv" \
                BENCH_SOURCES="$(BENCH_MODELS) $(RECOVERY_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

recovery-flow-gate: recovery
	python3 scripts/check_flow.py --reports $(RECOVERY_PNR)/reports

recovery-check-floorplan: recovery
	python3 scripts/check_floorplan.py --def $(RECOVERY_PNR)/6_final.def \
	  --floorplan-def $(RELEASE_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The routed netlist taken straight against the twice-patched RTL left the
# checker without an answer (no relation between the registers found, in
# unchanged logic too). The reference is therefore the release's synthesis
# of that RTL, proved against it first, as it is for the sign-off check.
recovery-equivalence: recovery recovery-synth
	$(MAKE) --no-print-directory equivalence-synth $(RECOVERY_VARS)
	$(MAKE) --no-print-directory equivalence-layout $(RECOVERY_VARS) EQ_GOLDEN=$(RECOVERY_DIR)/synth/$(DESIGN_TOP).v \
	  EQ_LAYOUT_HINTS=""

recovery-views: recovery
	$(MAKE) --no-print-directory views $(RECOVERY_VARS)

recovery-scan-sim recovery-power recovery-power-units recovery-clock-report: recovery
	$(MAKE) --no-print-directory $(patsubst recovery-%,%,$@) $(RECOVERY_VARS)

recovery-cell-stats: recovery-scan-sim
	$(MAKE) --no-print-directory cell-stats $(RECOVERY_VARS) CELL_STATS_NETLIST=$(RECOVERY_DIR)/scaneq/scan/$(DESIGN_TOP).v

# Clock arrival of every register at the slow corner, by group, for
# releases 1.0, 1.1 and 1.2
CLOCK_GROUP_RELEASES := 1.0:$(RELEASE_PNR) 1.1:$(ECO_PNR) 1.2:$(RECOVERY_PNR)

recovery-clock-groups: recovery
	@mkdir -p $(RECOVERY_DIR)/clocks
	@for entry in $(CLOCK_GROUP_RELEASES); do \
	  release=$${entry%%:*}; folder=$${entry#*:}; \
	  CLOCK_CORNER=slow CLOCK_ODB=$$folder/6_final.odb CLOCK_SDC=$(SYNTH_SDC) CLOCK_OUT=$(RECOVERY_DIR)/clocks/arrivals_$$release.tsv \
	    $(POWER_LAYOUT) scripts/clock_arrivals.tcl > $(RECOVERY_DIR)/clocks/arrivals_$$release.log 2>&1 \
	    || { tail -5 $(RECOVERY_DIR)/clocks/arrivals_$$release.log; exit 1; }; \
	done
	python3 scripts/clock_groups.py $(foreach entry,$(CLOCK_GROUP_RELEASES),$(RECOVERY_DIR)/clocks/arrivals_$(firstword $(subst :, ,$(entry))).tsv) \
	  --table $(RECOVERY_DIR)/clocks/groups.txt
	@cat $(RECOVERY_DIR)/clocks/groups.txt

# The routed block with this ECO's cells marked
$(RECOVERY_DIR)/$(DESIGN_TOP)_recovery.png: $(RECOVERY_PNR)/6_final.odb eco/picture.tcl
	PICTURE_DEF=$(RECOVERY_PNR)/6_final.def PICTURE_CELLS=$(RECOVERY_PNR)/eco_added.txt PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl > $(RECOVERY_DIR)/picture.log 2>&1 \
	  || { tail -20 $(RECOVERY_DIR)/picture.log; exit 1; }

recovery-picture: $(RECOVERY_DIR)/$(DESIGN_TOP)_recovery.png

# Worst paths through the new logic, the counters and the RX path, release
# 1.1 against this ECO
recovery-paths: recovery
	@mkdir -p $(RECOVERY_DIR)/paths
	PNR_DIR=$(ECO_PNR) PNR_REPORTS=$(RECOVERY_DIR)/paths STAGE=paths STAGE_INPUT=$(ECO_PNR)/6_final.odb \
	  PATHS_OUT=$(RECOVERY_DIR)/paths_start.tsv $(RUN_LAYOUT) eco/paths.tcl > $(RECOVERY_DIR)/paths_start.log 2>&1 \
	  || { tail -20 $(RECOVERY_DIR)/paths_start.log; exit 1; }
	PNR_DIR=$(RECOVERY_PNR) PNR_REPORTS=$(RECOVERY_DIR)/paths STAGE=paths STAGE_INPUT=$(RECOVERY_PNR)/6_final.odb \
	  PATHS_OUT=$(RECOVERY_DIR)/paths_recovery.tsv $(RUN_LAYOUT) eco/paths.tcl > $(RECOVERY_DIR)/paths_recovery.log 2>&1 \
	  || { tail -20 $(RECOVERY_DIR)/paths_recovery.log; exit 1; }
	awk -F'\t' -v OFS='\t' 'NR == FNR { before[$$1 FS $$2 FS $$3] = $$4; next } \
	  { key = $$1 FS $$2 FS $$3; print $$1, $$2, $$3, (key in before ? before[key] : "-"), $$4, $$5 }' \
	  $(RECOVERY_DIR)/paths_start.tsv $(RECOVERY_DIR)/paths_recovery.tsv | tee $(RECOVERY_DIR)/paths.tsv

# Sign-off checks of the ECO that need only the sources
recovery-ci-function: $(RECOVERY_LIST)
	signoff run signoff/pimc_recovery.toml --only lock,design,bench,coverage,mutants --out $(RECOVERY_DIR)/ci/function

# The whole sign-off run of the ECO and the project's own checks on its block
recovery-signoff: recovery recovery-synth recovery-views
	signoff run signoff/pimc_recovery.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(RECOVERY_DIR)/signoff
	$(MAKE) --no-print-directory recovery-xcheck recovery-xcheck-netlist recovery-scan-sim recovery-equivalence \
	  recovery-power recovery-power-units recovery-clock-report recovery-cell-stats recovery-check-floorplan \
	  recovery-clock-groups

endif

include eco/recovery/checks.mk
