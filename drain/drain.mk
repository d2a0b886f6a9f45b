# ------------------------------------------------------------------
# drain.mk    Release 3.1: re-spin with the core reset drain repaired
# ------------------------------------------------------------------

# Release 3.1 is release 3.0's function with the command FIFO's drain
# after a core reset repaired (block specification, section 14), built
# afresh from the RTL through release 3.0's flow: release 1.0's outline,
# pins and abstract, and spare islands for later metal-only changes.

DRAIN_DIR     := $(BUILD)/drain
DRAIN_PNR     := $(DRAIN_DIR)/pnr
DRAIN_SYNTH   := $(DRAIN_DIR)/synth
DRAIN_LIST    := $(DRAIN_DIR)/rtl.f
DRAIN_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch \
                  eco/recovery/rtl.patch eco/recovery/tb.patch eco/recovery/model.patch \
                  repair/rtl.patch repair/tb.patch drain/rtl.patch $(wildcard drain/tb.patch)

# Synthesis plans the core clock's operators against a looser period here
# than for release 2.0, and maps them back to 678 ps with many more small
# cells; the higher effort plans them again (block specification, section
# 15.2).
DRAIN_SYNTH_EFFORT := high

# The abstract that the block's must equal, and the spare islands, as for
# release 2.0 (block specification, sections 12.2 and 12.3)
DRAIN_ABSTRACT     := views/pimc.lef
DRAIN_SPARE_PITCH  := 25
DRAIN_SPARE_PREFIX := spare_

.PHONY: drain drain-sources drain-base-sources drain-synth drain-place drain-groute drain-flow-gate drain-check-floorplan \
        drain-equivalence drain-views drain-abstract drain-scan-sim drain-xcheck drain-xcheck-netlist \
        drain-power drain-power-units drain-clock-report drain-cell-stats drain-maps drain-picture \
        drain-early drain-ci-function drain-signoff

# Global routing repairs hold ahead of setup: otherwise its setup repair is
# taken back whole, for costing hold at the SRAM write-data inputs.
DRAIN_GROUTE_HOLD_FIRST := 1

# The layout build: release 1.0's stages with the repaired sources, own
# folders, spares and the hold repair ahead of setup
DRAIN_BUILD_VARS = PNR_DIR=$(DRAIN_PNR) SYNTH_DIR=$(DRAIN_SYNTH) RTL_FILELIST=$(DRAIN_LIST) SYNTH_EFFORT=$(DRAIN_SYNTH_EFFORT) \
                    SPARE_PITCH=$(DRAIN_SPARE_PITCH) SPARE_PREFIX=$(DRAIN_SPARE_PREFIX) GROUTE_HOLD_FIRST=$(DRAIN_GROUTE_HOLD_FIRST) \
                    EDGE_KEEPOUTS_FROM=$(DRAIN_ABSTRACT) EDGE_KEEPOUTS_FLAGS=--around EDGE_ECO=$(wildcard drain/edge_eco.tcl) \
                    CLOCK_ECO=$(wildcard drain/clock_eco.tcl)

