.. ===========================================================================
.. release.rst    Release notes of the PIM canceller block
.. ===========================================================================

=================================
Gangjin-PIMC release notes
=================================

1. Release 3.1
==============

1.1 Release
-----------

Release 3.1 is release 3.0's function with the drain of the command FIFO
after a core reset repaired, built afresh from the RTL through release
3.0's flow with spare cells, in release 1.0's outline with its pins (block
specification, section 15). A core reset now discards every command word
taken before it, also whole packets that wait in the command FIFO behind a
full response FIFO, and keeps every word taken after ``rst_core_n`` rises.
Its RTL is release 3.0's copy with the patch ``drain/rtl.patch``, and
``make drain`` builds it in ``build/drain``. Synthesis runs at the higher
effort, which brings the placed cells back below release 2.0's. The
abstract equals release 1.0's byte for byte.

The release run from a clean checkout of commit 107fe66 (run 55) gave
SIGNOFF PASS, 30 checks passed, rebuilt the final DEF of the whole
sign-off run of commit a67af24 (run 49) bit for bit, and then rebuilt
release 1.0 by ``make final`` to its released final DEF. ``make ci`` from a
fresh clone passed in 26 minutes (run 56). Global routing repairs hold
ahead of setup in release 3.1's build alone. Release 3.0 is built by
``make repair`` at commit e06d37c, where its final DEF rebuilt bit for bit
(run 37); releases 1.1 to 2.1 are built at commit ce7946e, and release 1.0
by ``make final`` at every commit but 6d5c91d to e1fb799.

1.2 Figures
-----------

From runs 49 and 55 and the project's own scripts on the same layout:

========================================  =================  ================================
Figure                                    Limit              Release 3.1
========================================  =================  ================================
Setup slack at SS, func and shift         >= 0               +11.3 ps, +1150 ps
Hold slack at FF and SS                   >= 0               +7.8 ps, +28.0 ps
Full-load standard-cell power             <= 76.09 mW        74.07 mW (release 3.0: 75.71 mW)
Partial and idle of full load             <= 55%, <= 15%     40.50%, 7.29%
SLVT share and gated flops, spares apart  <= 25%, >= 90%     11.18%, 98.04%
Static IR drop                            <= 3%              2.25% VDD, 1.64% VSS
Sign-off power check                      <= 120.12 mW       118.19 mW
Register skew, port skew                  <= 34.9, 20.5 ps   33.5, 13.1 ps
Placed cells, spares included             about 85,000       94,245 (874 spares)
========================================  =================  ================================

1.3 For the chip
----------------

- Ports, pins, outline and abstract are release 1.0's; every mask is new.
- After a core reset, no command packet taken before it is executed or
  answered, however many wait (interface specification, section 5.2).
- The timing views (``views/drain/pimc_*.lib``) come from release 3.1's
  own layout, and the 16 scan chains hold 19,089 flops.

1.4 Open items
--------------

None of release 3.1. The drain fault that it repairs stays open in release
3.0, with the bench rounds that fail on its RTL (``tb/pending``).

2. Release 3.0
==============

2.1 Release
-----------

Release 3.0 is release 2.0's function with three repairs, built afresh from
the RTL through release 2.0's flow with spare cells, in release 1.0's
outline with its pins (block specification, section 14). A fabric reset no
longer writes the port's bits into the command FIFO, a core reset reaches
the fabric side only through a synchronizer on ``clk_fabric``, and the
residual capture starts only on a pairing that is m*. Its RTL is release
2.0's twice-patched copy with the patch ``repair/rtl.patch``, and ``make
repair`` builds it in ``build/repair``. The abstract equals release 1.0's
byte for byte. Release 2.1's change of the TX input gate is not in it.

The whole sign-off run of commit e06d37c (run 36) gave SIGNOFF PASS, 29 checks passed. ``make
ci`` from a fresh clone of d9f2c6c passed in 32 minutes (run 34). Releases
1.1 to 2.1 are built at commit ce7946e, where all five earlier final DEF
files rebuilt bit for bit (run 30).

2.2 Figures
-----------

From run 36 and the project's own scripts on the same layout:

