# ------------------------------------------------------------------
# eco.mk    Release 1.1: saturation counter ECO on the release layout
# ------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_PNR     := $(ECO_DIR)/pnr
RELEASE_PNR := $(BUILD)/pnr
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_LIST    := $(ECO_DIR)/rtl.f
ECO_SYNTH   := $(ECO_DIR)/synth/$(DESIGN_TOP).v
ECO_LOGIC   := $(ECO_DIR)/logic/pimc_eco.v
ECO_CELLS   := $(ECO_DIR)/logic/pimc_eco.tcl
ECO_SOURCES  = $(ECO_DIR)/rtl/pimc_clock_gate.sv $(ECO_DIR)/rtl/pimc_sat_counters.sv eco/pimc_eco.sv

.PHONY: eco-sources eco-synth eco eco-final eco-flow-gate eco-check-floorplan eco-equivalence eco-views \
        eco-scan-sim eco-xcheck eco-xcheck-netlist eco-power eco-clock-report eco-cell-stats eco-signoff \
        eco-ci-function eco-picture eco-paths eco-power-units eco-mutant-proofs eco-mutant-proof

# The checks of the ECO block run the release's targets in a make of their
# own with LAYOUT_FROZEN=1, which builds nothing here.
ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------

# The copies are made anew whenever a source or a patch changes, and a
# patch that does not apply exactly stops the build.
$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(ECO_PATCHES),)

$(ECO_LIST): $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model
	cp -r rtl tb model $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f > $@

eco-sources: $(ECO_LIST)

# ------------------------------------------------------------------
# Reference synthesis and the ECO logic alone
# ------------------------------------------------------------------

# The whole patched RTL by the release's own synthesis script: the
# reference of the equivalence proofs. The release's rule makes it, in a
# make of its own with the ECO's folder and file list.
eco-synth: $(ECO_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILELIST=$(ECO_LIST)

$(ECO_DIR)/logic/synth.stamp: $(ECO_LIST) FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_SYNTH_SCRIPT) eco/pimc_eco.sdc,"$(SYNTH_VERSION)" "$(DONT_USE_CELLS)" $(LIB_SLOW))

$(ECO_LOGIC): $(ECO_DIR)/logic/synth.stamp
	$(call eco_synthesize,pimc_eco,$(ECO_SOURCES),eco/pimc_eco.sdc,$@)

$(ECO_CELLS): $(ECO_LOGIC) eco-synth eco/patch.py
	python3 eco/patch.py --netlist $(ECO_LOGIC) --reference $(ECO_SYNTH) --out $@

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO edits the release's routed database, places, routes and repairs
# the new logic, and fills. The release's final stage then checks it.
$(ECO_PNR)/eco.stamp: $(RELEASE_PNR)/6_final.odb $(ECO_CELLS) FORCE
	$(call stamp,$(RELEASE_PNR)/6_final.odb $(RELEASE_PNR)/scan_chains.txt $(ECO_CELLS) eco/eco.tcl tools/eco.tcl $(FLOW_COMMON) $(FLOW_SDCS),$(LAYOUT_VARS))

$(ECO_PNR)/eco_4_fill.odb: $(ECO_PNR)/eco.stamp
	@mkdir -p $(ECO_PNR)/reports
	PNR_DIR=$(ECO_PNR) PNR_REPORTS=$(ECO_PNR)/reports STAGE=eco_4_fill STAGE_INPUT=$(RELEASE_PNR)/6_final.odb \
	  ECO_CELLS=$(ECO_CELLS) ECO_CHAINS=$(RELEASE_PNR)/scan_chains.txt \
	  $(RUN_LAYOUT) eco/eco.tcl > $(ECO_PNR)/eco.log 2>&1 || { tail -40 $(ECO_PNR)/eco.log; exit 1; }

$(ECO_PNR)/plan.tcl: $(RELEASE_PNR)/plan.tcl
	@mkdir -p $(ECO_PNR)
	cp $(RELEASE_PNR)/plan.tcl $(RELEASE_PNR)/plan.json $(ECO_PNR)/

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/eco_4_fill.odb $(ECO_PNR)/plan.tcl flow/final.tcl
	PNR_DIR=$(ECO_PNR) PNR_REPORTS=$(ECO_PNR)/reports STAGE=6_final STAGE_INPUT=$(ECO_PNR)/eco_4_fill.odb \
	  $(RUN_LAYOUT) flow/final.tcl > $(ECO_PNR)/6_final.log 2>&1 || { tail -40 $(ECO_PNR)/6_final.log; exit 1; }

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(ECO_PNR)/6_final.def -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@ \
	  > $(ECO_PNR)/merge.log 2>&1 || { tail -20 $(ECO_PNR)/merge.log; exit 1; }

