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

![Routed block of release 3.1, spare islands marked](runs/pimc_drain.png)

**Status: release 3.1 is signed off.** The release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 107fe66 with an
empty build folder (run 55), rebuilt the block from the RTL to the same
final DEF as run 49, gave SIGNOFF PASS with 30 checks passed, the record
among them, and the project's own checks passed on the same block; it then
rebuilt release 1.0 by `make final` to its released final DEF. The whole
sign-off run of commit a67af24 on the session's build (run 49) had given
SIGNOFF PASS with 29 checks passed.

Release 3.1 repairs a fault of release 3.0: after a core reset of a few
cycles, whole command packets that waited in the command FIFO behind a full
response FIFO were executed and answered. A core reset now discards every
command word taken before it, however many wait, and keeps every word taken
after `rst_core_n` rises. Release 3.1 is release 3.0's function with that
repair, built afresh from the RTL through release 3.0's flow with spare
cells (`make drain`, in `build/drain`), in release 1.0's outline with its
pins. Its abstract equals release 1.0's byte for byte, so it takes release
3.0's place in the next revision of the chip. The fault and its repair are
in sections 7.2 and 15 of the block specification, section 5.2 of the
interface specification and the run record *Runs 40 to 52*; the changes
for the chip are in the integration notes and the release notes in `doc/`.

The releases, each built by its make target at the commit named:

| Release | Commit | Built by | Final DEF MD5 |
|---|---|---|---|
| 1.0 | 6e8eded | `make final`, at every later commit but 6d5c91d to e1fb799 | aa80dbbc1d37dcf27db8ebea57149f15 |
| 1.1 | 8a1d1e6 | `make eco`, the first ECO on release 1.0's routed block, at ce7946e | 5a222c35a41fc572cff96cf022a1ab6f |
| 1.2 | f441bf3 | `make recovery`, the second ECO on release 1.1's routed block, at ce7946e | b4ecf747168606b29769c14b1d7a1d19 |
| 2.0 | 43e6968 | `make respin`, the re-spin from the twice-patched RTL, at ce7946e | c6e89f6a66496a20d4f0f096a905c202 |
| 2.1 (not fit for a revision) | 9dedc95 | `make metal`, the metal-only ECO on release 2.0's routed block, at ce7946e | 2320361acb41179e171501b3fed61d81 |
| 3.0 (carries the drain fault) | e06d37c | `make repair`, the re-spin with the crossing and capture repairs, at e06d37c | 159ca000cc239c00cd161b2dad69636f |
| 3.1 | a67af24 | `make drain`, the re-spin with the drain repaired | a7fe6d04f1ff0e1fcc6fa967b0e720b9 |

At commit ce7946e all five releases up to 2.1 were rebuilt and their final
DEF files equalled these sums (run 30), and at e06d37c release 3.0's did
(run 37). At commit 107fe66 the release run rebuilt releases 3.1 and 1.0 to
their sums (run 55). Global routing repairs hold ahead of setup in release
3.1's build alone (make variable `GROUTE_HOLD_FIRST`), and `make signoff`
ends by rebuilding release 1.0 and checking its sum (`make
released-final`). From commit 6d5c91d on, the make include, edge and clock ECO
steps and bench tests of release 3.0 (`repair/`) stay in the tree outside
the build and CI, as those of the ECOs and of releases 2.0 and 2.1 (`eco/`,
`respin/`) have since commit 0030db9. Release 3.1 still applies the RTL,
bench and model patches of releases 1.1 and 1.2 and the RTL and bench
patches of release 3.0. The sign-off configurations of all releases stay
in `signoff/`, and the open items list the faults that the earlier RTL
keeps.

## Targets

