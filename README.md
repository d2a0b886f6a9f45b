# Gangjin-PIMC

`pimc` is the four-branch passive-intermodulation canceller of the front-end
ASIC of a 4T4R FDD radio unit. One flat, finely clock-gated block in ASAP7
takes the interleaved transmit samples of all four branches at 1474.56 MHz,
delays them in one SRAM a branch, forms a 72-term generalized memory
polynomial, weights the selected terms in parallel lanes, rotates the sum to
the receive carrier and subtracts it from the received samples three cycles
after they arrive. An on-chip solver captures one branch, finds the lag,
selects terms by orthogonal matching pursuit and switches the new weights in
on a slot strobe. The block has `LANES` = 3 lanes and 10 SRAM macros
(the run record *Run 1: trial synthesis and placement* gives the choice).

![Routed block](runs/pimc_final.png)

**Status: signed off, release 1.0.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 6e8eded (run 14) built the block from the
RTL, gave SIGNOFF PASS under the release bars with 30 checks passed and four
with nothing to judge, and the project's own scripts passed on the same
block. `signoff/pending` is empty. The weaknesses listed below stay in the
release. The release notes, *Gangjin-PIMC release 1.0*, are in `doc/`.

## Targets

The targets of the requirements are listed below with the measured figure
and the run that gave it. Runs are numbered as in the run table in `runs/`. Runs 13
and 14 read the same routed block; the figures marked "own" come from the
project's own scripts on that block, named in the run record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +11.7 ps (func and shift) | run 14 |
| Hold at SS and FF | slack >= 0 | +7.0 ps at FF, +23.0 ps at SS | run 14 |
| SLVT share of cells | <= 25% | 12.25% of 94,210 cells | run 14, own `make cell-stats` |
| Idle power / full load | <= 15% | 5.89% (4.95 of 84.04 mW) | run 14, own `make power` |
| Partial-load power / full load | <= 55% | 35.99% (30.24 of 84.04 mW) | run 14, own `make power` |
| Flops behind clock gates | >= 90% | 98.12% (18,627 of 18,983) | run 14, own `make cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 14 |
| Static IR drop per rail | <= 3% | 1.66% VDD, 1.54% VSS | run 14 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 14 |
| Die area, frozen outline | <= 49,735 um2 | 49,734 um2 | run 14 |
| Placed cells | about 85,000 | 94,210 at LANES = 3 | run 14 |

The power figures are standard-cell power at TT from gate-level activity of
the routed netlist over the three workloads of section 8.2 of the block
specification, with parasitics extracted from the routed layout and SRAMs
excluded. The sign-off command's own power check gave 127.89 mW for the
full-load window in run 14, SRAMs and the requirements' SRAM allowance for
IR analysis included; the run record *Run 8: power figures on the
full-load window* reconciles the two figures. Clock
arrivals per clock and corner, the pins, the power grid and the IR budget
are in the *Gangjin-PIMC integration notes*.

The RTL is frozen at commit ce09358. The frozen outline is an L core of
31,131 um2 at 62% starting utilization in a die box of 315.414 x 157.68 um;
section 10.3 of the block specification derives it.

## Open items and weaknesses

Nothing is open in `signoff/pending`. The weaknesses below are known and
stay in the release:

- The placed cell count is 11% over 85,000 at the lowest accepted `LANES`,
  because the solver and the two rotators came out larger than planned, and
  the block has 10 SRAM macros rather than the 15 of 8 lanes.
- The sign-off mutant check leaves four survivors (27 of 30 and 19 of 20
  caught). Three are caught by the project's four-state bench, which the
  check does not run: the test-mode hold-off of an SRAM chip enable and two
  clock-gate enables that only cost power. The fourth sits in select logic
  that the solver never drives (run record *Runs 10 and 11: sign-off at
  the frozen outline*, section 4).
- The reference model copies staged branch enables and NCO steps at a
  strobe in the cycle of the write, where the specification copies them at
  a strobe two or more cycles later. No case places a strobe within two
  cycles of a staged write, so the testbench does not show the difference.
- The sign-off rtl check rests 1,058 of 57,775 compare points on random
  cycles in run 14 (run 9 tried a synthesis switch to remove them, without success),
  and its DRC deck ran on 103 of the die's 512 windows.
- The IR check takes the supply as ideal along every M9 strap; real bump
  positions will give a higher drop. The SRAM power figures rest on the
  macros' typical-only abstract models.
- The scan check simulates shift only, without delays; there is no capture
  or ATPG run.

## Use

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed in the tools page in `tools/` (synthesis, layout,
simulation and equivalence, with OpenROAD and KLayout for pictures and the
GDS merge). `build/` should be a link to a folder outside the checkout. The
test command, which CI runs, is

    make ci

It runs the unit tests, the sign-off command's lock, design, bench, coverage
and mutant checks, the flow at full size from the RTL to the GDS, the gate on
the final stage's reports, the early checks on the placed block, the
floorplan and scan check, the equivalence proof of the routed netlist, and
the tests of the own checks that read a built layout (`make test-built`).
It takes about 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make final` | Routed block and GDS in `build/pnr` (about 4 minutes) |
| `make views` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make power` | The three power figures from gate-level activity |
| `make clock-report` | Skew and insertion delay per clock |
| `make scan-sim` | Shift through every scan chain of the routed netlist |
| `make xcheck` | Four-state check of the control outputs after reset, and of the solver and capture-window clock gates when idle |
| `make xcheck-netlist` | The same four-state check on the routed netlist |
| `make pin-access` | A test top routed to every RX pin of the abstract |
| `make equivalence` | Equivalence of the synthesized and the routed netlist with the RTL |
| `make cell-stats` | Vt shares and gated flops (`CELL_STATS_NETLIST` names the routed netlist) |
| `make maps` | Placement density and congestion pictures |

Every stage reruns only when the content of its inputs changes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Block specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, list in `rtl/files.f` |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Top-level testbench and the four-state reset bench |
| `model/` | Bit-exact reference model and the generator of the test cases |
| `tests/` | Generated cases and the unit tests of the model and the scripts |
| `constraints/` | SDC by mode |
| `flow/` | Layout stages and the floorplan script |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands, synthesis script and tool versions |
