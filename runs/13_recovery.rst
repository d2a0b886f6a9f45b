.. ===========================================================================
.. 13_recovery.rst    Release 1.2: power recovery by a second ECO
.. ===========================================================================

========================================
Runs 18 and 19: power recovery ECO
========================================

1. Change
=========

Release 1.1 opened the residual tap for the whole solve, so the de-rotator
``u_derot`` ran on every RX sample of all four branches at full load: its
18 clock gates had a duty of 1.0 and it took 7.47 mW of the 84.18 mW of
standard-cell power (``make eco-power-units``). Release 1.2 opens the tap
in the capture state for samples of the captured branch only, and holds the
de-rotator's operands at zero between tapped samples (block specification,
sections 6.2, 6.8 and 11). Function at the ports is unchanged.

The RTL change is ``eco/recovery/rtl.patch``, applied after release 1.1's
patch. The solver decodes the capture state (``cap_residual``), the tap
register takes that decode, and the tapped sample is qualified by the input
register's own branch against the solver's branch register (review P1).
The de-rotator's operands are ANDed with ``res_valid`` (review P4).
``eco/recovery/model.patch`` and ``eco/recovery/tb.patch`` add the case
``solve_branches`` (a solve on each branch with RX aligned to TX and
shifted by one slot) and the four-state checks of the tap and de-rotator
gates with the drain of ``LAT_CORDIC`` + 4 cycles (review P5).

The counters, flag stage and clear strobes of release 1.1 get clock
branches of their own (review P2), and the repair covers the fan-in and
fan-out of every flop whose clock moves, scan hops included (review P3).
``make final`` and ``make eco`` still rebuild releases 1.0 and 1.1 with
final DEF MD5 sums aa80dbbc1d37dcf27db8ebea57149f15 and
5a222c35a41fc572cff96cf022a1ab6f.

2. ECO stage
============

``make recovery`` synthesizes the twice-patched RTL by the release's own
script (the reference of the equivalence proof), synthesizes the ECO logic
alone (``eco/recovery/pimc_recovery_eco.sv``, 38 cells), and runs
``eco/recovery/recovery.tcl`` on the routed database of release 1.1. Each
step saves a database (``eco_1_insert``, ``eco_2_route``, ``eco_3_repair``,
``eco_4_fill``), and the release's final stage writes the checks, DEF and
GDS. The stage finds every object by query:

1. Every release cell is locked and the fill removed. The taps are the QN
   pins of the solver's state and branch registers, the RX input
   register's branch, the difference register and its valid. The taps of
   the solver and RX input registers leave through a buffer beside the
   register, so that no wire to the ECO logic loads a release path.
2. The gate ahead of ``u_rx.tap_open`` takes the capture decode in place of
   the busy flag. Synthesis shares that gate with the busy flag's hold
   term, so a twin of it drives the tap register alone. Every load of the
   open tap takes it qualified by the branch compare.
3. Every load of a difference register bit that reaches the de-rotator
   alone takes the held operand through an OR gate beside the register. A
   buffer or inverter that also feeds other registers or a scan hop gets a
   twin, down a chain of them, for its de-rotator loads (133 loads held,
   24 twins).
4. The counters' gate takes the clock from a buffer beside the driver of
   the tree net four levels above the register file's leaf, with a second
   buffer after the gate; the flag stage's gate takes a delay buffer on the
   nearest release net that feeds one release gate; the clear strobes get
   a leaf buffer of their own.
5. The router's edit session places and routes the changes. The repair
   scope is the new and touched nets, the data, scan and output nets of
   every flop whose clock moved with the logic between them, and the
   de-rotator's first stage behind the new gates. Start cells keep their
   footprint, and logic of the scope on a path within 10 ps of failing
   moves to the SLVT flavour (162 cells). Routed repair follows with every
   other release cell and net, and every clock net, held by dont_touch.
6. Fill is laid again and the release's final stage runs.

The stage takes about 7 minutes on 8 threads. Its log gives::

    recovery: 47 cells of the ECO logic
    recovery: 133 operand loads held, 24 twins, 0 gates unused
    recovery: recovery_count_clock on clknet_2_2_0_clk_core beside clkbuf_2_2_0_clk_core
    recovery: recovery_count_boost on eco_net_0074 beside u_cfg.u_registers.u_sat_counters.u_count_gate.u_icg
    recovery: recovery_event_clock on clknet_leaf_68_clk_core beside u_cfg.u_registers.u_sat_counters.u_event_gate.u_icg
    recovery: recovery_clear_leaf on clknet_6_4__f_clk_core beside clkbuf_leaf_138_clk_core
    recovery: 75 cells, 149 nets touched
    recovery: 162 start cells in the repair scope moved to the fastest flavour
    recovery: 98795 start cells and 100518 start nets held, 985 nets in the scope
    recovery: 90 cells added, 7.7 um2

