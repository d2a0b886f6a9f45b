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
(`runs/01_trial_size.rst` gives the choice).

![Routed block](runs/pimc_final.png)

**Status: signed off.** The whole run of the sign-off command on the routed
block of commit 8b78b03 (run 7) ended in SIGNOFF PASS with 29 checks passed
and five with nothing to judge, and the project's own scripts passed on the
same block. One hand-off item stays open: the abstract LEF closes the notch
in front of the RX pins (see below). The block is one flat level, so the
sign-off command's own timing is its flat timing; no hierarchy exists.

## Targets

The targets of the requirements are listed below with the measured figure
and the run that gave it. Run numbers refer to `runs/README.rst`; runs 6
and 7 read the same block, and the other figures come from the project's own
scripts on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +16.7 ps (func and shift) | run 6 |
| Hold at SS and FF | slack >= 0 | +8.5 ps at FF, +29.3 ps at SS | run 6 |
| SLVT share of cells | <= 25% | 12.79% of 94,129 cells | `make cell-stats` |
| Idle power / full load | <= 15% | 4.49% (3.32 of 73.81 mW, estimate) | `make power` |
| Partial-load power / full load | <= 55% | 40.52% (29.91 of 73.81 mW, estimate) | `make power` |
| Flops behind clock gates | >= 90% | 98.12% (18,627 of 18,983) | `make cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 6 |
| Static IR drop per rail | <= 3% | 1.65% VDD, 1.63% VSS | run 6, run 5 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 6 |
| Placed cells | about 85,000 | 94,129 at LANES = 3 | run 6 |

The power ratios come from gate-level activity of the routed netlist over
the three bench runs, standard-cell power at TT with extracted parasitics,
SRAM macros excluded. They rest on the SRAMs' typical-only models and are
estimates. Skew and insertion delay per clock are in `doc/integration.rst`
(`make clock-report`).

The RTL is frozen at commit ce09358. The frozen outline is an L core of
31,131 um2 at 62% starting utilization in a die bounding box of 315.414 x
157.68 um (49,734 um2); section 10.3 of the block specification derives it.

## Open items and weaknesses

- The abstract LEF obstructs the notch and the RX pins stand 0.096 um inside
  its edges, so a test top routed by OpenROAD found no access point to the RX
  pins (`abstract_notch` in `signoff/pending`).
- The placed cell count is 11% over 85,000 at the lowest accepted `LANES`,
  because the solver and the two rotators came out larger than planned.
- The reference model applies a COMMIT written in the cycle of a strobe at
  that strobe, where the specification says the next one. No case output
  depends on it, so the testbench does not show it.
- Four mutants survive: two power-only clock-gate enables, the test-mode
  hold-off of an SRAM chip enable and one divider bit.
- The sign-off rtl check rests 1,060 of 57,775 compare points on random
  cycles, and its DRC deck ran on 103 of the die's 512 windows.
- The IR check takes the supply as ideal along every M9 strap; real bump
  positions will give a higher drop.
- The scan check simulates shift only, without delays; there is no capture
  or ATPG run.

## Use

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence, with OpenROAD and KLayout for pictures and the
GDS merge). `build/` should be a link to a folder outside the checkout. The
test command, which CI runs, is

    make ci

It runs the unit tests, the sign-off command's lock, design, bench, coverage
and mutant checks, the flow at full size from the RTL to the GDS, the gate on
the final stage's reports, the early checks on the placed block, the
floorplan and scan check, and the equivalence proof of the routed netlist.
It takes about 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make final` | Routed block and GDS in `build/pnr` (about 4 minutes) |
| `make views` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole sign-off run and the project's own checks |
| `make power` | The three power figures from gate-level activity |
| `make clock-report` | Skew and insertion delay per clock |
| `make scan-sim` | Shift through every scan chain of the routed netlist |
| `make xcheck` | Four-state check of the control outputs after reset, and of the solver and capture-window clock gates when idle |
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
