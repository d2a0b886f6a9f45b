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

**Status: release 2.0 signed off.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 43e6968 (run 26), with an empty build
folder, built releases 1.0, 1.1, 1.2 and 2.0 and gave SIGNOFF PASS under
the release bars on all four configurations (30, 31, 31 and 30 checks). The
project's own scripts passed on all four blocks in the same command, which
took 235 minutes with 12 sign-off cores and 12 layout threads on a
machine of 15 cores and 47 GB; the time varies from machine to machine
with the cores and their speed.

Release 2.0 is the block for the next revision of the chip: release 1.2's
function built afresh from the RTL through the whole flow, in release 1.0's
outline with its pins, with 874 spare cells in 46 islands for later
metal-only changes (`make respin`, in `build/respin`). Its abstract is
release 1.0's, byte for byte: the detailed router keeps out of the area
that release 1.0's abstract leaves open along the edges, and a scripted
routing ECO reroutes the six nets that it did not fit there (run record
*Run 25*). The release notes, *Gangjin-PIMC release notes*, are in `doc/`.

The releases and how each is built, at this or any later commit:

| Release | Commit | Built by | Final DEF MD5 |
|---|---|---|---|
| 1.0 | 6e8eded | `make final` | aa80dbbc1d37dcf27db8ebea57149f15 |
| 1.1 | 8a1d1e6 | `make eco`, the first ECO on release 1.0's routed block | 5a222c35a41fc572cff96cf022a1ab6f |
| 1.2 | f441bf3 | `make recovery`, the second ECO on release 1.1's routed block | b4ecf747168606b29769c14b1d7a1d19 |
| 2.0 | 43e6968 | `make respin`, the re-spin from the twice-patched RTL | c6e89f6a66496a20d4f0f096a905c202 |

`make released-md5` compares the three final DEF files of releases 1.0 to
1.2 with these sums, and CI runs it. The first ECO's patches, logic and
stage are in `eco/`, the second's in `eco/recovery/`, and the re-spin's
targets, ECO steps and configuration in `respin/` and
`signoff/pimc_respin.toml`.

## Targets

