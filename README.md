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

**Status: release 2.1 built, with one open item.** The whole sign-off run
of release 2.1 (run 27, commit 9dedc95) gave SIGNOFF OPEN: 29 checks
passed, and setup at SS stands open in `tb/pending`. The release run of the
five configurations from a clean clone of 9dedc95 (run 28) was stopped
after release 1.0's SIGNOFF PASS, with releases 1.0 and 1.1 rebuilt bit for
bit, so that CI could be run before the session's end; it is to be run
again. `make ci` from a clean clone of c7cabb4 (run 29) passed and
rebuilt release 2.1's final DEF bit for bit.

Release 2.1 is the first metal-only change of the re-spin (`make metal`, in
`build/metal`). It rewires nine spare cells of release 2.0's routed block
so that the clock gate of the TX input register, `u_bulk.u_gate_input`,
opens only for accepted samples, in the two cycles after a strobe and in
reset. Every cell keeps its place and size, M8, M9 and their vias are
untouched, and the abstract equals release 1.0's byte for byte, so a chip
revision takes it by new masks of M1 to M7 and V1 to V6. Partial-load
power falls from 30.45 to 30.07 mW. The new enable misses setup at SS by
73.6 ps: the gate's clock pin stands early in the tree and the TX ports
arrive late, so no metal-only change can meet it (block specification,
section 13.4). At the slow corner the gate can then miss an accepted
sample, so release 2.1 is not fit for a revision until an RTL change of the
base mends it. Release 2.0 (run 26) stays the signed-off block.

Release 2.0 is the block for the next revision of the chip: release 1.2's
function built afresh from the RTL through the whole flow, in release 1.0's
outline with its pins, with 874 spare cells in 46 islands for later
metal-only changes (`make respin`, in `build/respin`). Its abstract is
release 1.0's, byte for byte: the detailed router keeps out of the area
that release 1.0's abstract leaves open along the edges, and a scripted
routing ECO reroutes the six nets that it did not fit there (run record
*Run 25*). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 43e6968 (run 26) gave SIGNOFF PASS under the release bars on releases
1.0, 1.1, 1.2 and 2.0 (30, 31, 31 and 30 checks). The release notes,
*Gangjin-PIMC release notes*, are in `doc/`.

The releases and how each is built, at this or any later commit:

| Release | Commit | Built by | Final DEF MD5 |
|---|---|---|---|
| 1.0 | 6e8eded | `make final` | aa80dbbc1d37dcf27db8ebea57149f15 |
| 1.1 | 8a1d1e6 | `make eco`, the first ECO on release 1.0's routed block | 5a222c35a41fc572cff96cf022a1ab6f |
| 1.2 | f441bf3 | `make recovery`, the second ECO on release 1.1's routed block | b4ecf747168606b29769c14b1d7a1d19 |
| 2.0 | 43e6968 | `make respin`, the re-spin from the twice-patched RTL | c6e89f6a66496a20d4f0f096a905c202 |
| 2.1 (open item) | 9dedc95 | `make metal`, the metal-only ECO on release 2.0's routed block | 2320361acb41179e171501b3fed61d81 |

`make released-md5` compares the four final DEF files of releases 1.0 to
2.0 with these sums, and CI runs it. The first ECO's patches, logic and
stage are in `eco/`, the second's in `eco/recovery/`, the re-spin's
targets, ECO steps and configuration in `respin/` and
`signoff/pimc_respin.toml`, and the metal-only ECO's in `eco/metal/` and
`signoff/pimc_metal.toml`.

## Targets