The picture ``pimc_recovery.png`` (``make recovery-picture``) marks the
ECO's cells in green on the window of release 1.1's picture, x = 70 to
200 um and y = 0 to 78 um: the operand gates and twins beside the
difference register at the top left, and the tap buffers and clock
branches further east. Cells outside that window are not shown.

3. What failed on the way
=========================

The configuration ``signoff/pimc_recovery.toml`` passed ``signoff
validate`` and a subset run (frozen, electrical, slack) on the third
layout below, before the ECO was complete. Its early run (``--early`` on
``eco_1_insert.def``: lock, placement, exceptions, constrained and sdc
passed) was made only on run 7, after the ECO was complete. The ECO stage then ran seven
times. Each fault below was found by a check of the project or of
sign-off, and each fix went into the next run.

==========================================  ==================================================
Seen                                        Cause and fix
==========================================  ==================================================
Run 1: setup -32 ps on counter paths        The counters' clock moved earlier; logic on the
                                            failing paths of the repair scope moves to SLVT
Run 2: setup -34 ps on de-rotator operand   The gates were drawn to the de-rotator over long
paths                                       wires; they now sit beside the difference
                                            register, and the taps leave through buffers
Run 3: the power run on the routed block    The gate ahead of ``tap_open`` also fed the busy
failed ``workload_clipped``: SOLVE_STATUS   flag's hold term, so swapping its input cleared
read 0x40000001 (armed, not busy)           busy; a shared gate now gets a twin
Run 4: equivalence with the RTL gave no     16 de-rotator loads of bits 0, 1, 16 and 17 had
answer                                      been left on the register for slack, so the first
                                            stage took the register during a core reset where
                                            the RTL takes zero; every load is held now, and
                                            the first stage joins the repair scope
Run 5: sign-off ``equiv`` found 40          Bits 16 and 17 reached the first stage through
first-stage registers unmatched             a second inverter that also fed the output
                                            register; twins now follow such chains
Run 6: scan shift check broke chain 5 at    A buffer carrying a scan hop out of ``res_data``
the operand gate of bit 18                  was moved to the held operand; such a buffer
                                            stays, and only its de-rotator loads move
Run 7                                       flow setup +5.2 ps, hold +8.2 ps; every own
                                            check and the sign-off runs below pass
==========================================  ==================================================

The project's equivalence proof of the routed netlist against the
twice-patched RTL gave no answer on runs 4 to 7 (exit 2, no
relation between the registers found, in unchanged logic such as the
configuration FIFOs too), where release 1.1's routed netlist against its
RTL is proved in 30 s. The reference is therefore the release's synthesis
of the twice-patched RTL, proved against that RTL first (``make recovery-equivalence``: both proofs EQUIVALENT in
23 s each on run 7). The same proof against the synthesis gives no pass on
the layout of run 3, whose tap edit cleared the busy flag.

4. Sign-off runs
================

Run 18 was ``signoff run signoff/pimc_recovery.toml -j 8 --record`` on the
layout of ECO run 7 (commit cd4c3ab). It ended in SIGNOFF PASS with 30
checks passed and antenna, levels, faults and record not applicable, and
wrote the figures of ``pimc-recovery`` to ``runs/signoff.csv``. Some of its
lines:

::

    PASS  frozen       5 of 5 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  slack        45 of 45 items passed, 489 s
    PASS  clocks       16 of 16 items passed, 944 s
    PASS  power        4 of 4 items passed, 1043 s
    PASS  rtl          7 of 7 items passed, 1189 s
            note: not a full proof: 1055 of 57994 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1303 s
    PASS  mutants      17 of 17 items passed, 1432 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pimc-recovery: 30 passed; not applicable: antenna, levels, faults, record

The bench check ran every case on the twice-patched RTL, the locked cases
of release 1.1 among them, and the gatesim check ran them on the
synthesized and the final netlist. The goals of the configuration were met
as follows.

=================  ==========  ==========
Goal               Bound       Run 18
=================  ==========  ==========
``cells_added``    200         90
``nets_rerouted``  450         189
``power_mw``       123.90      119.14
``clock_skew_ns``  0.0349      0.0297
``port_skew_ns``   0.0205      0.0188
=================  ==========  ==========

