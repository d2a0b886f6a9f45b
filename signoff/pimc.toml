# ------------------------------------------------------------------
# pimc.toml    PIM canceller sign-off configuration
# ------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/pimc.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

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

# The full-load window of the power figures, in which the solver runs
[power]
workload = "test=workload"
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
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/pimc.lef"
built     = "build/views/pimc.lef"

[[rebuilt]]
committed = "views/pimc_*.lib"
built     = "build/views/pimc_*.lib"