The targets of the requirements on the routed block of release 3.1, from
run 49, the whole sign-off run of commit a67af24, and the project's own
scripts on that block ("own"):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +11.3 ps func, +1150 ps shift | run 49 |
| Hold at SS and FF | slack >= 0 | +7.8 ps at FF, +28.0 ps at SS, both modes | run 49 |
| SLVT share of cells, spares apart | <= 25% | 11.18% | own `make drain-cell-stats` |
| Idle power / full load | <= 15% | 7.29% (5.40 of 74.07 mW) | own `make drain-power` |
| Partial-load power / full load | <= 55% | 40.50% (30.00 of 74.07 mW) | own `make drain-power` |
| Flops behind clock gates, spares apart | >= 90% | 98.04% (18,722 of 19,097) | own `make drain-cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 49 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 49 |
| Static IR drop per rail | <= 3% | 2.25% VDD, 1.64% VSS | run 49 |
| Die area and outline | release 1.0's, <= 49,735 um2 | 49,734 um2, equal | run 49 |
| Full-load standard-cell power | <= 76.09 mW (release 2.0's 75.34 mW plus 1%) | 74.07 mW | own `make drain-power` |
| Sign-off power check | <= 120.12 mW (derived) | 118.19 mW | run 49 |
| Largest register skew, port skew | <= 34.9 and 20.5 ps | 33.5 and 13.1 ps | run 49 |
| Placed cells | about 85,000, and no more than release 2.0's 94,949 | 94,245, of them 874 spares, at LANES = 3 | run 49 |
| Hand-off views | LEF with the notch open, Liberty per corner, netlist, SPEF, SDC; abstract equal to release 1.0's | built and read back; pin access 70 RX pins, 0 DRC; LEF equal to release 1.0's byte for byte | own `make drain-views drain-abstract` |
| Clock-domain crossings | every crossing listed, reset entry narrowed | 1,134 crossings, each listed; 8 of 8 items passed | run 49 |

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

Release 3.1 has no open item. The open items in `tb/pending` belong to the
earlier releases:

| Item | Cause |
|---|---|
| `released-fabric-reset-word` | Releases 1.0 to 2.1: a fabric reset loads the port's bits into every command FIFO entry, and the parser can still execute one; the bench test `fabric_reset_parse` fails on their RTL. |
| `released-core-reset-crossing` | Releases 1.0 to 2.1: the fabric side takes the core reset indication unsynchronized, so the host and the block can disagree on a beat; the bench test `core_reset_host` fails on their RTL. Their crossings check passes, because the command searches crossings by clock and does not judge reset-domain crossings. |
| `released-capture-pairing` | Releases 1.0 to 2.1: a disable zeroes the index of the estimate buffer entry, so a solve soon after a branch is enabled again can commit a wrong delay; the bench test `capture_enable` fails on their RTL. |
| `released-core-reset-drain` | Release 3.0: after a core reset of 3 to 6 core cycles, whole packets that waited in the command FIFO are executed and answered; the drain rounds of `core_reset_host` and the stress run `queued` fail on its RTL. |
| `pimc-metal:slack:setup/func/SS` | Release 2.1: the new enable of `u_bulk.u_gate_input` misses setup at SS by 73.6 ps (run 27); no metal-only structure meets it (block specification, section 13.4). |

Release 3.1 has these known weaknesses:

- The placed cell count, 94,245, is 11% over the requirement's
  "about 85,000" at the lowest accepted `LANES`, as in every release: the
  solver and the two rotators came out larger than planned, and the block
  has 10 SRAM macros rather than the 15 of 8 lanes. Release 3.0's 97,642
  came from its synthesis, not from hold buffers: one term of its crossing
  repair gives each clock its own timing aim in synthesis, which then
  builds the datapath with about 3,000 more small cells (block
  specification, section 15.2). Release 3.1's synthesis runs at the higher
  effort, which takes that back.
- The routing ECO of the edge band (`drain/edge_eco.tcl`) names nets and
  coordinates of this layout. Any change upstream of the route stage moves
  them; the flow gate or `make drain-abstract` then fails, and the steps
  must be derived again from the route stage's DRC report and the abstract
  comparison.
- The register skew, 33.5 ps, is within 1.4 ps of its goal of 34.9 ps.
- A packet whose first beat is taken in the last three core cycles before
  `rst_core_n` rises can be executed instead of discarded (interface
  specification, section 5.2); the core cannot tell such a word from one
  taken just after.
- No test catches a drain mark that is taken one core cycle early, from
  the synchronized write pointer instead of its late copy. That form
  could drop a word taken just after `rst_core_n` rises; no bench round or
  stress run puts a packet start within two core cycles of the rise.
- The parser's beat register ignores drained words, which no test sees:
  every drain ends within 16 pops, before the parser leaves its own reset
  of at least 24 core cycles.
- The sign-off bench runs 12 of the cases, its limit: `partial` and `idle`
  run in the power script on the routed netlist, which requires their
  `BENCH PASS`, and not in the sign-off's coverage, gate-level and mutant
  checks.
- The stress bench of the configuration unit (`make cfg-stress`) covers
  the floor registers and the register reads of 0x000 to 0x00C, one lane
  count and no test mode; it reads internal signals of `pimc_cfg`, and its
  run `queued` uses core resets alone.
- The bench's crossing tests check `cfg_in_tready`'s edges by exact
  simulation times, so they hold for zero-delay runs only.
- The spare flops and clock gates have a clock tree of their own, delayed
  at its head to the main tree's mean arrival, as in release 2.0.
- The sign-off mutant check caught 27 of 30 and 19 of 20 in run 49. The survivors
  are 10, 17 and 28 of the whole draw and 92 of the control draw, as in
  earlier releases. The index gate of the estimate buffer entries of
  branches 1 and 3, held open, is not tested.
- Until release 3.1 the bench's host model started from the simulator's
  random state, so a random start could count a first beat that the block
  never took. With that bench, four of eight random starts of release
  3.0's RTL failed the crossings test (run 48), so release 3.0's passes of
  the gate-level check rested on their draw.
- Release 1.0's rebuild is checked against its released sum in the release
  run alone (`make signoff`), not in CI, so a flow change that alters it
  shows only there. Releases 1.1 to 3.0 are not rebuilt at this commit.

The weaknesses below are known from releases 1.0 to 1.2 and stay:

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

It runs the unit tests, then release 3.1's function checks (the sign-off
command's lock, design, bench, coverage and mutant checks), the flow at full
size from the RTL through detailed routing, the edge ECO stage and the GDS,
the gate on the final stage's reports, the early checks on the placed
block, the floorplan and scan check, the comparison of the abstract with
release 1.0's, the equivalence proof of the routed netlist and the scan
shift check. `make ci` from a fresh clone of 107fe66 took 1,568 s (26
minutes) at `THREADS=4`, beside the release run on 8 and 12 cores of the
same machine of 15 cores and 47 GB (run 56). Other targets:

| Target | Result |
|---|---|
| `make drain` | Release 3.1's routed block and GDS in `build/drain/pnr` (about 9 minutes after synthesis at `THREADS=8`) |
| `make signoff` | Release 3.1's whole sign-off run and the project's own checks on its block (`SIGNOFF_FLAGS=--release` for a release), then `make released-final` (about 52 minutes in all from an empty build folder, run 55) |
| `make released-final` | Release 1.0 rebuilt by `make final`, its final DEF against its entry of `runs/released.md5` |
| `make drain-views`, `drain-abstract` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/drain/views`; the abstract against release 1.0's, strictly and byte for byte |
| `make drain-power`, `drain-power-units` | The three power figures from gate-level activity, and power by unit with each clock gate's duty |
| `make drain-clock-report` | Skew and insertion delay per clock |
| `make drain-scan-sim` | Shift through every scan chain of the routed netlist |
| `make drain-xcheck`, `drain-xcheck-netlist` | Four-state check of the control outputs after reset, on the RTL and on the routed netlist |
| `make cfg-stress` | Stress bench of the configuration unit: random, overlapping and back-to-back resets of both domains, synchronizers at the 678 ps bound, and short core resets with whole packets waiting |
| `make drain-equivalence` | Equivalence of the synthesized and the routed netlist with the RTL |
| `make drain-cell-stats`, `drain-check-floorplan` | Vt shares and gated flops; floorplan, spare and scan targets |
| `make drain-early`, `drain-picture`, `drain-maps` | Sign-off's early checks on the placed block; the spare islands on the layout; density and congestion pictures |
| `make drain-base-sources` | Release 3.0's RTL with release 3.1's benches in `build/drain/base`, on which the drain tests must fail |
| `make final`, `views`, `power`, ... | The same for release 1.0, in `build/pnr` and `build/views` |

