# ------------------------------------------------------------------
# checks.mk    Release 1.2 benches on the patched copies
# ------------------------------------------------------------------

# RECOVERY_VARS, in recovery.mk, runs the release's rules on this ECO's
# folders, with the patched four-state bench.
RECOVERY_CHECKS  := $(RECOVERY_DIR)/checks

# One case of the bench in the four-state simulator, on the patched RTL or
# on a copy named by its file list
RECOVERY_BENCH_FILELIST ?= $(RECOVERY_LIST)
RECOVERY_BENCH_TEST     ?= solve_branches
RECOVERY_BENCH_LOG      ?= $(RECOVERY_CHECKS)/bench_$(RECOVERY_BENCH_TEST).log

.PHONY: recovery-bench recovery-xcheck recovery-xcheck-netlist

ifeq ($(LAYOUT_FROZEN),)

# The plusarg rides with the sources, which the simulator reads in order.
recovery-bench: $(RECOVERY_LIST)
	@mkdir -p $(dir $(RECOVERY_BENCH_LOG))
	$(call four_state_sim,$(RECOVERY_BENCH_FILELIST),$(XCHECK_CELL_MODELS),$(BENCH_MODELS) \
	  $(RECOVERY_DIR)/tb/pimc_tb.sv +test=$(RECOVERY_BENCH_TEST),pimc_tb,1,) \
	  > $(RECOVERY_BENCH_LOG) 2>&1 || { tail -20 $(RECOVERY_BENCH_LOG); exit 1; }
	@tail -1 $(RECOVERY_BENCH_LOG) | grep -q '^BENCH PASS' || { tail -20 $(RECOVERY_BENCH_LOG); exit 1; }
	@tail -1 $(RECOVERY_BENCH_LOG)

# Four-state check of the patched RTL, and of the routed block of the ECO
recovery-xcheck: $(RECOVERY_LIST)
	$(MAKE) --no-print-directory xcheck $(RECOVERY_VARS)

recovery-xcheck-netlist: $(RECOVERY_LIST) $(RECOVERY_PNR)/6_final.odb
	$(MAKE) --no-print-directory xcheck-netlist $(RECOVERY_VARS)

endif