The bound on rerouted nets was 600 during run 18 and was then set to the
value derived in section 9, which run 18 also meets. Run 19, the release
run, is described in section 10.

5. Figures
==========

The figures of release 1.1 (run 17) and release 1.2 (run 18) are given
below. Slack, skew and cell counts are sign-off's; the power figures are
the own script's (``make eco-power`` and ``make recovery-power``, standard
cells at TT over the window of each workload).

==============================  ===============  ===============
Figure                          Release 1.1      Release 1.2
==============================  ===============  ===============
Setup slack at SS               +6.1 ps          +12.0 ps
Hold slack at FF                +7.0 ps          +7.0 ps
Hold slack at SS                +23.0 ps         +21.1 ps
Placed cells                    94,739           94,829
Cell area (sign-off count)      15,138 um2       15,146 um2
Cells added, resized, moved     -                90, 161, 0
Nets rerouted                   -                189
Wire length                     711,650 um       712,554 um
Largest register skew           72.9 ps          29.7 ps
Port skew                       39.4 ps          18.8 ps
Static IR drop, VDD and VSS     1.66%, 1.54%     1.66%, 1.54%
Power check (full-load window)  128.03 mW        119.14 mW
Cell power, full load (own)     84.18 mW         75.13 mW
Cell power, partial (own)       30.37 mW         30.20 mW
Cell power, idle (own)          5.02 mW          4.85 mW
Partial and idle of full (own)  36.07%, 5.97%    40.19%, 6.46%
SLVT share, gated flops (own)   12.24%, 98.11%   12.45%, 98.11%
==============================  ===============  ===============

The full-load cell power falls by 9.05 mW (10.8%) to 75.13 mW, below the
target of 79.97 mW. The partial and idle figures fall by less, so their
shares of full load rise and stay within 55% and 15%. The SLVT share rises
by 0.21 points with the cells moved to the fastest flavour by the repair.

6. Power by unit
================

``make eco-power-units`` and ``make recovery-power-units`` give the power
of every top-level unit from the power runs' own databases and pin
activity, the clock tree as its own row. The units that the ECO changes
are given below for the three workloads, release 1.1 against release 1.2.
Duty is the mean share of clock cycles that a unit's gates pass; toggle
rate is output toggles per data net and core cycle.

===================  ============  ==============  ===============  ==============
Unit, workload       Power (mW)    Gate duty       Toggle rate      Change (mW)
===================  ============  ==============  ===============  ==============
u_derot, full        7.470, 0.167  1.000, 0.0122   0.4152, 0.0069   -7.303
u_rx, full           2.070, 1.890  0.667, 0.502    0.3713, 0.3513   -0.180
u_solver, full       15.82, 15.68  0.506, 0.506    0.1986, 0.1958   -0.143
clock tree, full     15.24, 13.83  -               -                -1.417
u_derot, partial     0.233, 0.062  0.000, 0.000    0.0168, 0.0011   -0.171
u_derot, idle        0.227, 0.056  0.000, 0.000    0.0159, 0.0003   -0.171
===================  ============  ==============  ===============  ==============

At full load all 18 gates of ``u_derot`` and the tap's two gates in
``u_rx`` (``u_pair_tap_gate`` and ``u_difference_tap_gate``) had a duty of
1.0 in release 1.1. In release 1.2 each has a duty of 0.0122, the share of
cycles in which a tapped sample of the captured branch passes. Without
work, the first stage of ``u_derot`` switched with every RX sample in
release 1.1 (toggle rate 0.0159 idle and 0.0168 partial); the held
operands bring that to 0.0003 and 0.0011. The clock tree row falls with the
gates' branches that no longer pulse. Every other unit is within 3 uW of
release 1.1.

The power runs also show the units below, whose clock or data runs without
work. None is changed by this ECO, because each fix is an RTL change of a
unit outside its scope; they are named for a later release.

=======================================  ==========  ===============================================
Unit or gate                             Figure      Where it runs without work
=======================================  ==========  ===============================================
``u_nco.u_delay_gate``                   1.47 mW     duty 1.0 in the partial run, where two of the
                                                     four branches are disabled
``u_basis_live.u_gate_envelope``         0.90 mW     duty 1.0 in the partial run
``g_lane[*].u_lane.u_gate_output``       0.71 mW     duty 1.0 in the partial run (three lanes)
``u_bulk.u_gate_input``                  0.25 mW     duty 1.0 in the partial run, the disabled
                                                     branches' slots included
``u_cfg...u_sat_counters.u_event_gate``  0.018 mW    duty 1.0 in every run, idle included
``u_nco``                                0.71 mW     accumulators run while idle, which keeps the
                                                     NCO phase continuous (by design)