eco: $(ECO_PNR)/6_final.gds
eco-final: eco

# ------------------------------------------------------------------
# Checks of the ECO block, by the release's own rules
# ------------------------------------------------------------------

# Each runs the release's target on the ECO's folders, with the patched
# copies of the RTL and benches. The ECO's full-load case is the workload
# with clipped samples, so that the counters count in its power figure.
ECO_VARS = LAYOUT_FROZEN=1 PNR_DIR=$(ECO_PNR) SYNTH_DIR=$(ECO_DIR)/synth RTL_FILELIST=$(ECO_LIST) \
           CHECKS_DIR=$(ECO_DIR)/checks SCANEQ_DIR=$(ECO_DIR)/scaneq POWER_DIR=$(ECO_DIR)/power \
           VIEWS_DIR=$(ECO_DIR)/views MAPS_DIR=$(ECO_DIR)/maps \
           XCHECK_SOURCES="$(foreach macro,$(MACROS),sim/$(macro).sv) $(ECO_DIR)/tb/pimc_xcheck_tb.sv" \
           BENCH_SOURCES="$(BENCH_MODELS) $(ECO_DIR)/tb/pimc_tb.sv" POWER_FULL=workload_clipped

eco-flow-gate: eco
	python3 scripts/check_flow.py --reports $(ECO_PNR)/reports

eco-check-floorplan: eco
	python3 scripts/check_floorplan.py --def $(ECO_PNR)/6_final.def \
	  --floorplan-def $(RELEASE_PNR)/1_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

eco-equivalence: eco eco-synth
	$(MAKE) --no-print-directory equivalence-layout $(ECO_VARS)

eco-views: eco
	$(MAKE) --no-print-directory views $(ECO_VARS)

eco-scan-sim eco-xcheck eco-xcheck-netlist eco-power eco-power-units eco-clock-report: eco
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_VARS)

# The routed block with the ECO's cells marked
$(ECO_DIR)/$(DESIGN_TOP)_eco.png: $(ECO_PNR)/6_final.odb eco/picture.tcl
	PICTURE_DEF=$(ECO_PNR)/6_final.def PICTURE_CELLS=$(ECO_PNR)/eco_added.txt PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

eco-picture: $(ECO_DIR)/$(DESIGN_TOP)_eco.png

# Worst paths through the new logic and the RX path, before and after
eco-paths: eco
	PNR_DIR=$(RELEASE_PNR) PNR_REPORTS=$(ECO_DIR)/paths STAGE=paths STAGE_INPUT=$(RELEASE_PNR)/6_final.odb \
	  PATHS_OUT=$(ECO_DIR)/paths_release.tsv $(RUN_LAYOUT) eco/paths.tcl > $(ECO_DIR)/paths_release.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/paths_release.log; exit 1; }
	PNR_DIR=$(ECO_PNR) PNR_REPORTS=$(ECO_DIR)/paths STAGE=paths STAGE_INPUT=$(ECO_PNR)/6_final.odb \
	  PATHS_OUT=$(ECO_DIR)/paths_eco.tsv $(RUN_LAYOUT) eco/paths.tcl > $(ECO_DIR)/paths_eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/paths_eco.log; exit 1; }
	awk -F'\t' -v OFS='\t' 'NR == FNR { before[$$1 FS $$2 FS $$3] = $$4; next } \
	  { key = $$1 FS $$2 FS $$3; print $$1, $$2, $$3, (key in before ? before[key] : "-"), $$4, $$5 }' \
	  $(ECO_DIR)/paths_release.tsv $(ECO_DIR)/paths_eco.tsv | tee $(ECO_DIR)/paths.tsv

eco-cell-stats: eco-scan-sim
	$(MAKE) --no-print-directory cell-stats $(ECO_VARS) CELL_STATS_NETLIST=$(ECO_DIR)/scaneq/scan/$(DESIGN_TOP).v

# ------------------------------------------------------------------
# Surviving mutants of the ECO
# ------------------------------------------------------------------

