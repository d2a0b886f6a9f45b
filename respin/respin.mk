# ------------------------------------------------------------------
# respin.mk    Release 2.0: re-spin of release 1.2's function from the RTL
# ------------------------------------------------------------------

# The re-spin runs release 1.0's flow and checks, in makes of their own, on
# the twice-patched copies of the RTL and benches that release 1.2's
# sign-off names, in its own folders, with spare cells. Each value that it
# changes in a shared script comes from a variable set here, whose default
# is release 1.0's, so that the released layouts stay bit for bit.

RESPIN_DIR   := $(BUILD)/respin
RESPIN_PNR   := $(RESPIN_DIR)/pnr
RESPIN_SYNTH := $(RECOVERY_DIR)/synth

# The abstract that the re-spin's must equal: the detailed router keeps out
# of its open area with a margin of a track pitch (flow/edge_keepouts.py),
# a routing ECO (respin/edge_eco.tcl) mends what it leaves, and the views
# take its obstructions once every shape of the block lies inside them.
RESPIN_ABSTRACT := views/pimc.lef

# Spare islands on a grid of this pitch in um (block specification,
# section 12.4); release 1.0's flow places none.
RESPIN_SPARE_PITCH  := 25
RESPIN_SPARE_PREFIX := spare_

.PHONY: respin respin-synth respin-place respin-flow-gate respin-check-floorplan respin-equivalence \
        respin-views respin-scan-sim respin-xcheck respin-xcheck-netlist respin-power respin-power-units \
        respin-clock-report respin-cell-stats respin-ci-function respin-early respin-signoff respin-picture \
        respin-maps respin-abstract respin-clock-groups

# The layout build: release 1.0's stages with the re-spin's sources,
# folders and spares
RESPIN_BUILD_VARS = PNR_DIR=$(RESPIN_PNR) SYNTH_DIR=$(RESPIN_SYNTH) RTL_FILELIST=$(RECOVERY_LIST) \
                    SPARE_PITCH=$(RESPIN_SPARE_PITCH) SPARE_PREFIX=$(RESPIN_SPARE_PREFIX) \
                    EDGE_KEEPOUTS_FROM=$(RESPIN_ABSTRACT) EDGE_KEEPOUTS_FLAGS=--around EDGE_ECO=respin/edge_eco.tcl