The targets of the requirements are listed below for the routed block of
release 2.1, from run 27, the recorded whole run of commit 9dedc95, and the project's own scripts on that block
("own"). Runs are numbered as in the run table in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partial-load standard-cell power | <= 30.39 mW (release 2.0's 30.45 mW less 0.06) | 30.07 mW | own `make metal-power` |
| Full-load and idle standard-cell power | <= 75.72 and 5.57 mW (release 2.0 plus 0.5%) | 75.34 and 5.54 mW | own `make metal-power` |
| Setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | **-73.6 ps func** at `u_bulk.u_gate_input` ENA, the one failing endpoint (open item); +1007 ps shift | run 27 |
| Hold at SS and FF | slack >= 0 | +6.4 ps at FF, +22.0 ps at SS, both modes | run 27 |
| SLVT share of cells, spares apart | <= 25% | 12.53% | own `make metal-cell-stats` |
| Idle power / full load | <= 15% | 7.35% (5.54 of 75.34 mW) | own `make metal-power` |
| Partial-load power / full load | <= 55% | 39.91% (30.07 of 75.34 mW) | own `make metal-power` |
| Flops behind clock gates, spares apart | >= 90% | 98.11% (18,696 of 19,056) | own `make metal-cell-stats` |
| RX latency and samples per cycle | <= 4 cycles, = 1.0 | 3 cycles, 1.0 | run 27 |
| Static IR drop per rail | <= 3% | 1.75% | run 27 |
| Die area and outline | release 1.0's | 49,734 um2, equal | run 27 |
| Hand-off views | as release 2.0; abstract equal to release 1.0's | built and read back; pin access 70 RX pins, 0 DRC; LEF equal to release 1.0's byte for byte | own `make metal-views metal-abstract` |
| Cells added, removed, moved, resized | 0 each | 0 each; base layers, pins, outline, ports, clock tree, M8, M9, V7 and V8 unchanged | run 27 |
| Nets rerouted | <= 40 (derived) | 21 (20 touched and one neighbour) | run 27 |
| Sign-off power check | <= 119.74 mW (derived) | 119.37 mW | run 27 |
| Largest register skew and port skew | <= 34.9 and 20.5 ps | 27.8 and 13.8 ps | run 27 |

The same targets on the routed block of release 2.0, from its release run
(run 26, commit 43e6968) and the project's own scripts on that block in the
same command:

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

One item of release 2.1 is open in `tb/pending`:

| Item | Limit | Best | Cause |
|---|---|---|---|
| `pimc-metal:slack:setup/func/SS` | slack >= 0 | -73.6 ps (sign-off, run 27), -80.6 ps (flow) at `u_bulk.u_gate_input` ENA | The gate's clock pin arrives 126 ps into the tree at SS, while the TX ports arrive 270 ps after the tree's mean of 265 ps. The branch enable of the slot leaves its gate 29 ps after the enable's required time, before any spare. Three structures gave -159.5, -134.0 and -104.5 ps at global route (block specification, section 13.4). The mend is an RTL change of the base. |

No item of release 2.0 is open. Releases 2.0 and 2.1 have these known
weaknesses:

- The routing ECO's steps (`respin/edge_eco.tcl`) name nets and
  coordinates of this layout. Any change upstream of the route stage moves
  them; the flow gate or `make respin-abstract` then fails, and the steps
  must be derived again from the route stage's DRC report and the abstract
  comparison.
- The metal-only ECO finds its cells by name and structure: the registers
  `strobe_seen` and `valid_1`, a hold buffer named `hold*` on `valid_1`'s D
  pin, and the gate behind it that takes `tx_valid`, the reset and one
  branch enable. It stops with an error where the netlist differs.
- The spare flops and clock gates are clocked by a tree of their own from
  the clock port, built after the main tree and delayed at its head to the
  main tree's mean arrival: with them in the main tree the register skew
  was 38.1 ps (run 22). The tree takes 0.564 mW and the spares' clock pins
  0.112 mW in every run (run record *Runs 27 and 28*, section 8), and
  release 2.1's flop needs the tree to run.
- Against release 1.2, `u_solver` takes 0.42 mW more at full load, from
  longer wires on its engine's busy nets and the repair cells that came
  with them, and `u_derot` 0.10 mW more in every run, because synthesis
  moved the operand hold behind its first stage (run record *Runs 27 and
  28*, section 8). Why the placement lengthened the engine's wires was not
  traced.
- Registers along the SRAMs' edges lie up to 23.9 um from a spare island,
  against about 18 um planned; 147 registers (0.8%) lie farther than 18 um.
- The spare rule of the floorplan and scan check, kept from release 2.0,
  checks an unused spare's clock, scan input, chain and outputs, not its
  other inputs. The scan shift check holds a used spare that is not a flop
  to its master alone. The cell statistics count the used spare flop with
  the spares.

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
release 1.2's ECO on that, and the release 2.0 re-spin from the RTL through
detailed routing followed by the release 2.1 metal-only ECO on its routed
block. It runs each ECO configuration's and the re-spin's function checks,
flow gate, floorplan and scan check and the equivalence proof of the routed
netlist, compares the abstracts of releases 2.0 and 2.1 with release 1.0's,
and last compares the four released final DEF files with their MD5 sums.
CI's own run on the landing of commit 2feb771, from a fresh clone at the
default `THREADS=8`, took 3,535 s (59 minutes), with the flow of release
2.0 and without release 2.1. With release 2.1, `make ci` from a fresh clone
of c7cabb4 at the default `THREADS=8` took 77 minutes on a machine of 15
cores and 47 GB with nothing else running (run 29), against the plan's
about 50 minutes: the unit tests alone took 10 minutes, and the metal-only
chain's function checks and build follow the re-spin's in one chain. Other
targets:

| Target | Result |
|---|---|
| `make final` | Routed block and GDS in `build/pnr` (about 4 minutes) |
| `make views` | Abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole sign-off runs of releases 1.0, 1.1, 1.2, 2.0 and 2.1, and the project's own checks on each block (`SIGNOFF_FLAGS=--release` for a release) |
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
| `make released-md5` | The four released final DEF files against their MD5 sums |
| `make metal` | Release 2.1: the metal-only ECO on release 2.0's routed block, in `build/metal/pnr` (about 3 minutes at `THREADS=8`); `make metal-groute` stops after the edit and global route and prints the new paths' slack |
| `make metal-views`, `metal-power-units`, `metal-scan-sim`, `metal-check-floorplan`, ... | The release's targets on the release 2.1 block |
| `make metal-abstract`, `metal-picture` | The abstract against release 1.0's, byte for byte; the used spares and the change's nets on the layout |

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
| `eco/` | Release 1.1 ECO: RTL, model and testbench patches, the ECO logic and its layout stage, the mutant proofs; release 1.2 ECO in `eco/recovery/`; release 2.1 metal-only ECO in `eco/metal/` |
| `respin/` | Release 2.0 re-spin: make targets of the rebuild from the twice-patched RTL with spare cells, and the steps of its routing ECO (`edge_eco.tcl`) |
| `views/` | Committed abstract and Liberty of release 1.0, of release 1.1 in `views/eco/`, of release 1.2 in `views/recovery/`, of release 2.0 in `views/respin/` and of release 2.1 in `views/metal/` |
| `signoff/` | Sign-off configurations of releases 1.0, 1.1, 1.2, 2.0 and 2.1, and the locked limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands, synthesis script and tool versions |
