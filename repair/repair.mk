# ------------------------------------------------------------------
# repair.mk    Release 3.0: re-spin with the crossing and capture repairs
# ------------------------------------------------------------------

# Release 3.0 is release 2.0's function with the configuration crossing
# and residual capture repaired (block specification, section 14), built
# afresh from the RTL through release 2.0's flow: release 1.0's outline,
# pins and abstract, and spare islands for later metal-only changes.

REPAIR_DIR     := $(BUILD)/repair
REPAIR_PNR     := $(REPAIR_DIR)/pnr
REPAIR_SYNTH   := $(REPAIR_DIR)/synth
REPAIR_LIST    := $(REPAIR_DIR)/rtl.f
REPAIR_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch \
                  eco/recovery/rtl.patch eco/recovery/tb.patch eco/recovery/model.patch \
                  repair/rtl.patch $(wildcard repair/tb.patch repair/model.patch)

# The abstract that the block's must equal, and the spare islands, as for
# release 2.0 (block specification, sections 12.2 and 12.3)
REPAIR_ABSTRACT     := views/pimc.lef
REPAIR_SPARE_PITCH  := 25
REPAIR_SPARE_PREFIX := spare_

.PHONY: repair repair-sources repair-base-sources repair-synth repair-place repair-groute repair-flow-gate repair-check-floorplan \
        repair-equivalence repair-views repair-abstract repair-scan-sim repair-xcheck repair-xcheck-netlist \
        repair-power repair-power-units repair-clock-report repair-cell-stats repair-maps repair-picture \
        repair-early repair-ci-function repair-signoff

# The layout build: release 1.0's stages with the repaired sources, own
# folders and spares
REPAIR_BUILD_VARS = PNR_DIR=$(REPAIR_PNR) SYNTH_DIR=$(REPAIR_SYNTH) RTL_FILELIST=$(REPAIR_LIST) \
                    SPARE_PITCH=$(REPAIR_SPARE_PITCH) SPARE_PREFIX=$(REPAIR_SPARE_PREFIX) \
                    EDGE_KEEPOUTS_FROM=$(REPAIR_ABSTRACT) EDGE_KEEPOUTS_FLAGS=--around EDGE_ECO=repair/edge_eco.tcl \
                    CLOCK_ECO=repair/clock_eco.tcl

