# ------------------------------------------------------------------
# metal.mk    Release 2.1: first metal-only ECO on the spares of release 2.0
# ------------------------------------------------------------------

# Release 2.1 rewires spare cells of release 2.0's routed block, so that a
# revision of the chip takes it by new metal and via masks alone (block
# specification, section 12.4). The RTL is release 2.0's twice-patched copy
# with one more patch; rtl/ and release 2.0's copies stay as they are.

METAL_DIR     := $(BUILD)/metal
METAL_PNR     := $(METAL_DIR)/pnr
METAL_PATCHES := $(RECOVERY_PATCHES) eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_LIST    := $(METAL_DIR)/rtl.f
METAL_SYNTH   := $(METAL_DIR)/synth/$(DESIGN_TOP).v

.PHONY: metal-sources metal-synth metal metal-groute metal-flow-gate metal-check-floorplan metal-equivalence \
        metal-views metal-abstract metal-scan-sim metal-xcheck metal-xcheck-netlist metal-power metal-power-units \
        metal-clock-report metal-cell-stats metal-ci-function metal-signoff metal-picture metal-paths

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Thrice-patched copies
# ------------------------------------------------------------------

$(METAL_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(METAL_PATCHES),)

$(METAL_LIST): $(METAL_DIR)/sources.stamp
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb $(METAL_DIR)/model
	cp -r rtl tb model $(METAL_DIR)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(METAL_DIR)/rtl/|' $(METAL_DIR)/rtl/files.f > $@

metal-sources: $(METAL_LIST)