# The checks: release 1.0's targets on the block, with the repaired
# benches and release 1.2's full-load case, building nothing
DRAIN_VARS = LAYOUT_FROZEN=1 $(DRAIN_BUILD_VARS) \
              CHECKS_DIR=$(DRAIN_DIR)/checks SCANEQ_DIR=$(DRAIN_DIR)/scaneq POWER_DIR=$(DRAIN_DIR)/power \
              VIEWS_DIR=$(DRAIN_DIR)/views MAPS_DIR=$(DRAIN_DIR)/maps ABSTRACT_OBSTRUCTIONS_OF=$(DRAIN_ABSTRACT) \
              XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(DRAIN_DIR)/tb/pimc_xcheck_tb.sv" \
              BENCH_SOURCES="$(BENCH_MODELS) $(DRAIN_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------

# Release 1.1's and 1.2's patches, then release 3.0's repair and the
# drain repair, each exactly
$(DRAIN_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(DRAIN_PATCHES),)

$(DRAIN_LIST): $(DRAIN_DIR)/sources.stamp
	rm -rf $(DRAIN_DIR)/rtl $(DRAIN_DIR)/tb $(DRAIN_DIR)/model
	cp -r rtl tb model $(DRAIN_DIR)/
	for patch in $(DRAIN_PATCHES); do \
	  patch -d $(DRAIN_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(DRAIN_DIR)/rtl/|' $(DRAIN_DIR)/rtl/files.f > $@

drain-sources: $(DRAIN_LIST)

# Release 3.0's RTL with release 3.1's benches, on which the drain
# repair's bench tests must fail
DRAIN_BASE_DIR     := $(DRAIN_DIR)/base
DRAIN_BASE_PATCHES := $(filter-out drain/rtl.patch,$(DRAIN_PATCHES))

$(DRAIN_BASE_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(DRAIN_BASE_PATCHES),)

$(DRAIN_BASE_DIR)/rtl.f: $(DRAIN_BASE_DIR)/sources.stamp
	rm -rf $(DRAIN_BASE_DIR)/rtl $(DRAIN_BASE_DIR)/tb $(DRAIN_BASE_DIR)/model
	cp -r rtl tb model $(DRAIN_BASE_DIR)/
	for patch in $(DRAIN_BASE_PATCHES); do \
	  patch -d $(DRAIN_BASE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(DRAIN_BASE_DIR)/rtl/|' $(DRAIN_BASE_DIR)/rtl/files.f > $@

drain-base-sources: $(DRAIN_BASE_DIR)/rtl.f

# ------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------

drain-synth: $(DRAIN_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DRAIN_SYNTH) RTL_FILELIST=$(DRAIN_LIST) SYNTH_EFFORT=$(DRAIN_SYNTH_EFFORT)

drain-place: drain-synth
	$(MAKE) --no-print-directory $(DRAIN_PNR)/2_place.odb $(DRAIN_BUILD_VARS)

drain-groute: drain-synth
	$(MAKE) --no-print-directory $(DRAIN_PNR)/4_groute.odb $(DRAIN_BUILD_VARS)

drain: drain-synth
	$(MAKE) --no-print-directory final $(DRAIN_BUILD_VARS)

endif

# ------------------------------------------------------------------
# Checks of the block
# ------------------------------------------------------------------

drain-flow-gate: drain
	python3 scripts/check_flow.py --reports $(DRAIN_PNR)/reports --design pimc-drain

drain-check-floorplan: drain
	python3 scripts/check_floorplan.py --def $(DRAIN_PNR)/6_final.def \
	  --floorplan-def $(DRAIN_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --spare-prefix $(DRAIN_SPARE_PREFIX)

# The synthesis against the repaired RTL, then the routed netlist against
# the same RTL with the synthesis's hints
drain-equivalence: drain
	$(MAKE) --no-print-directory equivalence-synth $(DRAIN_VARS)
	$(MAKE) --no-print-directory equivalence-layout $(DRAIN_VARS)

drain-views: drain
	$(MAKE) --no-print-directory views $(DRAIN_VARS)

# The abstract must equal release 1.0's line for line, so that the block
# drops into the chip in its place. The LEF alone is written here.
drain-abstract: drain
	$(MAKE) --no-print-directory $(DRAIN_DIR)/views/$(DESIGN_TOP).lef $(DRAIN_VARS)
	python3 scripts/compare_abstract.py --released $(DRAIN_ABSTRACT) --new $(DRAIN_DIR)/views/$(DESIGN_TOP).lef --strict
	cmp $(DRAIN_ABSTRACT) $(DRAIN_DIR)/views/$(DESIGN_TOP).lef

drain-scan-sim drain-power drain-power-units drain-clock-report drain-xcheck-netlist: drain
	$(MAKE) --no-print-directory $(patsubst drain-%,%,$@) $(DRAIN_VARS)

drain-xcheck: $(DRAIN_LIST)
	$(MAKE) --no-print-directory xcheck $(DRAIN_VARS)

drain-cell-stats: drain-scan-sim
	$(MAKE) --no-print-directory cell-stats $(DRAIN_VARS) CELL_STATS_NETLIST=$(DRAIN_DIR)/scaneq/scan/$(DESIGN_TOP).v

drain-maps: drain
	$(MAKE) --no-print-directory maps $(DRAIN_VARS)

# The routed block with the spare islands marked
$(DRAIN_DIR)/$(DESIGN_TOP)_drain.png: $(DRAIN_PNR)/6_final.odb eco/picture.tcl
	sed -n 's/^ *- \($(DRAIN_SPARE_PREFIX)[^ ]*\) [A-Za-z0-9_]* + .*/\1/p' $(DRAIN_PNR)/6_final.def > $(DRAIN_DIR)/spares.txt
	@test -s $(DRAIN_DIR)/spares.txt || { echo "no spare cells in $(DRAIN_PNR)/6_final.def"; exit 1; }
	PICTURE_DEF=$(DRAIN_PNR)/6_final.def PICTURE_CELLS=$(DRAIN_DIR)/spares.txt PICTURE_PNG=$(abspath $@) PICTURE_AREA="0 0 315.414 157.68" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl > $(DRAIN_DIR)/picture.log 2>&1 \
	  || { tail -20 $(DRAIN_DIR)/picture.log; exit 1; }

drain-picture: drain $(DRAIN_DIR)/$(DESIGN_TOP)_drain.png

# Constraints and taps of the placed block, ahead of routing
drain-early: drain-place
	signoff run signoff/pimc_drain.toml --early $(DRAIN_PNR)/2_place.def --out $(DRAIN_DIR)/signoff_early -j $(THREADS)

# Sign-off checks that need only the sources
drain-ci-function: $(DRAIN_LIST)
	signoff run signoff/pimc_drain.toml --only lock,design,bench,coverage,mutants --out $(DRAIN_DIR)/ci/function

# The whole sign-off run and the project's own checks on the block
drain-signoff: drain drain-views
	signoff run signoff/pimc_drain.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(DRAIN_DIR)/signoff
	$(MAKE) --no-print-directory drain-xcheck drain-xcheck-netlist drain-scan-sim drain-equivalence \
	  drain-power drain-power-units drain-clock-report drain-cell-stats drain-check-floorplan \
	  drain-abstract

# Reset stress of the configuration unit
include repair/stress/stress.mk