The targets of the requirements are listed below for the routed block of
release 2.0, from the release run (run 26, commit 43e6968) and the
project's own scripts on that block in the same command ("own"). Runs are
numbered as in the run table in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full-load standard-cell power | <= 76.63 mW (release 1.2's 75.13 mW plus 2%) | 75.34 mW | run 26, own `make respin-power` |
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +13.5 ps func, +1006 ps shift | run 26 |
| Hold at SS and FF | slack >= 0 | +6.4 ps at FF, +22.0 ps at SS, both modes | run 26 |
| SLVT share of cells, spares apart | <= 25% | 12.53% (12.41% with the spares) | run 26, own `make respin-cell-stats` |
| Idle power / full load | <= 15% | 7.35% (5.54 of 75.34 mW) | run 26, own `make respin-power` |
| Partial-load power / full load | <= 55% | 40.41% (30.45 of 75.34 mW) | run 26, own `make respin-power` |
| Flops behind clock gates, spares apart | >= 90% | 98.11% (18,696 of 19,056; 97.87% with the spares) | run 26, own `make respin-cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 26 |
| Static IR drop per rail | <= 3% | 1.75% VDD, 1.55% VSS | run 26 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 26 |
| Die area and outline | release 1.0's, <= 49,735 um2 | 49,734 um2, equal | run 26 |
| Starting utilization with the spares | 62 +- 2% | 62.8% | run 26, own `make respin-check-floorplan` |
| Placed cells | about 85,000 | 94,075 functional and 874 spares (93.2 um2) at LANES = 3 | run 26, own `make respin-cell-stats` |
| Hand-off views | LEF with the notch open, Liberty per corner, netlist, SPEF, SDC; abstract equal to release 1.0's | built and read back; pin access 70 RX pins, 0 DRC; LEF equal to release 1.0's byte for byte | run 26, own `make respin-views respin-abstract` |
| Sign-off power check | <= 120.61 mW (derived) | 119.37 mW | run 26 |
| Largest register skew | <= 34.9 ps | 27.7 ps (29.9 in release 1.0, 29.7 in release 1.2) | run 26 |
| Port skew | <= 20.5 ps | 13.8 ps (18.5 in release 1.0, 18.8 in release 1.2) | run 26 |

The same targets on the routed block of release 1.2, from its release run
(run 19, commit f441bf3):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full-load standard-cell power | <= 79.97 mW (5% below release 1.1) | 75.13 mW (84.18 mW in release 1.1) | run 19, own `make recovery-power` |
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +12.0 ps func, +829 ps shift | run 19 |
| Hold at SS and FF | slack >= 0 | +7.0 ps at FF, +21.1 ps at SS, both modes | run 19 |
| SLVT share of cells | <= 25% | 12.45% | run 19, own `make recovery-cell-stats` |
| Idle power / full load | <= 15% | 6.46% (4.85 of 75.13 mW) | run 19, own `make recovery-power` |
| Partial-load power / full load | <= 55% | 40.19% (30.20 of 75.13 mW) | run 19, own `make recovery-power` |
| Flops behind clock gates | >= 90% | 98.11% (18,696 of 19,056) | run 19, own `make recovery-cell-stats` |
| RX latency, input to output register | <= 4 cycles | 3 cycles, held by the bench assertion | run 19 |
| Static IR drop per rail | <= 3% | 1.66% VDD, 1.54% VSS | run 19 |
| RX samples per cycle, sustained | = 1.0 | 1.0 | run 19 |
| Die area, frozen outline | <= 49,735 um2 | 49,734 um2 | run 19 |
| Placed cells | about 85,000 | 94,829 at LANES = 3 | run 19 |
| Hand-off views | LEF with the notch open, Liberty per corner, netlist, SPEF, SDC | built and read back; LEF equal to release 1.0's; pin access 70 RX pins, 0 DRC | run 19, own `make recovery-views` |
| ECO: cells added | <= 200 | 90 (7.7 um2), none of release 1.1 moved or removed | run 19 |
| ECO: nets rerouted | <= 450 (derived) | 189 | run 19 |
| ECO: sign-off power check | <= 123.90 mW (derived) | 119.14 mW | run 19 |
| ECO: largest register skew | <= 34.9 ps | 29.7 ps (72.9 ps in release 1.1) | run 19 |
| ECO: port skew | <= 20.5 ps | 18.8 ps (39.4 ps in release 1.1) | run 19 |

Releases 1.0 and 1.1 measured, in the same run: setup +11.7 and +6.1 ps,
hold +7.0 ps at FF for both, register skew 29.9 and 72.9 ps, port skew
18.5 and 39.4 ps, power check 127.89 and 128.03 mW, and 94,210 and 94,739
placed cells; run 26 gave the same figures for releases 1.0, 1.1 and 1.2.

The power figures are standard-cell power at TT from gate-level activity of
the routed netlist over the three workloads of section 8.2 of the block
specification, with parasitics extracted from the routed layout and SRAMs
excluded. The full-load workload of releases 1.1, 1.2 and 2.0 is release 1.0's
with one clipped RX sample of each branch in 500 cycles
(`workload_clipped`), so that the counters count. The run record *Run 8:
power figures on the full-load window* reconciles them with the sign-off
command's own power check, which includes the SRAMs. Power by unit and
gate duty before and after the ECO, clock arrivals by register group for
the three releases and the worst paths through the new logic are in the
run record *Runs 18 and 19: power recovery ECO*. Clock arrivals per clock
and corner, the pins, the power grid, the IR budget and what releases 1.1,
1.2 and 2.0 change for the chip are in the *Gangjin-PIMC integration notes*.

The RTL of release 1.0 is frozen at commit ce09358 and locked. The frozen
outline is an L core of 31,131 um2 at 62% starting utilization in a die
box of 315.414 x 157.68 um; section 10.3 of the block specification
derives it.

## Open items and weaknesses

No item of release 2.0 is open: `tb/pending` holds no row. The abstract's
edge obstructions, open after run 24, were closed in run 25 after three
trials of routing keep-outs and a routing ECO (run record *Run 25*).

Release 2.0 has these known weaknesses:

- The routing ECO's steps (`respin/edge_eco.tcl`) name nets and
  coordinates of this layout. Any change upstream of the route stage moves
  them; the flow gate or `make respin-abstract` then fails, and the steps
  must be derived again from the route stage's DRC report and the abstract
  comparison.
- The spare flops and clock gates are clocked by a tree of their own from
  the clock port, built after the main tree and delayed at its head to the
  main tree's mean arrival: with them in the main tree the register skew
  was 38.1 ps (run 22).
- Registers along the SRAMs' edges lie up to 23.9 um from a spare island,
  against about 18 um planned; 147 registers (0.8%) lie farther than 18 um.
- The spares take 0.112 mW in every run, and idle power is 5.54 mW
  against release 1.2's 4.85 mW, with the spares' own clock tree.
- Against release 1.2, `u_solver` takes 0.42 mW and `u_derot` 0.10 mW more
  at full load (run record *Runs 20 to 24*, section 4); the causes were not
  traced.
- The first metal-only change that the spares serve (block specification,
  section 12.4) is planned only; no spare is connected.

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
It then builds, side by side, release 1.1's ECO on the routed block and
release 1.2's ECO on that, with the comparison of the three released final
DEF files against their MD5 sums, and the release 2.0 re-spin from the RTL
through detailed routing, and runs each ECO configuration's and the
re-spin's function checks, flow gate, floorplan and scan check and the
equivalence proof of the routed netlist. It took 38 minutes at `THREADS=4`
from a fresh clone of 6782d4c, beside a sign-off run on the same machine,
and rebuilt that commit's re-spin layout bit for bit. It was not run again
after the spares got their own clock tree (final DEF MD5
ca3a2c55f9e89edd2727b9562d53afa4 in runs 23 and 24); that change, before
its buffers were renamed, gave the same DEF in two build folders. Other
targets:

| Target | Result |
|---|---|
| `make final` | Routed block and GDS in `build/pnr` (about 4 minutes) |
| `make views` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole sign-off runs of releases 1.0, 1.1, 1.2 and 2.0, and the project's own checks on each block (`SIGNOFF_FLAGS=--release` for a release) |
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
| `make eco-mutant-proofs` | Proofs that mutants 20 and 106 of release 1.1 change no output (not in CI; 106 is undecided) |
| `make recovery` | Release 1.2: the second ECO on the routed block of release 1.1, in `build/recovery/pnr` (about 7 minutes) |
| `make recovery-views`, `recovery-power`, `recovery-scan-sim`, ... | The release's targets on the release 1.2 block, with the twice-patched copies |
| `make recovery-power-units` | Power by unit with every clock gate's duty and its flops' power (`make power-units` on release 1.0, `eco-power-units` on 1.1) |
| `make recovery-clock-groups` | Clock arrivals by register group for releases 1.0, 1.1 and 1.2 |
| `make recovery-paths` | Worst paths through the new logic and the counters, release 1.1 against 1.2 |
| `make recovery-picture` | The second ECO's cells on the layout (`build/recovery/pimc_recovery.png`) |
| `make respin` | Release 2.0: the re-spin from the twice-patched RTL with spare cells, edge keep-outs and the routing ECO stage `5_1_edge`, in `build/respin/pnr` (about 12 minutes after synthesis at `THREADS=12`) |
| `make respin-views`, `respin-power`, `respin-scan-sim`, `respin-check-floorplan`, ... | The release's targets on the release 2.0 block |
| `make respin-abstract` | The re-spin's abstract against release 1.0's, strictly and byte for byte |
| `make respin-clock-groups`, `respin-picture` | Clock arrivals by group for releases 1.0, 1.2 and 2.0; the spare islands on the layout |
| `make released-md5` | The three released final DEF files against their MD5 sums |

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
| `eco/` | Release 1.1 ECO: RTL, model and testbench patches, the ECO logic and its layout stage, the mutant proofs; release 1.2 ECO in `eco/recovery/` |
| `respin/` | Release 2.0 re-spin: make targets of the rebuild from the twice-patched RTL with spare cells, and the steps of its routing ECO (`edge_eco.tcl`) |
| `views/` | Committed abstract and Liberty of release 1.0, of release 1.1 in `views/eco/`, of release 1.2 in `views/recovery/` and of release 2.0 in `views/respin/` |
| `signoff/` | Sign-off configurations of releases 1.0, 1.1, 1.2 and 2.0, and the locked limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands, synthesis script and tool versions |