Every stage reruns only when the content of its inputs changes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Block specification, interface specification, design review, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file, list in `rtl/files.f` |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Top-level testbench and the four-state reset bench |
| `model/` | Bit-exact reference model and the generator of the test cases |
| `tests/` | Generated cases and the unit tests of the model, the scripts and the benches |
| `constraints/` | SDC by mode |
| `flow/` | Layout stages and the floorplan script |
| `scripts/` | The project's own checks |
| `drain/` | Release 3.1: the RTL and bench patches of the drain repair, make targets and the steps of its edge ECO |
| `repair/` | Release 3.0: the RTL and bench patches of its repairs (which release 3.1 applies), its make include, edge and clock ECO steps and bench tests (outside the build), and the stress bench of the configuration unit (`stress/`) |
| `eco/` | Release 1.1 ECO: RTL, model and testbench patches (which releases 3.0 and 3.1 apply), the ECO logic, its layout stage and tests; release 1.2 ECO in `eco/recovery/`; release 2.1 metal-only ECO in `eco/metal/` |
| `respin/` | Release 2.0 re-spin: make targets of the rebuild from the twice-patched RTL with spare cells, and the steps of its routing ECO (`edge_eco.tcl`) |
| `views/` | Committed abstract and Liberty of release 1.0, and of each later release in its folder (`eco/`, `recovery/`, `respin/`, `metal/`, `repair/`, `drain/`) |
| `signoff/` | Sign-off configurations of every release, release 3.1's in `pimc_drain.toml`, and the locked limits |
| `runs/` | Run table, run records and the sign-off record `signoff.csv` |
| `tools/` | Tool commands, synthesis script and tool versions |