``u_bulk``                               0.18 mW     idle: toggle rate 0.0138 in the delay lines
=======================================  ==========  ===============================================

The figure of a gate is the power of the gate, the clock buffers below it
and the flops that it clocks in the run named.

7. Clock arrivals by register group
===================================

``make recovery-clock-groups`` times the routed blocks of releases 1.0, 1.1
and 1.2 with the flow's extraction at SS and groups the late arrival of
``clk_core`` at each register: the counters and their flag stage, the
registers that exchange data with them (neighbours), the port registers,
the rest, and the new registers of release 1.1. The table gives min,
mean, max and spread in ps.

============  =========================  =========================  =========================
Group         Release 1.0                Release 1.1                Release 1.2
============  =========================  =========================  =========================
Counters      -                          218.0 292.9 299.1 (81.1)   257.0 258.5 259.9 (2.9)
Neighbours    -                          247.4 254.0 274.8 (27.4)   246.6 251.6 270.4 (23.8)
Ports         240.9 253.1 268.0 (27.1)   241.4 254.1 274.7 (33.4)   243.1 253.7 270.3 (27.2)
Rest          243.2 253.6 273.6 (30.4)   243.3 254.0 273.7 (30.4)   243.3 254.2 273.7 (30.4)
New (1.1)     -                          218.0 290.9 299.1 (81.1)   254.3 258.3 263.9 (9.6)
All           240.9 253.6 273.6 (32.8)   218.0 254.1 299.1 (81.1)   243.1 254.2 273.7 (30.6)
============  =========================  =========================  =========================