# Each patch in ECO_MUTANTS changes one statement of the patched parser or
# register file. The mutated pair must give the outputs of the original
# pair from reset, for every input. The pair is taken together because
# each mutant is masked only by the other module's handshake. The
# equivalence checker is tried first, from a reset of two cycles with
# registers free. It takes no assumption on inputs after that reset, so it
# refutes mutant 106 with a one-cycle core reset, which the reset
# synchronizer never gives. Such a mutant goes to a sequential proof by the
# formal tool with that assumption (at least two edges per reset, as the
# synchronizer releases), in prove mode by signal correspondence and PDR.
# Only a completed proof passes. A mutant that the formal tool refutes, or
# leaves undecided within PROOF_TIMEOUT_S, fails the target. The patch
# control.patch changes an output and must fail.
ECO_MUTANTS    ?= 20 106
ECO_MUTANT_DIR := $(ECO_DIR)/mutant_proofs
ECO_MUTANT_SOURCES = pimc_pkg.sv pimc_clock_gate.sv pimc_sat_counters.sv pimc_cfg_parser_mutant.sv \
                     pimc_cfg_registers_mutant.sv pimc_cfg_core_mutant.sv
ECO_MUTANT_RTL     = pimc_pkg.sv pimc_clock_gate.sv pimc_sat_counters.sv pimc_cfg_parser.sv \
                     pimc_cfg_registers.sv pimc_cfg_core.sv
PROOF_TIMEOUT_S ?= 1800

eco-mutant-proofs: $(ECO_LIST)
	@mkdir -p $(ECO_MUTANT_DIR)
	@for mutant in $(ECO_MUTANTS); do \
	  $(MAKE) --no-print-directory eco-mutant-proof MUTANT=$$mutant > $(ECO_MUTANT_DIR)/$$mutant.log 2>&1; \
	  status=$$?; grep '^mutant' $(ECO_MUTANT_DIR)/$$mutant.log; \
	  test $$status -eq 0 || { echo "mutant $$mutant: NOT PROVED, see $(ECO_MUTANT_DIR)/$$mutant.log"; failed=1; }; \
	done; test -z "$$failed"

MUTANT_DIR = $(ECO_MUTANT_DIR)/$(MUTANT)
MUTANT_EQ_VARS = EQ_NETLIST_TOP=pimc_cfg_core_mutant EQ_CLOCKS=clk EQ_RESET=core_reset=1 EQ_RESET_CYCLES=2 \
                 EQ_CONSTANTS=scan_en=0 EQ_THREADS=$(THREADS)

# The mutant's netlist is first proved equal to its own RTL, then compared
# with the original pair.
eco-mutant-proof: $(ECO_LIST)
	@mkdir -p $(ECO_MUTANT_DIR)
	eco/mutants/prepare.sh eco/mutants/$(MUTANT).patch $(ECO_DIR) $(MUTANT_DIR)
	$(call eco_synthesize,pimc_cfg_core_mutant,$(addprefix $(MUTANT_DIR)/,$(ECO_MUTANT_SOURCES)),eco/mutants/pimc_cfg_core.sdc,$(MUTANT_DIR)/netlist/pimc_cfg_core_mutant.v)
	EQ_TOP=pimc_cfg_core_mutant $(MUTANT_EQ_VARS) $(EQ_RESET_RUN) $(MUTANT_DIR)/netlist/pimc_cfg_core_mutant.v \
	  $(MUTANT_DIR)/synthesis $(addprefix $(MUTANT_DIR)/,$(ECO_MUTANT_SOURCES))
	if EQ_TOP=pimc_cfg_core $(MUTANT_EQ_VARS) $(EQ_RESET_RUN) $(MUTANT_DIR)/netlist/pimc_cfg_core_mutant.v \
	     $(MUTANT_DIR)/equivalence $(addprefix $(MUTANT_DIR)/,$(ECO_MUTANT_RTL)); then \
	  echo "mutant $(MUTANT): PROVED by the equivalence checker"; \
	else \
	  cd $(MUTANT_DIR) && timeout $(PROOF_TIMEOUT_S) sby -f proof.sby > proof.log 2>&1; \
	  grep -E "summary: (engine|  failed)|DONE" proof.log | sed 's/^SBY *[0-9:]* //'; \
	  grep -q "DONE (PASS" proof.log || exit 1; \
	  echo "mutant $(MUTANT): PROVED by the formal tool, refuted by the equivalence checker"; \
	fi

# Sign-off checks of the ECO that need only the sources
eco-ci-function: $(ECO_LIST)
	signoff run signoff/pimc_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/ci/function

# The whole sign-off run of the ECO and the project's own checks on its block
eco-signoff: eco eco-synth eco-views
	signoff run signoff/pimc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff
	$(MAKE) --no-print-directory eco-xcheck eco-xcheck-netlist eco-scan-sim eco-equivalence eco-power \
	  eco-clock-report eco-cell-stats eco-check-floorplan

endif