========================================  =================  ================================
Figure                                    Limit              Release 3.0
========================================  =================  ================================
Setup slack at SS, func and shift         >= 0               +8.1 ps, +1375 ps
Hold slack at FF and SS                   >= 0               +8.8 ps, +27.1 ps
Full-load standard-cell power             <= 76.09 mW        75.71 mW (release 2.0: 75.34 mW)
Partial and idle of full load             <= 55%, <= 15%     40.45%, 7.60%
SLVT share and gated flops, spares apart  <= 25%, >= 90%     14.09%, 98.04%
Static IR drop                            <= 3%              2.35% VDD, 1.89% VSS
Sign-off power check                      <= 120.12 mW       119.80 mW
Register skew, port skew                  <= 34.9, 20.5 ps   30.1, 19.4 ps
Placed cells, spares included             about 85,000       97,642 (874 spares)
========================================  =================  ================================

2.3 For the chip
----------------

- Ports, pins, outline and abstract are release 1.0's; every mask is new.
- ``cfg_in_tready`` falls after the second or third ``clk_fabric`` edge
  after ``rst_core_n`` is asserted, and a packet that starts after a core
  reset is executed even when its first beat is taken before then
  (interface specification, section 5.2).
- The timing views (``views/repair/pimc_*.lib``) come from release 3.0's
  own layout, and the 16 scan chains hold 19,083 flops.

2.4 Open items
--------------

The drain of the command FIFO after a short core reset, repaired in
release 3.1 (``tb/pending``). The faults that release 3.0 repairs stay open
in releases 1.0 to 2.1, each with the bench test that fails on their RTL.

3. Release 2.1
==============

3.1 Release
-----------

Release 2.1 is the first metal-only change of the re-spin: release 2.0's
routed block with nine spare cells of two islands rewired, so that the
clock gate ``u_bulk.u_gate_input`` opens only for accepted samples, in the
two cycles after each strobe and in reset (block specification, section
13). Its RTL is release 2.0's twice-patched copy with the patch of
``eco/metal/``, and ``make metal`` builds it in ``build/metal`` from
release 2.0's final database. No cell is added, removed, moved or resized,
and the layers M8, M9, V7 and V8 are untouched. The abstract equals release
1.0's byte for byte. At commit ce7946e, ``make final``, ``make eco``,
``make recovery`` and ``make respin`` rebuild releases 1.0 to 2.0 bit for
bit, and ``make released-md5`` checks the four final DEF files.

The whole sign-off run of commit 9dedc95 (run 27) gave SIGNOFF OPEN, with
29 checks passed and setup at SS open. The release run of the five
configurations (run 28) was stopped after release 1.0's pass and is to be
run again. ``make ci`` from a clean clone of c7cabb4 (run 29) rebuilt
release 2.1's final DEF bit for bit (MD5 2320361acb41179e171501b3fed61d81).

3.2 Figures
-----------

From run 27 and the project's own scripts on the same layout:

========================================  =================  ================================
Figure                                    Limit              Release 2.1
========================================  =================  ================================
Partial-load standard-cell power          <= 30.39 mW        30.07 mW (release 2.0: 30.45 mW)
Full-load and idle standard-cell power    <= 75.72, 5.57 mW  75.34, 5.54 mW
Setup slack at SS, func and shift         >= 0               -73.6 ps (open), +1007 ps
Hold slack at FF and SS                   >= 0               +6.4 ps, +22.0 ps
SLVT share and gated flops, spares apart  <= 25%, >= 90%     12.53%, 98.11%
Static IR drop                            <= 3%              1.75%
Cells added, removed, moved, resized      0                  0
Nets rerouted                             <= 40              21
Sign-off power check                      <= 119.74 mW       119.37 mW
Register skew, port skew                  <= 34.9, 20.5 ps   27.8, 13.8 ps
========================================  =================  ================================

3.3 For the chip
----------------

- Ports, pins, outline, abstract and base layers are release 2.0's. A chip
  revision takes release 2.1 by new masks of M1 to M7 and V1 to V6.
- Chain 12 gains the spare flop at position 109 and has 1,192 flops.
- The timing views (``views/metal/pimc_*.lib``) come from release 2.1's own
  layout.

3.4 Open items
--------------

The new enable misses setup at SS by 73.6 ps (``tb/pending``). The gate's
clock pin arrives 126 ps into the tree, while the TX ports arrive 270 ps
after its mean, and the slot term's own logic ends 29 ps past the enable's
required time before any spare cell. Three structures were tried (run
record *Runs 27 and 28*, section 4). The mend is an RTL change of the
base, so release 2.1 is not fit for a chip revision as built.

4. Release 2.0
==============

4.1 Release
-----------

