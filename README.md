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
(section 1 of `runs/01_trial_size.rst` gives the choice).

![Routed block](runs/pimc_final.png)

**Status: not signed off.** The RTL, reference model, testbench, constraints
and the flow through placement are in place. Placed timing does not yet meet
the period, and no clock tree, routing or whole sign-off run exists yet.

## Targets

The targets of the requirements are listed below with the latest measured
figure and the run that gave it. "Not measured" means that no run has
produced the figure yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with OCV | slack >= 0 | -1258 ps at placement, LANES = 8, no repair | run 1 (14bdd03) |
| Hold at SS and FF | slack >= 0 | not measured | |
| SLVT share of cells | <= 25% | 6.5% placed, LANES = 8 | run 1 |
| Idle power / full load | <= 15% | not measured | |
| Partial-load power / full load | <= 55% | not measured | |
| Flops behind clock gates | >= 90% | 98.3% synthesized, LANES = 8 | run 1 |
| RX latency, input to output register | <= 4 cycles | 3 cycles (bench assertion, every run) | 96a8916 |
| Static IR drop per rail | <= 3% | not measured | |
| RX samples per cycle, sustained | = 1.0 | 1.0 | `signoff --only bench`, 96a8916 |
| Placed cells | about 85,000 | 132,347 at LANES = 8 | run 1 |

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in `tools/README.rst`. The test command, which CI runs, is

    make ci

It runs the unit tests, the sign-off command's lock, design, bench and mutant
checks, the flow at full size as far as it goes, the early sign-off checks on
the placed design and the floorplan check. `make place` builds the placed
block from a clean checkout; every stage reruns only when the content of its
inputs changes. `build/` should be a link to a folder outside the checkout.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Block specification, interface specification, design review |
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
