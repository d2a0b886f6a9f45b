# ------------------------------------------------------------------
# pimc_drain.toml    Release 3.1 re-spin sign-off configuration
# ------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
name    = "pimc-drain"
design  = "drain/design.json"

# The design files are the patched copies that make writes under
# build/drain: release 1.2's twice-patched RTL with release 3.0's repairs
# and the drain repair. The netlist is their synthesis by the release's
# own script, and the layout is release 3.0's flow, with spare cells, in
# build/drain.
[files]
synth = "build/drain/synth/pimc.v"
def   = "build/drain/pnr/6_final.def"
gds   = "build/drain/pnr/6_final.gds"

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

# A core reset reaches the fabric domain only through u_core_reset_fabric
# and u_core_held_sync, and a fabric reset the core domain only through
# u_fabric_reset_core. The levels of the reset handshake, the fabric side's
# hold and the core half's response pointer reset, each cross through a
# synchronizer of their own. No FIFO pointer takes a reset of the other
# domain.
[[crossing]]
scheme = "reset"
from   = ["u_rst_core.stage_2", "u_rst_fabric.stage_2", "u_cfg.u_core_held_sync.stage_2",
          "u_cfg.response_write_reset"]
to     = ["u_cfg.u_core_reset_fabric.stage_1", "u_cfg.u_core_reset_fabric.stage_2",
          "u_cfg.u_fabric_reset_core.stage_1", "u_cfg.u_fabric_reset_core.stage_2",
          "u_cfg.u_acknowledge_sync.stage_1", "u_cfg.u_response_held_sync.stage_1"]
reason = "each domain's synchronized reset reaches the other domain only through a reset synchronizer there, and the levels of the reset handshake cross through a synchronizer each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_command_fifo.read_gray", "u_cfg.u_command_fifo.write_gray",
          "u_cfg.u_response_fifo.read_gray", "u_cfg.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_command_fifo.g_entry[*].word"]
to     = ["u_cfg.u_parser.beat_data", "u_cfg.u_parser.beat_last", "u_cfg.u_parser.beat_valid",
          "u_cfg.u_parser.skipping"]
reason = "command FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_response_fifo.g_entry[*].word"]
to     = ["u_cfg.u_fabric.cfg_out_tdata", "u_cfg.u_fabric.cfg_out_tlast", "u_cfg.u_fabric.out_open"]
reason = "response FIFO words, read only after the synchronized write pointer shows them written"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Release 3.0's goals, derived in the block specification's section on
# that release. power_mw is the full-load target of 76.09 mW of standard
# cells (release 2.0's 75.34 mW plus 1%) scaled by the sign-off command's
# reading of release 2.0 (73.99 against 75.34 mW), with release 2.0's
# 45.39 mW of SRAM. The skew bounds are release 1.0's 29.9 and 18.5 ps plus
# 5 and 2 ps.
[[goal]]
figure = "power_mw"
max    = 120.12

[[goal]]
figure = "clock_skew_ns"
max    = 0.0349

[[goal]]
figure = "port_skew_ns"
max    = 0.0205

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# The draw is over every module, as in release 1.0's run, with nothing
# kept: the re-spin rebuilds every module of the patched RTL from the
# sources, so its bench is judged on the whole design.

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/drain/pimc.lef"
built     = "build/drain/views/pimc.lef"

[[rebuilt]]
committed = "views/drain/pimc_*.lib"
built     = "build/drain/views/pimc_*.lib"
