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

![Routed block of release 3.0, spare islands marked](runs/pimc_repair.png)

**Status: release 3.0 passes its whole sign-off run.** The whole sign-off
run of release 3.0 (run 36, commit e06d37c, on the session's build) gave
SIGNOFF PASS with 29 checks passed, and the project's own checks passed on
the same block. The release run, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout, has not been run yet; `make repair` from a clean
clone rebuilt the final DEF bit for bit (run 37). Release 3.0 repairs three
faults that releases 1.0 to 2.1 carry: a fabric reset could write bits that
the host never sent into a register, a core reset changed `cfg_in_tready`
and the fabric side's registers at a time unrelated to `clk_fabric`, and
the residual capture could start on a pairing that is not m\*. It is
release 2.0's function with those repairs, built afresh from the RTL through
release 2.0's flow with spare cells (`make repair`, in `build/repair`), in
release 1.0's outline with its pins. Its abstract equals release 1.0's byte
for byte, so it takes release 2.0's place in the next revision of the chip.
Release 2.1's change of the TX input gate is not in it: its enable misses
setup at SS, and its mend needs an RTL change of its own.

The three faults and their repairs are in section 14 of the block
specification and in the run record *Runs 30 to 39*; the changes for the
chip are in the integration notes and the release notes in `doc/`.

The releases, each built by its make target at the commit named:

| Release | Commit | Built by | Final DEF MD5 |
|---|---|---|---|
| 1.0 | 6e8eded | `make final`, at every later commit (run 39 rebuilt it at 5bcf58f) | aa80dbbc1d37dcf27db8ebea57149f15 |
| 1.1 | 8a1d1e6 | `make eco`, the first ECO on release 1.0's routed block, at ce7946e | 5a222c35a41fc572cff96cf022a1ab6f |
| 1.2 | f441bf3 | `make recovery`, the second ECO on release 1.1's routed block, at ce7946e | b4ecf747168606b29769c14b1d7a1d19 |
| 2.0 | 43e6968 | `make respin`, the re-spin from the twice-patched RTL, at ce7946e | c6e89f6a66496a20d4f0f096a905c202 |
| 2.1 (not fit for a revision) | 9dedc95 | `make metal`, the metal-only ECO on release 2.0's routed block, at ce7946e | 2320361acb41179e171501b3fed61d81 |
| 3.0 | e06d37c | `make repair`, the re-spin with the crossing and capture repairs | 159ca000cc239c00cd161b2dad69636f |

At commit ce7946e all five earlier releases were rebuilt and their final DEF
files equalled these sums (run 30; `make released-md5` there compares the
first four). From commit 0030db9 on, the make includes, scripts, patches and
tests of the ECOs and of releases 2.0 and 2.1 stay in the tree (`eco/`,
`respin/`) outside the build and CI; release 3.0 still applies the RTL,
bench and model patches of releases 1.1 and 1.2. Their sign-off
configurations stay in `signoff/` with the reset crossing entry narrowed to
what its reason covers, and the open items list the three faults that their
RTL keeps.

## Targets

The targets of the requirements on the routed block of release 3.0, from
run 36, the whole sign-off run of commit e06d37c, and the project's own
scripts on that block ("own"):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +8.1 ps func, +1375 ps shift | run 36 |
| Hold at SS and FF | slack >= 0 | +8.8 ps at FF, +27.1 ps at SS, both modes | run 36 |
| SLVT share of cells, spares apart | <= 25% | 14.09% | own `make repair-cell-stats` |
| Idle power / full load | <= 15% | 7.60% (5.75 of 75.71 mW) | own `make repair-power` |
| Partial-load power / full load | <= 55% | 40.45% (30.62 of 75.71 mW) | own `make repair-power` |
| Flops behind clock gates, spares apart | >= 90% | 98.04% (18,717 of 19,091) | own `make repair-cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 36 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 36 |
| Static IR drop per rail | <= 3% | 2.35% VDD, 1.89% VSS | run 36 |
| Die area and outline | release 1.0's, <= 49,735 um2 | 49,734 um2, equal | run 36 |
| Full-load standard-cell power | <= 76.09 mW (release 2.0's 75.34 mW plus 1%) | 75.71 mW | own `make repair-power` |
| Sign-off power check | <= 120.12 mW (derived) | 119.80 mW | run 36 |
| Largest register skew, port skew | <= 34.9 and 20.5 ps | 30.1 and 19.4 ps | run 36 |
| Placed cells | about 85,000 | 97,642, of them 874 spares, at LANES = 3 | run 36 |
| Hand-off views | LEF with the notch open, Liberty per corner, netlist, SPEF, SDC; abstract equal to release 1.0's | built and read back; pin access 70 RX pins, 0 DRC; LEF equal to release 1.0's byte for byte | own `make repair-views repair-abstract` |
| Clock-domain crossings | every crossing listed, reset entry narrowed | 1,134 crossings, each listed; 8 of 8 items passed | run 36 |

The power figures are standard-cell power at TT from gate-level activity of
the routed netlist over the three workloads of section 8.2 of the block
specification, with parasitics extracted from the routed layout and SRAMs
excluded; the full-load workload is `workload_clipped`. The run record
*Run 8: power figures on the full-load window* reconciles them with the
sign-off command's own power check, which includes the SRAMs. The figures
of the earlier releases are in the release notes.

The RTL of release 1.0 is frozen at commit ce09358 and locked. The frozen
outline is an L core of 31,131 um2 at 62% starting utilization in a die
box of 315.414 x 157.68 um; section 10.3 of the block specification
derives it.

## Open items and weaknesses

Release 3.0 has no open item. The open items in `tb/pending` belong to the
earlier releases:

| Item | Cause |
|---|---|
| `released-fabric-reset-word` | Releases 1.0 to 2.1: a fabric reset loads the port's bits into every command FIFO entry, and the parser can still execute one; the bench test `fabric_reset_parse` fails on their RTL. |
| `released-core-reset-crossing` | Releases 1.0 to 2.1: the fabric side takes the core reset indication unsynchronized, so the host and the block can disagree on a beat; the bench test `core_reset_host` fails on their RTL. Their crossings check passes, because the command searches crossings by clock and does not judge reset-domain crossings. |
| `released-capture-pairing` | Releases 1.0 to 2.1: a disable zeroes the index of the estimate buffer entry, so a solve soon after a branch is enabled again can commit a wrong delay; the bench test `capture_enable` fails on their RTL. |
| `pimc-metal:slack:setup/func/SS` | Release 2.1: the new enable of `u_bulk.u_gate_input` misses setup at SS by 73.6 ps (run 27); no metal-only structure meets it (block specification, section 13.4). |

Release 3.0 has these known weaknesses:

- The routing ECO of the edge band (`repair/edge_eco.tcl`) and the clock
  ECO (`repair/clock_eco.tcl`) name nets, cells and coordinates of this
  layout. Any change upstream of the route stage moves them; the flow gate
  or `make repair-abstract` then fails, and the steps must be derived again
  from the route stage's DRC report, the abstract comparison and the clock
  arrivals.
- A packet whose first beat is taken in the last three core cycles before
  `rst_core_n` rises can be executed instead of discarded (interface
  specification, section 5.2); the core cannot tell such a word from one
  taken just after.
- The sign-off bench runs 12 of the cases, its limit: `partial` and `idle`
  run in the power script on the routed netlist, which requires their
  `BENCH PASS`, and not in the sign-off's coverage, gate-level and mutant
  checks.
- The stress bench of the configuration unit (`make repair-cfg-stress`)
  covers the floor registers and the register reads of 0x000 to 0x00C, one
  lane count and no test mode; it catches the response hold's removal only
  with the synchronizers at the 678 ps bound, and the guard of the reset
  request only when the host starts in the first cycle after a reset.
- The bench's crossing tests check `cfg_in_tready`'s edges by exact
  simulation times, so they hold for zero-delay runs only.
- The spare flops and clock gates have a clock tree of their own, delayed
  at its head to the main tree's mean arrival, as in release 2.0.
- The sign-off mutant check caught 27 of 30 and 18 of 20 in run 36. Its
  control survivor 106 held open the index gate of branch 2's estimate
  buffer entry, which the four solves of branch 0 in `capture_enable` did
  not see; the case then gained a fifth solve, of branch 2, and run 38
  (bench, coverage, gate-level and mutant checks of commit 5bcf58f) caught
  27 of 30 and 19 of 20. The survivors are 10, 17 and 28 of the whole draw
  and 92 of the control draw, as in earlier releases. The same change on
  the entries of branches 1 and 3 is not tested.


The weaknesses below are known from releases 1.0 to 1.2 and stay:

- The placed cell count is 94,829, 12% over 85,000 at the lowest accepted
  `LANES`, because the solver and the two rotators came out larger than
  planned, and the block has 10 SRAM macros rather than the 15 of 8 lanes.
- The sign-off mutant checks leave survivors within their bars: four in
  release 1.0 (27 of 30 and 19 of 20 caught), four in release 1.1's draw
  (28 of 30 and 18 of 20) and seven in release 1.2's (26 of 30 and 17 of
  20). The project's four-state bench catches the clock-gate enables among
  them; the others were answered by reading the RTL, with no proof run,
  except mutant 20 of release 1.1, which the equivalence checker proves.
  The proof for mutant 106 of release 1.1 (`make eco-mutant-proofs`, not in
  CI) was undecided after 1,800 s and fails; its claim rests on reasoning
  (run record *Runs 15 to 17*, section 8). Release 1.2's draw reaches its
  bar by the catch of mutant 24, which rests on the case `solve_branches`
  fixing the length of one solve in cycles, which the specification only
  bounds (`eco/recovery/mutants.rst`).
- The equivalence proof of release 1.2's routed netlist takes the
  release's synthesis of the twice-patched RTL as its reference, proved
  against that RTL; taken straight against the RTL the checker gave no
  answer.
- Units whose clocks run without work in the partial and idle runs
  (`u_nco.u_delay_gate`, `u_basis_live.u_gate_envelope`, the lanes' output
  gates, `u_bulk.u_gate_input`, the counters' event gate) are named for a
  later release, with their figures, in the run record of release 1.2.
- The reference model of release 1.0 copied staged branch enables and NCO
  steps at a strobe in the cycle of the write, where the specification
  copies them two or more cycles later. The model is fixed, and the case
  `commit_strobe` now places strobes zero, one and two cycles after a
  staged write; the release RTL passes it.
- The sign-off rtl check rests about 1,060 of 58,000 compare points on
  random cycles, and its DRC deck ran on 103 of the die's 512 windows.
- The IR check takes the supply as ideal along every M9 strap; real bump
  positions will give a higher drop. The SRAM power figures rest on the
  macros' typical-only abstract models.
- The scan check simulates shift only, without delays; there is no capture
  or ATPG run.

## Use

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed in the tools page in `tools/` (synthesis,
layout, simulation and equivalence, with OpenROAD and KLayout for pictures
and the GDS merge). `build/` should be a link to a folder outside the
checkout. The test command, which CI runs, is

    make ci

It runs the unit tests, then release 3.0's function checks (the sign-off
command's lock, design, bench, coverage and mutant checks), the flow at full
size from the RTL through detailed routing, the edge and clock ECO stages
and the GDS, the gate on the final stage's reports, the early checks on the
placed block, the floorplan and scan check, the comparison of the abstract
with release 1.0's, the equivalence proof of the routed netlist and the
scan shift check. `make ci` from a fresh clone of d9f2c6c took 1,939 s
(32 minutes) at `THREADS=4`, beside a whole sign-off run on 12 cores of the
same machine of 15 cores and 47 GB (run 34). Other targets:

| Target | Result |
|---|---|
| `make repair` | Release 3.0's routed block and GDS in `build/repair/pnr` (about 12 minutes after synthesis at `THREADS=8`) |
| `make signoff` | Release 3.0's whole sign-off run and the project's own checks on its block (`SIGNOFF_FLAGS=--release` for a release) |
| `make repair-views`, `repair-abstract` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/repair/views`; the abstract against release 1.0's, strictly and byte for byte |
| `make repair-power`, `repair-power-units` | The three power figures from gate-level activity, and power by unit with each clock gate's duty |
| `make repair-clock-report` | Skew and insertion delay per clock |
| `make repair-scan-sim` | Shift through every scan chain of the routed netlist |
| `make repair-xcheck`, `repair-xcheck-netlist` | Four-state check of the control outputs after reset, on the RTL and on the routed netlist |
| `make repair-cfg-stress` | Stress bench of the configuration unit: random, overlapping and back-to-back resets of both domains, and synchronizers at the 678 ps bound |
| `make repair-equivalence` | Equivalence of the synthesized and the routed netlist with the RTL |
| `make repair-cell-stats`, `repair-check-floorplan` | Vt shares and gated flops; floorplan, spare and scan targets |
| `make repair-early`, `repair-picture`, `repair-maps` | Sign-off's early checks on the placed block; the spare islands on the layout; density and congestion pictures |
| `make final`, `views`, `power`, ... | The same for release 1.0, in `build/pnr` and `build/views` |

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
| `repair/` | Release 3.0: the RTL and bench patches of the repairs, make targets, the steps of its edge and clock ECOs, and the stress bench of the configuration unit (`stress/`) |
| `eco/` | Release 1.1 ECO: RTL, model and testbench patches (which release 3.0 applies), the ECO logic, its layout stage and tests; release 1.2 ECO in `eco/recovery/`; release 2.1 metal-only ECO in `eco/metal/` |
| `respin/` | Release 2.0 re-spin: make targets of the rebuild from the twice-patched RTL with spare cells, and the steps of its routing ECO (`edge_eco.tcl`) |
| `views/` | Committed abstract and Liberty of release 1.0, of release 1.1 in `views/eco/`, of release 1.2 in `views/recovery/`, of release 2.0 in `views/respin/`, of release 2.1 in `views/metal/` and of release 3.0 in `views/repair/` |
| `signoff/` | Sign-off configurations of releases 1.0 to 2.1 and of release 3.0 (`pimc_repair.toml`), and the locked limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands, synthesis script and tool versions |
