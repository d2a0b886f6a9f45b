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

**Status: signed off, release 1.1.** Release 1.1 is release 1.0 with one
functional ECO that adds four saturation counters (SAT_COUNT at 0x018 to
0x01B). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 8a1d1e6 (run 17) built release 1.0 from the RTL, added the ECO to its
routed database, and gave SIGNOFF PASS under the release bars on both
configurations: release 1.0 with 30 checks passed, the ECO with 31 passed,
its record check holding all 19 figures to run 16. The project's own
scripts passed on both blocks in the same command, which took 62 minutes.
`signoff/pending` is empty. The release
notes, *Gangjin-PIMC release notes*, are in `doc/`.

Release 1.0 is commit 6e8eded. `make final` at this or any later commit
still rebuilds its routed database bit for bit (final DEF MD5
aa80dbbc1d37dcf27db8ebea57149f15), and `make signoff` at 6e8eded is its
sign-off. The ECO's patches, logic and stage are in `eco/`; `make eco`
builds release 1.1 in `build/eco` from the release's database.

## Targets

The targets of the requirements are listed below for the routed block of
release 1.1, with the measured figure and the run that gave it. Runs are
numbered as in the run table in `runs/`. The figures marked "own" come from
the project's own scripts on that block in the same run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +6.1 ps func, +797 ps shift | run 17 |
| Hold at SS and FF | slack >= 0 | +7.0 ps at FF, +23.0 ps at SS | run 17 |
| SLVT share of cells | <= 25% | 12.24% of 94,739 cells | run 17, own `make eco-cell-stats` |
| Idle power / full load | <= 15% | 5.97% (5.02 of 84.18 mW) | run 17, own `make eco-power` |
| Partial-load power / full load | <= 55% | 36.07% (30.37 of 84.18 mW) | run 17, own `make eco-power` |
| Flops behind clock gates | >= 90% | 98.11% (18,696 of 19,056) | run 17, own `make eco-cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 17 |
| Static IR drop per rail | <= 3% | 1.66% VDD, 1.54% VSS | run 17 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 17 |
| Die area, frozen outline | <= 49,735 um2 | 49,734 um2 | run 17 |
| Placed cells | about 85,000 | 94,739 at LANES = 3 | run 17 |
| ECO: cells added | <= 1,000 | 529 (69.1 um2), none of release 1.0 moved or removed | run 17 |
| ECO: nets rerouted | <= 2,000 | 746 | run 17 |

Release 1.0 measured, in the same run: setup +11.7 ps, hold +7.0 ps at FF,
SLVT 12.25%, idle 5.89% and partial 35.99% of 84.04 mW, 98.12% gated
flops, the same IR drop and 94,210 placed cells.

The power figures are standard-cell power at TT from gate-level activity of
the routed netlist over the three workloads of section 8.2 of the block
specification, with parasitics extracted from the routed layout and SRAMs
excluded. The full-load workload of release 1.1 is the release's with one
clipped RX sample of each branch in 500 cycles (`workload_clipped`), so
that the counters count. The run record *Run 8: power figures on the
full-load window* reconciles them with the sign-off command's own power
check, which includes the SRAMs. Clock arrivals per clock and corner, the
pins, the power grid, the IR budget and what release 1.1 changes for the
chip are in the *Gangjin-PIMC integration notes*.

The RTL of release 1.0 is frozen at commit ce09358 and locked. The frozen
outline is an L core of 31,131 um2 at 62% starting utilization in a die
box of 315.414 x 157.68 um; section 10.3 of the block specification
derives it.

## Open items and weaknesses

Nothing is open in `signoff/pending`. The weaknesses below are known and
stay in the release:

- The placed cell count is 94,739, 11% over 85,000 at the lowest accepted
  `LANES`, because the solver and the two rotators came out larger than
  planned, and the block has 10 SRAM macros rather than the 15 of 8 lanes.
- The counters' clock branch arrives up to 25 ps after the latest release
  register at SS, which raises the largest register skew from 29.9 to
  72.9 ps and the port skew from 18.5 to 39.4 ps. The counters' paths meet
  setup by 6.2 ps (flow extraction).
- The sign-off mutant checks leave survivors within their bars: four in
  release 1.0 (27 of 30 and 19 of 20 caught) and four in the ECO's draw
  (28 of 30 and 18 of 20). The project's four-state bench catches the
  clock-gate enables among them; the others change no output (run records
  *Runs 10 and 11* and *Runs 15 to 17*).
- The reference model of release 1.0 copied staged branch enables and NCO
  steps at a strobe in the cycle of the write, where the specification
  copies them two or more cycles later. The model is fixed, and the case
  `commit_strobe` now places strobes zero, one and two cycles after a
  staged write; the release RTL passes it.
- The sign-off rtl check rests about 1,060 of 57,775 compare points on
  random cycles, and its DRC deck ran on 103 of the die's 512 windows.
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
It then builds the ECO on the routed block and runs the ECO configuration's
function checks, its flow gate, its floorplan and scan check and the
equivalence proof of its routed netlist with the patched RTL. It takes
about 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make final` | Routed block and GDS in `build/pnr` (about 4 minutes) |
| `make views` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole sign-off runs of release 1.0 and of the ECO, and the project's own checks on both blocks (`SIGNOFF_FLAGS=--release` for a release) |
| `make power` | The three power figures from gate-level activity |
| `make clock-report` | Skew and insertion delay per clock |
| `make scan-sim` | Shift through every scan chain of the routed netlist |
| `make xcheck` | Four-state check of the control outputs after reset, and of the solver and capture-window clock gates when idle; the ECO's copy (`make eco-xcheck`) also reads the counters around a core reset and holds the RX path, counter and settings gates shut without work |
| `make xcheck-netlist` | The same four-state check on the routed netlist |
| `make pin-access` | A test top routed to every RX pin of the abstract |
| `make equivalence` | Equivalence of the synthesized and the routed netlist with the RTL |
| `make cell-stats` | Vt shares and gated flops (`CELL_STATS_NETLIST` names the routed netlist) |
| `make maps` | Placement density and congestion pictures |
| `make eco` | Release 1.1: the ECO on the routed block of release 1.0, in `build/eco/pnr` (about 2 minutes) |
| `make eco-views`, `eco-power`, `eco-scan-sim`, ... | The targets above on the ECO's block, with the patched copies of the RTL and benches |
| `make eco-paths` | Worst paths through the new logic and the RX path, release against ECO |
| `make eco-picture` | The ECO's cells on the layout (`build/eco/pimc_eco.png`) |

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
| `eco/` | Release 1.1 ECO: RTL, model and testbench patches, the ECO logic, its synthesis and layout stage |
| `views/` | Committed abstract and Liberty of release 1.0, and of release 1.1 in `views/eco/` |
| `signoff/` | Sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands, synthesis script and tool versions |
