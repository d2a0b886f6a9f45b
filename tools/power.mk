# ------------------------------------------------------------------
# power.mk    Simulator and layout commands of the power figures
# ------------------------------------------------------------------

POWER_THREADS ?= 4

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

POWER_SIM = poppy sim --timescale 1ns/1ps --threads $(POWER_THREADS)

# $(call power_reference,FILE_LIST,SOURCES)
# RTL run of the full-load case, whose window figures give the cycle times
power_reference = $(POWER_SIM) -f $(1) -nospecify $(2) --top pimc_tb +test=$(POWER_FULL)

# $(call power_activity,FILE_LIST,SOURCES,RUN,FROM_PS,TO_PS,ACTIVITY,STATUS)
# Registers and SRAM arrays start at zero, because flops without a reset in
# units that stay gated would otherwise hold X through the window and give
# no activity. The run ends by time-out at the end of its window, which the
# simulator counts as a failure (exit 1), so the status file is checked in
# its place.
power_activity = $(POWER_SIM) -f $(1) -nospecify -initreg 0 --x-initial 0 $(2) \
                 --top pimc_tb +test=$(3) \
                 --activity $(6) --activity-scope pimc_tb.dut --activity-from $(4) -timeout $(5) \
                 --status $(7) --status-ended

# ------------------------------------------------------------------
# Layout database
# ------------------------------------------------------------------

POWER_LAYOUT = laypnr -no_splash -threads $(POWER_THREADS) -exit