In release 1.1 the counters arrived 25 ps after the latest release register
and the flag stage 23 ps before the earliest, and the release registers on
leaves 138 to 142 and under the register file's gates arrived 7 to 14 ps
late, where the counters' gate and the clear strobes loaded their nets. In
release 1.2 the counters sit 4 ps after the mean, the new registers spread
over 9.6 ps, and no release register moves by more than 9.4 ps against
release 1.0: the most are the 13 registers on ``clknet_leaf_1__019625_``
(+6.2 to +9.4 ps, the leaf of the RX difference register, which drives
the flag stage's input), the 164 registers on the eight leaves below
``u_derot.g_pipe[17].u_gate``, whose feed net ``clknet_leaf_68_clk_core``
now also carries the flag stage's delay buffer (+4.0 to +4.5 ps), and
leaves 138 to 140 (+3.6 ps). Sign-off
reads the largest register skew as 29.7 ps and the port skew as 18.8 ps
(run 18), against 29.9 and 18.5 ps in release 1.0. In release 1.1 it read
72.9 ps and 39.4 ps; its port skew lay in shift mode at SS at the counter
flop ``g_count[2].value[2]`` (275.0 ps against a mean of 235.7 ps, run 19),
since the counters are among that mode's port registers. The record of
runs 15 to 17 is corrected with this figure.

8. Worst paths through the new logic and the counters
=====================================================

``make recovery-paths`` times the routed blocks of releases 1.1 and 1.2
with the flow's extraction and gives the worst path of each group. The
flow's constraints leave the scan enable free, so the scan hops into and
out of the moved flops are timed with the functional paths.

=============  ===================  ===========  ===========
Group          Check                Release 1.1  Release 1.2
=============  ===================  ===========  ===========
Counters       setup at SS          +6.2 ps      +14.5 ps
Counters       hold at FF           +21.5 ps     +23.6 ps
Flag           setup at SS          +8.0 ps      +5.2 ps
Flag           hold at FF           +55.4 ps     +55.5 ps
Read value     setup at SS          +30.2 ps     +30.3 ps
Read value     hold at FF           +29.5 ps     +32.6 ps
Tap            setup at SS          +96.5 ps     +91.0 ps
Tap            hold at FF           +17.6 ps     +17.6 ps
De-rotator     setup at SS          +4.8 ps      +14.4 ps
first stage
De-rotator     hold at FF           +43.8 ps     +47.5 ps
first stage
Solver state   setup at SS          +18.5 ps     +16.7 ps
Solver state   hold at FF           +64.1 ps     +50.7 ps
RX difference  setup at SS          +44.2 ps     +43.6 ps
RX difference  hold at FF           +11.4 ps     +11.4 ps
RX output      setup at SS          +109.4 ps    +141.1 ps
RX output      hold at FF           +31.6 ps     +25.7 ps
=============  ===================  ===========  ===========

The flag's path into ``u_rx.res_clipped`` loses 2.8 ps and is the block's
worst setup path in the flow's timing (+5.2 ps); its cause was not traced.
Sign-off times the block's worst setup path at +12.0 ps (run 18). The
de-rotator's first stage gains 9.6 ps, because the repair moved its logic
behind the new gates to the fastest flavour.

9. Bounds of the goals
======================

The edits of run 7 touch 149 nets: the nets of the 75 new cells and the
release nets that gain or lose a pin, among them the four release clock
nets that the new branches leave (``clknet_2_2_0_clk_core``, the counters'
gated net, ``clknet_leaf_68_clk_core`` and ``clknet_6_4__f_clk_core``).
The incremental router also rips up neighbours where it adds congestion,
and the repair buffers nets of its scope. As for release 1.1, each touched
net is counted once with up to two neighbours rerouted, which gives three
times the touched nets, 447, and the goal ``nets_rerouted`` at most 450.
Run 18 rerouted 189 nets.

The power goal follows the reconciliation of the run record *Run 8: power
figures on the full-load window*: the sign-off power check reads the
standard cells of release 1.1 at 82.66 mW (128.03 mW less 45.37 mW of
SRAM), against 84.18 mW from the own script. The target of 79.97 mW of
standard cells is scaled by that ratio to 78.53 mW, and the 45.37 mW of
SRAM is added, which gives ``power_mw`` at most 123.90. Run 18 read 119.14
mW, 73.76 mW of it standard cells, the same ratio to the own script's
75.13 mW as in release 1.1.

10. Release run
===============

Run 19 was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from
a clean checkout of f441bf3, with ``build/`` a new link to an empty folder.
It built release 1.0 from the RTL, release 1.1 on it and release 1.2 on
that, and ran each configuration's sign-off and the own scripts on each
block. It took 88 minutes. The final DEF MD5 sums were
aa80dbbc1d37dcf27db8ebea57149f15, 5a222c35a41fc572cff96cf022a1ab6f and
b4ecf747168606b29769c14b1d7a1d19, the last equal to the layout of run 18.
The last lines of the three sign-off runs were:

::

    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pimc-eco: 31 passed; not applicable: antenna, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc-recovery: 31 passed; not applicable: antenna, levels, faults

Its figures for release 1.2 equal run 18's (section 5). The sign-off
clock check of release 1.1 in this run gave the port skew of 39.4 ps in
shift mode at ``g_count[2].value[2]`` (section 7). The own scripts on the
release 1.2 block gave:

::

    checked 128439 core and 21395 fabric cycles after reset       (make recovery-xcheck, and -xcheck-netlist)
    scan shift: pass, 16 chains, 19048 flops, 1452 shifts
    power workload_clipped cells   75.132 mW  macros  12.880 mW  unannotated pins  0.00%
    power partial   cells   30.197 mW  macros   3.351 mW  unannotated pins  0.00%
    power idle      cells    4.851 mW  macros   1.289 mW  unannotated pins  0.00%
    gated flops         18696    98.11 %   target >= 90 %
    SLVT cells          11806    12.45 %   target <= 25 %
    PASS scan_chains: 16 chains of 1185 to 1196 flops, 19048 of 19056 flops chained, 8 listed off the chains
    pin-access PASS  build/recovery/views/pimc.lef: 90 nets (35 RX in, 35 RX out), 0 unrouted, ...

``make recovery-equivalence`` proved the release's synthesis equal to the
twice-patched RTL in 17 s, and the routed netlist equal to that synthesis
in 23 s. The checker's own lines of both proofs are on the tools page in
``tools/``.

``make ci`` from a fresh clone of c4ce5d5, with an empty home folder and
``THREADS=4``, passed in 33 minutes alongside run 19 and rebuilt the same
three final DEF files.

11. Not run or not judged
=========================

The flow's timing of the flag's path was not traced to its cause (section
8). The units named in section 6 run without work and are left as they
are. Of the survivors of this configuration's mutant check, five were
answered by reading the RTL and no proof was run; the catch of mutant 24
rests on a case that fixes the length of one solve in cycles
(``eco/recovery/mutants.rst``). The four-state check gave the same lines on the
routed netlist as on the RTL (``make recovery-xcheck-netlist``: 20 tap and
de-rotator gates shut outside 4 captures and their drains, the solver's
capture and engine gates shut while solves compute and before captures
were complete); the tests that show it failing ran on the RTL only. The sign-off
rtl check rests 1,055 of 57,994 compare points on random cycles, and the
DRC deck ran on 103 of the die's 512 windows, as in release 1.1. The scan
check simulates shift only.
