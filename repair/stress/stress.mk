# ------------------------------------------------------------------
# stress.mk    Reset stress runs of the configuration unit
# ------------------------------------------------------------------

.PHONY: cfg-stress

# CFG_STRESS_RTL names the folder of the RTL under test, and
# CFG_STRESS_SOURCES the target that writes it
CFG_STRESS_RTL     ?= $(DRAIN_DIR)/rtl
CFG_STRESS_DIR     ?= $(DRAIN_DIR)/checks/stress
CFG_STRESS_SOURCES ?= $(DRAIN_LIST)
CFG_STRESS_BENCH   := repair/stress/cfg_stress_tb.sv
CFG_STRESS_SYNC    := repair/stress/sync_stress.sv
CFG_STRESS_MODULES := pimc_pkg pimc_clock_gate pimc_sync pimc_reset_sync pimc_async_fifo pimc_cfg_fabric \
                      pimc_cfg_parser pimc_sat_counters pimc_cfg_registers pimc_cfg
CFG_STRESS_FILES    = $(foreach module,$(CFG_STRESS_MODULES),$(CFG_STRESS_RTL)/$(module).sv)
CFG_STRESS_RUNS    := zero_1 zero_2 zero_3 short_core core_twice first_cycle queued
CFG_STRESS_LOGS     = $(foreach run,$(CFG_STRESS_RUNS),$(CFG_STRESS_DIR)/$(run).log)

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Every run is single-threaded, so that a seed gives the same run on any
# machine, and the runs share the simulator's threads instead.
$(CFG_STRESS_DIR)/%.log:            override SIM_THREADS := 1
$(CFG_STRESS_DIR)/%.log:            STRESS_LIST := $(CFG_STRESS_DIR)/cfg_sync_stress.f
$(CFG_STRESS_DIR)/%.log:            STRESS_SEED := 1

# Zero delay, with the RTL synchronizers and every reset kind
$(CFG_STRESS_DIR)/zero_%.log:       STRESS_LIST := $(CFG_STRESS_DIR)/cfg.f
$(CFG_STRESS_DIR)/zero_%.log:       STRESS_ARGS := +rounds=500
$(CFG_STRESS_DIR)/zero_2.log:       STRESS_SEED := 2
$(CFG_STRESS_DIR)/zero_3.log:       STRESS_SEED := 3

# Short core resets with every crossing at its bound, and a sample near a
# change taken as the old value
$(CFG_STRESS_DIR)/short_core.log:   STRESS_ARGS := +rounds=400 +only_kind=0 +short_core +fixed_delay +max_delay=0.678 \
                                                   +window=0.03 +resolve_old

# Two core resets back to back
$(CFG_STRESS_DIR)/core_twice.log:   STRESS_ARGS := +rounds=1000 +only_kind=4

# Every reset kind, with the host starting in the first cycle after both
# synchronized resets have ended
$(CFG_STRESS_DIR)/first_cycle.log:  STRESS_ARGS := +rounds=1000 +first_cycle

# Core resets of three to eight cycles, each while whole packets wait in the
# command FIFO behind a full response FIFO
$(CFG_STRESS_DIR)/queued.log:       STRESS_ARGS := +rounds=1000 +only_kind=0 +queued

# A run that fails still leaves its log, which then lacks the pass line
$(CFG_STRESS_LOGS): FORCE
	$(call four_state_sim,$(STRESS_LIST),$(XCHECK_CELL_MODELS),$(CFG_STRESS_BENCH) $(STRESS_ARGS),cfg_stress_tb,$(STRESS_SEED),) \
	  > $@ 2>&1 || echo "simulator exit $$?" >> $@

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# The runs go side by side, in the caller's job slots where make was
# given -j
cfg-stress: $(CFG_STRESS_SOURCES)
	@mkdir -p $(CFG_STRESS_DIR)
	printf '%s\n' $(CFG_STRESS_FILES) > $(CFG_STRESS_DIR)/cfg.f
	printf '%s\n' $(filter-out %/pimc_sync.sv %/pimc_reset_sync.sv,$(CFG_STRESS_FILES)) $(CFG_STRESS_SYNC) \
	  > $(CFG_STRESS_DIR)/cfg_sync_stress.f
	$(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j $(SIM_THREADS)) $(CFG_STRESS_LOGS)
	@status=0; for log in $(CFG_STRESS_LOGS); do \
	  if [ "$$(tail -n 1 $$log)" = "STRESS PASS" ]; then \
	    echo "$$log: pass"; \
	  else \
	    grep -m 5 '^ERROR' $$log; echo "$$log: no pass line"; status=1; \
	  fi; \
	done; exit $$status
