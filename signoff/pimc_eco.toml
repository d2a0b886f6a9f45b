# ------------------------------------------------------------------
# pimc_eco.toml    Release 1.1 ECO sign-off configuration
# ------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
name    = "pimc-eco"
design  = "eco/design.json"

# The design files are the patched copies that make writes under build/eco,
# and the reference netlist is the whole patched RTL synthesized by the
# release's own script.
[files]
synth = "build/eco/synth/pimc.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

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
# Frozen release layout
# ------------------------------------------------------------------

# The release's routed layout is the start: no release cell may move or go.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Targets of the ECO on the frozen figures
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "nets_rerouted"
max    = 2000

# ------------------------------------------------------------------
# Mutants in the new logic
# ------------------------------------------------------------------

# The modules that the ECO leaves as they are are simulated as written, so
# that the draw falls in the modules that it changes or adds. A kept
# module keeps the modules inside it.

[[mutants.keep]]
module = "pimc_clock_gate"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_sync"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_reset_sync"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_async_fifo"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_cfg_fabric"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_bulk"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_nco"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_basis"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_capwin"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_lane"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_sum"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_cordic"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

[[mutants.keep]]
module = "pimc_solver"
reason = "unchanged by the ECO; its mutants were drawn in the release's run"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/pimc.lef"
built     = "build/eco/views/pimc.lef"

[[rebuilt]]
committed = "views/eco/pimc_*.lib"
built     = "build/eco/views/pimc_*.lib"