Release 2.0 is the block for the next revision of the chip: release 1.2's
function, built afresh from the RTL through the whole flow, in release
1.0's outline with its pins and grid, with spare cells for later
metal-only changes (block specification, section 12). Its RTL is the
twice-patched copy that release 1.2's sign-off names, and no other RTL
change is made; its netlist is release 1.2's reference synthesis of that
copy. ``make respin`` builds it in ``build/respin``, with 874 spare cells
in 46 islands on a 25 um grid (93.2 um2), whose flops and clock gates are
clocked by a tree of their own from the clock port. ``make final``,
``make eco`` and ``make recovery`` still rebuild releases 1.0, 1.1 and 1.2
bit for bit, and ``make released-md5`` checks the three final DEF files.

The re-spin's detailed router keeps out of the area that release 1.0's
abstract leaves open along the edges, and a scripted routing ECO reroutes
the six nets that it did not fit there (run record *Run 25*, sections 1
and 2), so that the abstract is release 1.0's, byte for byte, and a top
routed against release 1.0's abstract takes release 2.0 unchanged. The
release is commit 43e6968: ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=12 THREADS=12`` from a clean checkout of it, with
``build/`` a new link to an empty folder, built all four releases and gave
SIGNOFF PASS under the release bars on the four configurations (run 26),
and the project's own scripts passed on all four blocks. No item is open.

4.2 Figures
-----------

From run 26 and the project's own scripts on the same layout:

========================================  ==============  ========================================
Figure                                    Limit           Release 2.0
========================================  ==============  ========================================
Full-load standard-cell power             <= 76.63 mW     75.34 mW (release 1.2: 75.13 mW)
Partial and idle of full load             <= 55%, 15%     40.41%, 7.35%
Setup slack at SS, func and shift         >= 0            +13.5 ps, +1006 ps
Hold slack at FF and SS                   >= 0            +6.4 ps, +22.0 ps
SLVT share and gated flops, spares apart  <= 25%, >= 90%  12.53%, 98.11%
Static IR drop, VDD and VSS               <= 3%           1.75%, 1.55%
Starting utilization with the spares      62 +- 2%        62.8%
Placed cells                              about 85,000    94,075 functional and 874 spares
Sign-off power check                      <= 120.61 mW    119.37 mW
Register skew                             <= 34.9 ps      27.7 ps
Port skew                                 <= 20.5 ps      13.8 ps
========================================  ==============  ========================================

4.3 For the chip
----------------

- Ports, pins, pin layers, outline, notch and power grid are release
  1.0's. The abstract (``views/respin/pimc.lef``) is release 1.0's, byte
  for byte: every wire of the re-spin lies inside release 1.0's
  obstructions or pins.
- The timing views (``views/respin/pimc_*.lib``) come from the re-spin's
  own layout, one session a corner.
- Function, register map and power figures are release 1.2's within the
  figures above; the spares take 0.112 mW in every run.

4.4 Not run
-----------

The first metal-only change that the spares serve was planned only at
release 2.0. Release 2.1 builds it (section 3).

5. Release 1.2
==============

5.1 Release
-----------

Release 1.2 is release 1.1 with a second ECO that lowers the full-load
power. The residual tap opens in the solver's capture state for RX samples
of the captured branch only, and the de-rotator's operands are held at zero
between tapped samples, so ``u_derot`` runs for the 128 samples of a
capture and its drain instead of for every RX sample of a solve (block
specification, sections 6.2, 6.8 and 11). The counters, flag stage and
clear strobes of release 1.1 get clock branches of their own, which brings
the register and port skew back to release 1.0's. Function at the ports is
unchanged. The release is commit f441bf3. ``make final`` and ``make eco``
rebuild releases 1.0 and 1.1 bit for bit, and ``make recovery`` applies
``eco/recovery/rtl.patch`` after release 1.1's patch and adds the change to
release 1.1's routed database: 90 cells of 7.7 um2, none of release 1.1
moved or removed, 161 resized to the SLVT flavour, 189 nets rerouted. The
run record *Runs 18 and 19: power recovery ECO* describes the stage, the
power by unit and clock arrivals by group, and what failed on the way.

