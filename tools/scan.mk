# ------------------------------------------------------------------
# scan.mk    Netlist writer and simulator of the scan check
# ------------------------------------------------------------------

SCAN_THREADS ?= 4

# Netlist of the database $(ODB), written to $(NETLIST)
SCAN_WRITE_NETLIST = laypnr -no_splash -threads $(SCAN_THREADS) -exit tools/write_netlist.tcl

# Four-state run of the scan bench, which the caller names by its file list.
# The cell models run without their timing, and the netlist has no timescale.
SCAN_SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --top scan_tb -f