# The whole thrice-patched RTL by the release's own synthesis script: the
# reference of the equivalence proof
metal-synth: $(METAL_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILELIST=$(METAL_LIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO rewires spares of release 2.0's routed database and reroutes the
# touched nets inside release 1.0's edge keep-outs. It stops at global
# route when a new path fails there. The final stage then checks it.
METAL_START := $(RESPIN_PNR)/6_final.odb

$(METAL_PNR)/eco.stamp: $(METAL_START) FORCE
	$(call stamp,$(METAL_START) $(RESPIN_PNR)/scan_chains.txt $(RESPIN_PNR)/edge_keepouts.txt eco/metal/metal.tcl \
	  $(FLOW_COMMON) $(FLOW_SDCS),$(LAYOUT_VARS))

$(METAL_PNR)/plan.tcl: $(RESPIN_PNR)/plan.tcl
	@mkdir -p $(METAL_PNR)
	cp $(RESPIN_PNR)/plan.tcl $(RESPIN_PNR)/plan.json $(METAL_PNR)/
	cp $(RESPIN_PNR)/scan_chains.txt $(METAL_PNR)/scan_chains_start.txt

$(METAL_PNR)/eco_2_route.odb: $(METAL_PNR)/eco.stamp $(METAL_PNR)/plan.tcl
	@mkdir -p $(METAL_PNR)/reports
	PNR_DIR=$(METAL_PNR) PNR_REPORTS=$(METAL_PNR)/reports STAGE=eco_2_route STAGE_INPUT=$(METAL_START) \
	  SPARE_PREFIX=$(RESPIN_SPARE_PREFIX) EDGE_KEEPOUTS=$(RESPIN_PNR)/edge_keepouts.txt \
	  $(RUN_LAYOUT) eco/metal/metal.tcl > $(METAL_PNR)/eco.log 2>&1 || { tail -40 $(METAL_PNR)/eco.log; exit 1; }

# The edit and global route alone, with the new paths' timing
metal-groute: $(METAL_PNR)/eco.stamp $(METAL_PNR)/plan.tcl
	@mkdir -p $(METAL_PNR)/reports
	PNR_DIR=$(METAL_PNR) PNR_REPORTS=$(METAL_PNR)/reports STAGE=eco_1_groute STAGE_INPUT=$(METAL_START) \
	  SPARE_PREFIX=$(RESPIN_SPARE_PREFIX) EDGE_KEEPOUTS=$(RESPIN_PNR)/edge_keepouts.txt METAL_GROUTE_ONLY=1 \
	  $(RUN_LAYOUT) eco/metal/metal.tcl > $(METAL_PNR)/eco_groute.log 2>&1 || { tail -40 $(METAL_PNR)/eco_groute.log; exit 1; }
	@cat $(METAL_PNR)/reports/eco_1_groute_summary.rpt

$(METAL_PNR)/6_final.odb: $(METAL_PNR)/eco_2_route.odb flow/final.tcl
	PNR_DIR=$(METAL_PNR) PNR_REPORTS=$(METAL_PNR)/reports STAGE=6_final STAGE_INPUT=$(METAL_PNR)/eco_2_route.odb \
	  $(RUN_LAYOUT) flow/final.tcl > $(METAL_PNR)/6_final.log 2>&1 || { tail -40 $(METAL_PNR)/6_final.log; exit 1; }

$(METAL_PNR)/6_final.gds: $(METAL_PNR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(METAL_PNR)/6_final.def -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@ \
	  > $(METAL_PNR)/merge.log 2>&1 || { tail -20 $(METAL_PNR)/merge.log; exit 1; }

metal: $(METAL_PNR)/6_final.gds

endif

# ------------------------------------------------------------------
# Checks of the metal-only block
# ------------------------------------------------------------------

# Release 1.0's targets, run in makes of their own on this block with the
# thrice-patched benches and release 1.2's full-load case, building nothing
METAL_USED_SPARES := $(METAL_PNR)/used_spares.json
METAL_VARS = LAYOUT_FROZEN=1 PNR_DIR=$(METAL_PNR) SYNTH_DIR=$(METAL_DIR)/synth RTL_FILELIST=$(METAL_LIST) \
             SPARE_PREFIX=$(RESPIN_SPARE_PREFIX) USED_SPARES=$(METAL_USED_SPARES) \
             CHECKS_DIR=$(METAL_DIR)/checks SCANEQ_DIR=$(METAL_DIR)/scaneq POWER_DIR=$(METAL_DIR)/power \
             VIEWS_DIR=$(METAL_DIR)/views MAPS_DIR=$(METAL_DIR)/maps ABSTRACT_OBSTRUCTIONS_OF=$(RESPIN_ABSTRACT) \
             XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(METAL_DIR)/tb/pimc_xcheck_tb.sv" \
             BENCH_SOURCES="$(BENCH_MODELS) $(METAL_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

metal-flow-gate: metal
	python3 scripts/check_flow.py --reports $(METAL_PNR)/reports --design pimc-metal

metal-check-floorplan: metal
	python3 scripts/check_floorplan.py --def $(METAL_PNR)/6_final.def \
	  --floorplan-def $(RESPIN_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --spare-prefix $(RESPIN_SPARE_PREFIX) --used-spares $(METAL_USED_SPARES)

# The routed netlist against the release's synthesis of the thrice-patched
# RTL, proved against that RTL first, as for release 1.2
metal-equivalence: metal metal-synth
	$(MAKE) --no-print-directory equivalence-synth $(METAL_VARS)
	$(MAKE) --no-print-directory equivalence-layout $(METAL_VARS) EQ_GOLDEN=$(METAL_SYNTH) EQ_LAYOUT_HINTS=""

metal-views: metal
	$(MAKE) --no-print-directory views $(METAL_VARS)

# The abstract must still equal release 1.0's, every line included. The
# LEF alone is written, so that CI catches a wire past the edge keep-outs
# without the Liberty views.
metal-abstract: metal
	$(MAKE) --no-print-directory $(METAL_DIR)/views/$(DESIGN_TOP).lef $(METAL_VARS)
	python3 scripts/compare_abstract.py --released $(RESPIN_ABSTRACT) --new $(METAL_DIR)/views/$(DESIGN_TOP).lef --strict
	cmp $(RESPIN_ABSTRACT) $(METAL_DIR)/views/$(DESIGN_TOP).lef

metal-scan-sim metal-power metal-power-units metal-clock-report metal-xcheck-netlist: metal
	$(MAKE) --no-print-directory $(patsubst metal-%,%,$@) $(METAL_VARS)

metal-xcheck: $(METAL_LIST)
	$(MAKE) --no-print-directory xcheck $(METAL_VARS)

metal-cell-stats: metal-scan-sim
	$(MAKE) --no-print-directory cell-stats $(METAL_VARS) CELL_STATS_NETLIST=$(METAL_DIR)/scaneq/scan/$(DESIGN_TOP).v

# The used spares and the nets of the change on the routed block, between
# the two islands
$(METAL_DIR)/$(DESIGN_TOP)_metal.png: $(METAL_PNR)/6_final.odb eco/picture.tcl
	python3 -c "import json, sys; print('\\n'.join(s['instance'] for s in json.load(open(sys.argv[1]))['spares']))" \
	  $(METAL_USED_SPARES) > $(METAL_DIR)/used_spares.txt
	PICTURE_DEF=$(METAL_PNR)/6_final.def PICTURE_CELLS=$(METAL_DIR)/used_spares.txt PICTURE_PNG=$(abspath $@) \
	  PICTURE_NETS=$(METAL_PNR)/touched_nets.txt PICTURE_AREA="40 20 190 70" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl \
	  > $(METAL_DIR)/picture.log 2>&1 || { tail -20 $(METAL_DIR)/picture.log; exit 1; }

metal-picture: metal $(METAL_DIR)/$(DESIGN_TOP)_metal.png

# Sign-off checks that need only the sources
metal-ci-function: $(METAL_LIST)
	signoff run signoff/pimc_metal.toml --only lock,design,bench,coverage,mutants --out $(METAL_DIR)/ci/function

# The whole sign-off run of the metal-only block and the project's own
# checks on it. The own checks run whatever the verdict, since the block
# has an open item, and the target then fails with the sign-off command.
metal-signoff: metal metal-synth metal-views
	status=0; signoff run signoff/pimc_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(METAL_DIR)/signoff || status=$$?; \
	$(MAKE) --no-print-directory metal-xcheck metal-xcheck-netlist metal-scan-sim metal-equivalence \
	  metal-power metal-power-units metal-clock-report metal-cell-stats metal-check-floorplan metal-abstract \
	  metal-flow-gate || exit 1; \
	exit $$status