# The checks: release 1.0's targets on the block, with the repaired
# benches and release 1.2's full-load case, building nothing
REPAIR_VARS = LAYOUT_FROZEN=1 $(REPAIR_BUILD_VARS) \
              CHECKS_DIR=$(REPAIR_DIR)/checks SCANEQ_DIR=$(REPAIR_DIR)/scaneq POWER_DIR=$(REPAIR_DIR)/power \
              VIEWS_DIR=$(REPAIR_DIR)/views MAPS_DIR=$(REPAIR_DIR)/maps ABSTRACT_OBSTRUCTIONS_OF=$(REPAIR_ABSTRACT) \
              XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(REPAIR_DIR)/tb/pimc_xcheck_tb.sv" \
              BENCH_SOURCES="$(BENCH_MODELS) $(REPAIR_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Repaired copies
# ------------------------------------------------------------------

# Release 1.1's and 1.2's patches, then the repair, each exactly
$(REPAIR_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(REPAIR_PATCHES),)

$(REPAIR_LIST): $(REPAIR_DIR)/sources.stamp
	rm -rf $(REPAIR_DIR)/rtl $(REPAIR_DIR)/tb $(REPAIR_DIR)/model
	cp -r rtl tb model $(REPAIR_DIR)/
	for patch in $(REPAIR_PATCHES); do \
	  patch -d $(REPAIR_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(REPAIR_DIR)/rtl/|' $(REPAIR_DIR)/rtl/files.f > $@

repair-sources: $(REPAIR_LIST)

# Release 2.0's twice-patched RTL and model with the repaired benches, on
# which the repair's bench tests must fail
REPAIR_BASE_DIR     := $(REPAIR_DIR)/base
REPAIR_BASE_PATCHES := $(filter-out repair/rtl.patch repair/model.patch,$(REPAIR_PATCHES))

$(REPAIR_BASE_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(REPAIR_BASE_PATCHES),)

$(REPAIR_BASE_DIR)/rtl.f: $(REPAIR_BASE_DIR)/sources.stamp
	rm -rf $(REPAIR_BASE_DIR)/rtl $(REPAIR_BASE_DIR)/tb $(REPAIR_BASE_DIR)/model
	cp -r rtl tb model $(REPAIR_BASE_DIR)/
	for patch in $(REPAIR_BASE_PATCHES); do \
	  patch -d $(REPAIR_BASE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(REPAIR_BASE_DIR)/rtl/|' $(REPAIR_BASE_DIR)/rtl/files.f > $@

repair-base-sources: $(REPAIR_BASE_DIR)/rtl.f

# ------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------

repair-synth: $(REPAIR_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REPAIR_SYNTH) RTL_FILELIST=$(REPAIR_LIST)

repair-place: repair-synth
	$(MAKE) --no-print-directory $(REPAIR_PNR)/2_place.odb $(REPAIR_BUILD_VARS)

repair-groute: repair-synth
	$(MAKE) --no-print-directory $(REPAIR_PNR)/4_groute.odb $(REPAIR_BUILD_VARS)

repair: repair-synth
	$(MAKE) --no-print-directory final $(REPAIR_BUILD_VARS)

endif

# ------------------------------------------------------------------
# Checks of the block
# ------------------------------------------------------------------

repair-flow-gate: repair
	python3 scripts/check_flow.py --reports $(REPAIR_PNR)/reports --design pimc-repair

repair-check-floorplan: repair
	python3 scripts/check_floorplan.py --def $(REPAIR_PNR)/6_final.def \
	  --floorplan-def $(REPAIR_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --spare-prefix $(REPAIR_SPARE_PREFIX)

# The synthesis against the repaired RTL, then the routed netlist against
# the same RTL with the synthesis's hints
repair-equivalence: repair
	$(MAKE) --no-print-directory equivalence-synth $(REPAIR_VARS)
	$(MAKE) --no-print-directory equivalence-layout $(REPAIR_VARS)

repair-views: repair
	$(MAKE) --no-print-directory views $(REPAIR_VARS)

# The abstract must equal release 1.0's line for line, so that the block
# drops into the chip in its place. The LEF alone is written here.
repair-abstract: repair
	$(MAKE) --no-print-directory $(REPAIR_DIR)/views/$(DESIGN_TOP).lef $(REPAIR_VARS)
	python3 scripts/compare_abstract.py --released $(REPAIR_ABSTRACT) --new $(REPAIR_DIR)/views/$(DESIGN_TOP).lef --strict
	cmp $(REPAIR_ABSTRACT) $(REPAIR_DIR)/views/$(DESIGN_TOP).lef

repair-scan-sim repair-power repair-power-units repair-clock-report repair-xcheck-netlist: repair
	$(MAKE) --no-print-directory $(patsubst repair-%,%,$@) $(REPAIR_VARS)

repair-xcheck: $(REPAIR_LIST)
	$(MAKE) --no-print-directory xcheck $(REPAIR_VARS)

repair-cell-stats: repair-scan-sim
	$(MAKE) --no-print-directory cell-stats $(REPAIR_VARS) CELL_STATS_NETLIST=$(REPAIR_DIR)/scaneq/scan/$(DESIGN_TOP).v

repair-maps: repair
	$(MAKE) --no-print-directory maps $(REPAIR_VARS)

# The routed block with the spare islands marked
$(REPAIR_DIR)/$(DESIGN_TOP)_repair.png: $(REPAIR_PNR)/6_final.odb eco/picture.tcl
	sed -n 's/^ *- \($(REPAIR_SPARE_PREFIX)[^ ]*\) [A-Za-z0-9_]* + .*/\1/p' $(REPAIR_PNR)/6_final.def > $(REPAIR_DIR)/spares.txt
	@test -s $(REPAIR_DIR)/spares.txt || { echo "no spare cells in $(REPAIR_PNR)/6_final.def"; exit 1; }
	PICTURE_DEF=$(REPAIR_PNR)/6_final.def PICTURE_CELLS=$(REPAIR_DIR)/spares.txt PICTURE_PNG=$(abspath $@) PICTURE_AREA="0 0 315.414 157.68" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl > $(REPAIR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REPAIR_DIR)/picture.log; exit 1; }

repair-picture: repair $(REPAIR_DIR)/$(DESIGN_TOP)_repair.png

# Constraints and taps of the placed block, ahead of routing
repair-early: repair-place
	signoff run signoff/pimc_repair.toml --early $(REPAIR_PNR)/2_place.def --out $(REPAIR_DIR)/signoff_early -j $(THREADS)

# Sign-off checks that need only the sources
repair-ci-function: $(REPAIR_LIST)
	signoff run signoff/pimc_repair.toml --only lock,design,bench,coverage,mutants --out $(REPAIR_DIR)/ci/function

# The whole sign-off run and the project's own checks on the block
repair-signoff: repair repair-views
	signoff run signoff/pimc_repair.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(REPAIR_DIR)/signoff
	$(MAKE) --no-print-directory repair-xcheck repair-xcheck-netlist repair-scan-sim repair-equivalence \
	  repair-power repair-power-units repair-clock-report repair-cell-stats repair-check-floorplan \
	  repair-abstract
include repair/stress/stress.mk
