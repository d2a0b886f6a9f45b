# ------------------------------------------------------------------
# pimc_recovery.toml    Release 1.2 power recovery ECO sign-off configuration
# ------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
name    = "pimc-recovery"
design  = "eco/recovery/design.json"

# The design files are the twice-patched copies that make writes under
# build/recovery, and the reference netlist is the whole twice-patched RTL
# synthesized by the release's own script.
[files]
synth = "build/recovery/synth/pimc.v"
def   = "build/recovery/pnr/6_final.def"
gds   = "build/recovery/pnr/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pimc_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The full-load window of the power figures, in which the solver runs and
# some RX samples clip
[power]
workload = "test=workload_clipped"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.stage_1", "u_rst_core.stage_2"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_rst_fabric.stage_1", "u_rst_fabric.stage_2"]
modes  = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through two stages"

# The core halves of the configuration FIFOs are reset from the core
# domain and the fabric halves from the fabric domain, so no crossing of
# either reset reaches a FIFO pointer. The fabric side's registers take the
# core reset indication of u_core_reset_fabric, which asserts at any point
# of the clk_fabric period. The command searches crossings by clock and
# takes that indication as a clk_fabric signal, so it does not see this
# reset-domain crossing; the open items list it.
[[crossing]]
scheme = "reset"
from   = ["u_rst_core.stage_2", "u_rst_fabric.stage_2", "u_cfg.u_core_reset_fabric.stage_2"]
to     = ["u_cfg.u_core_reset_fabric.stage_1", "u_cfg.u_core_reset_fabric.stage_2",
          "u_cfg.u_fabric_reset_core.stage_1", "u_cfg.u_fabric_reset_core.stage_2",
          "u_cfg.u_acknowledge_sync.stage_1"]
reason = "each domain's synchronized reset reaches the other domain only through a reset synchronizer there, and the core reset's indication returns to the core through a synchronizer as the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_command_fifo.read_gray", "u_cfg.u_command_fifo.write_gray",
          "u_cfg.u_response_fifo.read_gray", "u_cfg.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step"

# In this release a fabric reset also loads every entry from the port, so
# the reason below does not hold across a fabric reset; the open items
# list it.
[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_command_fifo.g_entry[*].word"]
to     = ["u_cfg.u_parser.beat_data", "u_cfg.u_parser.beat_last"]
reason = "command FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_response_fifo.g_entry[*].word"]
to     = ["u_cfg.u_fabric.cfg_out_tdata", "u_cfg.u_fabric.cfg_out_tlast", "u_cfg.u_fabric.out_open"]
reason = "response FIFO words, read only after the synchronized write pointer shows them written"

# ------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------

# Release 1.1's routed layout is the start: none of its cells may move or
# go, and its ports, pins and outline stay.
[frozen]
start  = "build/eco/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Goals of the ECO, derived in the run record of release 1.2. The bound on
# rerouted nets is three times the 149 nets that the edits touch, clock
# nets included. power_mw is the full-load target of 79.97 mW of standard
# cells scaled by the sign-off command's reading of release 1.1 (82.66
# against 84.18 mW), with release 1.1's 45.37 mW of SRAM. The skew bounds
# are release 1.0's 29.9 and 18.5 ps plus 5 and 2 ps.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 450

[[goal]]
figure = "power_mw"
max    = 123.90

[[goal]]
figure = "clock_skew_ns"
max    = 0.0349

[[goal]]
figure = "port_skew_ns"
max    = 0.0205

# ------------------------------------------------------------------
# Mutants in the changed modules
# ------------------------------------------------------------------

# Every module but pimc_rx, pimc_solver and pimc is simulated as written,
# so that the draw falls in the three modules that this ECO changes. A kept
# module keeps the modules inside it, so the entries below are those that the
# three changed modules instantiate, the solver's units among them.

[[mutants.keep]]
module = "pimc_clock_gate"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_reset_sync"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_cfg"
reason = "unchanged by this ECO; its mutants were drawn in release 1.1's run"

[[mutants.keep]]
module = "pimc_bulk"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_nco"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_basis"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_capwin"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_lane"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_sum"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_cordic"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_divider"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_solver_select"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_solver_engine"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_sram_256x64"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_sram_128x64"
reason = "unchanged by this ECO; its mutants were drawn in the release's run"
# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/recovery/pimc.lef"
built     = "build/recovery/views/pimc.lef"

[[rebuilt]]
committed = "views/recovery/pimc_*.lib"
built     = "build/recovery/views/pimc_*.lib"