The release run (run 19) was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=12`` from a clean checkout of f441bf3, with ``build/`` a new
link to an empty folder. It built release 1.0, release 1.1 on it and
release 1.2 on that, and ran the sign-off command on each configuration
with the project's own scripts on each block. It took 88 minutes with 12
sign-off cores on a machine of 15 cores; the time varies from machine to
machine. All
three gave SIGNOFF PASS under the release bars: release 1.0 with 30 checks
passed, release 1.1 with 31 and release 1.2 with 31 (antenna, levels and
faults had nothing to judge), its record check holding all 19 figures to
run 18 and its frozen check finding no change of ports, pins, pin order,
outline or placement. The final DEF MD5 sums were those of releases 1.0 and
1.1 and b4ecf747168606b29769c14b1d7a1d19 for release 1.2. Every own script
passed on the release 1.2 block: the four-state checks on RTL and routed
netlist, the scan shift check, both equivalence proofs, the power figures
and power by unit, the clock report and clock groups, the cell statistics,
the floorplan and scan check, the view checks and the pin-access check.
Later commits change documents and the way the CI script installs pytest.

5.2 Views
---------

The views of release 1.2 are built by ``make recovery-views`` into
``build/recovery/views`` by the release's scripts. The abstract and the
three Liberty models are committed under ``views/recovery/``, and the
sign-off run of the ECO holds them equal to the rebuilt ones. The abstract
is equal, byte for byte, to release 1.1's, so pins, pin order and outline
are unchanged. The Liberty models are rebuilt, one session a corner. The
view checks passed as for release 1.0 (section 7.2), with ``make
pin-access`` routing a test top to all 70 RX pins without a violation.

5.3 Targets and results
-----------------------

The targets of the requirements and of this release, and the results of
the release run on the release 1.2 block, are given below.

========================================  ==============  ========================================
Target                                    Limit           Result
========================================  ==============  ========================================
Full-load standard-cell power             at most 79.97   75.13 mW (84.18 mW in release 1.1)
Setup at SS 0.63 V 100 C, 5% OCV          slack >= 0      +12.0 ps (func), +829 ps (shift)
Hold at SS and FF                         slack >= 0      +21.1 ps (SS), +7.0 ps (FF), both modes
SLVT share of cells                       at most 25%     12.45%
Idle standard-cell power / full load      at most 15%     6.46% (4.85 of 75.13 mW)
Partial-load power / full load            at most 55%     40.19% (30.20 of 75.13 mW)
Flops behind clock gates                  at least 90%    98.11%
RX latency, input to output register      at most 4       3 cycles
Static IR drop per rail                   at most 3%      1.66% (VDD), 1.54% (VSS)
RX samples per cycle                      1.0             1.0
Die area of the frozen outline            49,735 um2      49,734 um2
ECO cells added                           at most 200     90 (7.7 um2)
ECO nets rerouted                         at most 450     189
Power check (sign-off, SRAM included)     at most 123.90  119.14 mW
Largest register skew                     at most 34.9    29.7 ps
Port skew                                 at most 20.5    18.8 ps
Release cells moved or removed            none            none (frozen placement, ports, pins)
========================================  ==============  ========================================

The full-load power is that of ``workload_clipped``. The bounds on rerouted
nets and on the sign-off power figure are derived in the run record, and
the skew bounds are release 1.0's 29.9 and 18.5 ps plus 5 and 2 ps.

5.4 Known limits
----------------