# The checks: release 1.0's targets on the re-spin's block, with the
# twice-patched benches and release 1.2's full-load case, building nothing
RESPIN_VARS = LAYOUT_FROZEN=1 $(RESPIN_BUILD_VARS) \
              CHECKS_DIR=$(RESPIN_DIR)/checks SCANEQ_DIR=$(RESPIN_DIR)/scaneq POWER_DIR=$(RESPIN_DIR)/power \
              VIEWS_DIR=$(RESPIN_DIR)/views MAPS_DIR=$(RESPIN_DIR)/maps ABSTRACT_OBSTRUCTIONS_OF=$(RESPIN_ABSTRACT) \
              XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(RECOVERY_DIR)/tb/pimc_xcheck_tb.sv" \
              BENCH_SOURCES="$(BENCH_MODELS) $(RECOVERY_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------

# The re-spin's netlist is release 1.2's reference synthesis: the release's
# script, with its options, on the twice-patched copy.
respin-synth: recovery-synth

respin-place: $(RECOVERY_LIST) respin-synth
	$(MAKE) --no-print-directory $(RESPIN_PNR)/2_place.odb $(RESPIN_BUILD_VARS)

respin: $(RECOVERY_LIST) respin-synth
	$(MAKE) --no-print-directory final $(RESPIN_BUILD_VARS)

endif

# ------------------------------------------------------------------
# Checks of the re-spin block
# ------------------------------------------------------------------

respin-flow-gate: respin
	python3 scripts/check_flow.py --reports $(RESPIN_PNR)/reports

respin-check-floorplan: respin
	python3 scripts/check_floorplan.py --def $(RESPIN_PNR)/6_final.def \
	  --floorplan-def $(RESPIN_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --spare-prefix $(RESPIN_SPARE_PREFIX)

# The synthesis against the twice-patched RTL, then the routed netlist
# against the same RTL with the synthesis's hints, as for release 1.0
respin-equivalence: respin
	$(MAKE) --no-print-directory equivalence-synth $(RESPIN_VARS)
	$(MAKE) --no-print-directory equivalence-layout $(RESPIN_VARS)

respin-views: respin
	$(MAKE) --no-print-directory views $(RESPIN_VARS)

# The abstract must equal release 1.0's, so that it drops in: every line is
# compared, the obstructions included. The LEF alone is written, so that CI
# catches a change upstream of the edge routing ECO without the Liberty
# views.
respin-abstract: respin
	$(MAKE) --no-print-directory $(RESPIN_DIR)/views/$(DESIGN_TOP).lef $(RESPIN_VARS)
	python3 scripts/compare_abstract.py --released $(RESPIN_ABSTRACT) --new $(RESPIN_DIR)/views/$(DESIGN_TOP).lef --strict
	cmp $(RESPIN_ABSTRACT) $(RESPIN_DIR)/views/$(DESIGN_TOP).lef

respin-scan-sim respin-power respin-power-units respin-clock-report respin-xcheck-netlist: respin
	$(MAKE) --no-print-directory $(patsubst respin-%,%,$@) $(RESPIN_VARS)

respin-xcheck: $(RECOVERY_LIST)
	$(MAKE) --no-print-directory xcheck $(RESPIN_VARS)

respin-cell-stats: respin-scan-sim
	$(MAKE) --no-print-directory cell-stats $(RESPIN_VARS) CELL_STATS_NETLIST=$(RESPIN_DIR)/scaneq/scan/$(DESIGN_TOP).v

respin-maps: respin
	$(MAKE) --no-print-directory maps $(RESPIN_VARS)

# The routed block with the spare islands marked
$(RESPIN_DIR)/$(DESIGN_TOP)_respin.png: $(RESPIN_PNR)/6_final.odb eco/picture.tcl
	sed -n 's/^ *- \($(RESPIN_SPARE_PREFIX)[^ ]*\) [A-Za-z0-9_]* + .*/\1/p' $(RESPIN_PNR)/6_final.def > $(RESPIN_DIR)/spares.txt
	@test -s $(RESPIN_DIR)/spares.txt || { echo "no spare cells in $(RESPIN_PNR)/6_final.def"; exit 1; }
	PICTURE_DEF=$(RESPIN_PNR)/6_final.def PICTURE_CELLS=$(RESPIN_DIR)/spares.txt PICTURE_PNG=$(abspath $@) PICTURE_AREA="0 0 315.414 157.68" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl > $(RESPIN_DIR)/picture.log 2>&1 \
	  || { tail -20 $(RESPIN_DIR)/picture.log; exit 1; }

respin-picture: respin $(RESPIN_DIR)/$(DESIGN_TOP)_respin.png

# Constraints and taps of the placed block, ahead of routing
respin-early: respin-place
	signoff run signoff/pimc_respin.toml --early $(RESPIN_PNR)/2_place.def --out $(RESPIN_DIR)/signoff_early -j $(THREADS)

# Sign-off checks that need only the sources
respin-ci-function: $(RECOVERY_LIST)
	signoff run signoff/pimc_respin.toml --only lock,design,bench,coverage,mutants --out $(RESPIN_DIR)/ci/function

# The whole sign-off run of the re-spin and the project's own checks on its block
respin-signoff: respin respin-views
	signoff run signoff/pimc_respin.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(RESPIN_DIR)/signoff
	$(MAKE) --no-print-directory respin-xcheck respin-xcheck-netlist respin-scan-sim respin-equivalence \
	  respin-power respin-power-units respin-clock-report respin-cell-stats respin-check-floorplan \
	  respin-abstract

# Clock arrival of every register at the slow corner, by group, for
# releases 1.0, 1.2 and 2.0
RESPIN_CLOCK_RELEASES := 1.0:$(RELEASE_PNR) 1.2:$(RECOVERY_PNR) 2.0:$(RESPIN_PNR)

respin-clock-groups: respin
	@mkdir -p $(RESPIN_DIR)/clocks
	@for entry in $(RESPIN_CLOCK_RELEASES); do \
	  release=$${entry%%:*}; folder=$${entry#*:}; \
	  CLOCK_CORNER=slow CLOCK_ODB=$$folder/6_final.odb CLOCK_SDC=$(SYNTH_SDC) CLOCK_OUT=$(RESPIN_DIR)/clocks/arrivals_$$release.tsv \
	    $(POWER_LAYOUT) scripts/clock_arrivals.tcl > $(RESPIN_DIR)/clocks/arrivals_$$release.log 2>&1 \
	    || { tail -5 $(RESPIN_DIR)/clocks/arrivals_$$release.log; exit 1; }; \
	done
	python3 scripts/clock_groups.py $(foreach entry,$(RESPIN_CLOCK_RELEASES),$(RESPIN_DIR)/clocks/arrivals_$(firstword $(subst :, ,$(entry))).tsv) \
	  --table $(RESPIN_DIR)/clocks/groups.txt
	@cat $(RESPIN_DIR)/clocks/groups.txt