The limits of release 1.0 (section 7.4) hold, with 94,829 placed cells.
The block's worst setup path in the flow's timing is the flag register's
input (+5.2 ps). The partial-load power falls by less than the full load,
so its share rises from 36.1% to 40.2%. The units whose clocks run without
work in the partial and idle runs, listed in section 6 of the run record
(``u_nco.u_delay_gate``, ``u_basis_live.u_gate_envelope``, the lanes'
output gates, ``u_bulk.u_gate_input`` and the counters' event gate), are
left for a later release.

5.5 Open items
--------------

``tb/pending`` lists nothing. The mutant check of this configuration
catches 26 of 30 mutants over all modules and 17 of 20 in control logic.
Of its survivors, two only open a clock gate, which the four-state check
of release 1.2 catches, and five were answered by reading the RTL, with no
proof run (``eco/recovery/mutants.rst``). The catch of mutant 24 rests on
the case ``solve_branches`` fixing the length of one solve in cycles,
which the specification only bounds. The proof that mutant 106 of release
1.1 leaves every output unchanged (``make eco-mutant-proofs``) was still
undecided after 1,800 s, so the target fails on it, and the claim for that
mutant rests on the reasoning of the release 1.1 run record (section 8).
The project's equivalence proof takes the release's synthesis of the
twice-patched RTL as its reference, because taken straight against the RTL
the checker gave no answer.

6. Release 1.1
==============

6.1 Release
-----------

Release 1.1 is release 1.0 with one functional ECO: four saturation
counters, SAT_COUNT[b] at 0x018 + b, which count the corrected RX output
samples of each branch that ``sat_16`` clipped (interface specification,
sections 3.2, 4.1, 4.2, 5 and 6). The release is commit 8a1d1e6. Its RTL,
constraints and layout scripts of release 1.0 are unchanged, and ``make
final`` rebuilds the routed database of release 1.0 bit for bit. ``make
eco`` applies ``eco/rtl.patch`` to a copy of the RTL and adds the change to
that database by the ECO stage: 529 cells of 69.1 um2, none of release 1.0
moved or removed, 746 nets rerouted. The run record *Runs 15 to 17:
saturation counters by functional ECO* describes the stage and what failed
on the way.

The release run (run 17) was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=12`` from a clean checkout of 8a1d1e6, with ``build/`` a new
link to an empty folder. It built release 1.0 and ran its sign-off and own
scripts, then built the ECO and ran the sign-off command with the
configuration ``signoff/pimc_eco.toml`` and the own scripts on the ECO's
block. It took 62 minutes. Both configurations gave SIGNOFF PASS under the
release bars: release 1.0 with 30 checks passed and four with nothing to
judge (frozen, antenna, levels and faults), the ECO with 31 passed and
three with nothing to judge (antenna, levels and faults), its record check
holding all 19 figures to run 16 and its frozen check finding no change of
ports, pins, pin order, outline or placement. The release's final DEF had
the MD5 sum aa80dbbc1d37dcf27db8ebea57149f15 of release 1.0, the ECO's
5a222c35a41fc572cff96cf022a1ab6f. Every own script passed on both blocks:
the four-state checks on RTL and routed netlist, the scan shift check, the
equivalence proofs, the power figures, the clock report, the cell
statistics, the floorplan and scan check, the view checks and the
pin-access check. Later commits change documents and pictures only.

6.2 Views
---------

The views of release 1.1 are built by ``make eco-views`` into
``build/eco/views`` by the same scripts as release 1.0's. The abstract and
the three Liberty models are committed under ``views/eco/``, and the ECO's
sign-off run holds them equal to the rebuilt ones. The abstract is equal,
byte for byte, to release 1.0's: the pins, their order and the outline are
unchanged. The Liberty models are rebuilt from the ECO's block. The view
checks passed as for release 1.0 (section 7.2), with ``make pin-access``
routing a test top to all 70 RX pins without a violation. The netlist
holds the 73 new flops on the scan chains (integration notes, section 9).

6.3 Targets and results
-----------------------

The targets of the requirements and the results of the release run on the
ECO's block are given below.

========================================  ==============  ========================================
Target                                    Limit           Result
========================================  ==============  ========================================
Setup at SS 0.63 V 100 C, 5% OCV          slack >= 0      +6.1 ps (func), +797 ps (shift)
Hold at SS and FF                         slack >= 0      +23.0 ps (SS), +7.0 ps (FF)
SLVT share of cells                       at most 25%     12.24%
Idle standard-cell power / full load      at most 15%     5.97% (5.02 of 84.18 mW)
Partial-load power / full load            at most 55%     36.07% (30.37 of 84.18 mW)
Flops behind clock gates                  at least 90%    98.11%
RX latency, input to output register      at most 4       3 cycles
Static IR drop per rail                   at most 3%      1.66% (VDD), 1.54% (VSS)
RX samples per cycle                      1.0             1.0
Die area of the frozen outline            49,735 um2      49,734 um2
ECO cells added                           at most 1,000   529 (69.1 um2)
ECO nets rerouted                         at most 2,000   746
Release cells moved or removed            none            none (frozen placement, ports, pins)
========================================  ==============  ========================================

The full-load power is that of ``workload_clipped``, the release's
full-load case with one clipped RX sample of each branch in 500 cycles.
The setup figure is that of a counter path, the hold figure that of a
release path.

6.4 Known limits
----------------

The limits of release 1.0 (section 7.4) hold, with 94,739 placed cells.
The counters' clock branch arrives up to 25 ps after the latest register
of release 1.0 at SS, so the largest register skew is 72.9 ps (29.9 ps in
release 1.0) and the port skew 39.4 ps (18.5 ps). The counters' paths meet
setup with 6.2 ps and the flag's with 8.0 ps by the flow's extraction.

6.5 Open items
--------------

Nothing is open in ``signoff/pending``. The ECO's mutant check draws in the
modules that the ECO changes or adds and leaves four survivors, within its
bars: two only open a clock gate, which the four-state check catches, and
two change nothing that the block does. Release 1.0 misses one item that
release 1.1 fixes: its reference model copied staged branch enables and NCO
steps at a strobe in the cycle of the write, where the specification copies
them at a strobe two or more cycles later. The model now follows the
specification, and the case ``commit_strobe`` places strobes zero, one and
two cycles after a staged ENABLE and NCO_STEP write. The release RTL passes
it, so no RTL change followed.

7. Release 1.0
==============

7.1 Release
-----------

Release 1.0 is the ``pimc`` block at commit 6e8eded, with ``LANES`` = 3
and 10 SRAM macros, routed in the frozen outline of section 10.3 of the
block specification. The release run (run 14 of the run table) was ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a clean checkout,
with ``build/`` a new link to an empty folder. It built the block from the
RTL, wrote and checked the views, ran the sign-off command with the release
bars, and then the project's own scripts. It took 32 minutes and ended in
SIGNOFF PASS with 30 checks passed and four with nothing to judge (frozen,
antenna, levels and faults), the record check holding every figure to
run 13. Every own script passed: both four-state checks, the scan shift
check, both equivalence proofs, the power figures, the clock report, the
cell statistics, the view checks and the pin-access check. The run record
*Runs 12 to 14: RX pins on the notch edges* gives the report lines. Later
commits change documents and pictures only.

7.2 Views
---------

The hand-off views are built by ``make views`` into ``build/views`` and are
described in section 1 of the integration notes. The abstract and the three
Liberty models are also committed under ``views/``, and the sign-off run
holds them equal to the rebuilt ones. The views and the checks that passed
on them in the release run are listed below.

=======================  =====================================================
View                     Checks passed
=======================  =====================================================
``pimc.gds``             Sign-off DRC, LVS, routing and layout checks
``pimc.lef``             Size, L outline, notch open on every layer, RX pins
                         with a clear track, pins equal to the netlist's
                         ports, supply pins; ``make pin-access``
``pimc.v``               Links with every cell, taps and fill left out
``pimc_fill.v``          Links with every cell of the layout
``pimc.spef``            Every driven net with a load annotated
``pimc_SS/TT/FF.lib``    Pins equal to the abstract, clock-to-output falling
                         from SS to FF, each written in a session of its own
``pimc_func/shift.sdc``  Same slack as the project's constraints
``pimc_*.saif``          Written by ``make power`` for the three workloads
=======================  =====================================================

7.3 Targets and results
-----------------------

The targets of the requirements and the results of the release run are
given below.

========================================  ==============  ========================================
Target                                    Limit           Result
========================================  ==============  ========================================
Setup at SS 0.63 V 100 C, 5% OCV          slack >= 0      +11.7 ps
Hold at SS and FF                         slack >= 0      +23.0 ps (SS), +7.0 ps (FF)
SLVT share of cells                       at most 25%     12.25%
Idle standard-cell power / full load      at most 15%     5.89% (4.95 of 84.04 mW)
Partial-load power / full load            at most 55%     35.99% (30.24 of 84.04 mW)
Flops behind clock gates                  at least 90%    98.12%
RX latency, input to output register      at most 4       3 cycles
Static IR drop per rail                   at most 3%      1.66% (VDD), 1.54% (VSS)
RX samples per cycle                      1.0             1.0
Die area of the frozen outline            49,735 um2      49,734 um2
========================================  ==============  ========================================

7.4 Known limits
----------------

The limits below hold for this release and are stated in the README and
the integration notes:

- The block has 94,210 placed cells, 11% over the planned 85,000, and 10
  SRAM macros at ``LANES`` = 3.
- The IR figures take every M9 strap as an ideal supply. The chip's grid
  may add at most 1.34% on VDD and 1.46% on VSS at full load.
- SRAM timing and power rest on the macros' typical-only abstract models.
- There is no timing model of scan shift; the top times shift flat.
- The scan check simulates shift only. There is no capture or ATPG run.
- The sign-off rtl check rests 1,058 of 57,775 compare points on random
  cycles, and its DRC deck ran on 103 of the die's 512 windows.

7.5 Open items
--------------

Nothing is open in ``signoff/pending``. The sign-off mutant check leaves
four survivors, within its bars: the four-state bench catches three of
them, and the fourth sits in select logic that the solver never drives. The
reference model copies staged branch enables and NCO steps at a strobe in
the cycle of the write, where the specification copies them at a strobe
two or more cycles later, and no case places a strobe that close to a
staged write.
