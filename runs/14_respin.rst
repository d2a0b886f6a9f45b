.. ===========================================================================
.. 14_respin.rst    Release 2.0: re-spin from the RTL with spare cells
.. ===========================================================================

===================================================
Runs 20 to 24: release 2.0 re-spin with spare cells
===================================================

1. Change
=========

Release 2.0 is release 1.2's function built afresh from the RTL through
the whole flow, in release 1.0's outline with its pins, with spare cells for
later metal-only changes (block specification, section 12). Its RTL is the
twice-patched copy that release 1.2's sign-off names, and its netlist is
release 1.2's reference synthesis of that copy, by the release's script
and options; the re-spin takes no synthesis option of its own. The layout
is release 1.0's flow with one change: placement adds the spare islands
(``flow/spares.tcl``) when ``SPARE_PITCH`` is set, which only the
re-spin's targets do (``respin/respin.mk``). The folders are
``build/respin``, the configuration ``signoff/pimc_respin.toml`` and the
views ``views/respin``.

``make final``, ``make eco`` and ``make recovery`` rebuilt releases 1.0,
1.1 and 1.2 after the change with final DEF MD5 sums
aa80dbbc1d37dcf27db8ebea57149f15, 5a222c35a41fc572cff96cf022a1ab6f and
b4ecf747168606b29769c14b1d7a1d19, as released. ``make released-md5``
compares them with ``runs/released.md5`` and, given a copy of the three
files with one line of release 1.2's DEF changed, printed
``recovery/pnr/6_final.def: FAILED`` and stopped (``tests/test_released.py``
holds the same case).

2. Runs
=======

Runs 20 to 22 are of the first layout, whose spare clock pins were sinks
of the core clock tree; runs 23 and 24 of the layout in which the spares
have a tree of their own (section 5), with final DEF MD5
ca3a2c55f9e89edd2727b9562d53afa4. CI's run from a fresh clone of 6782d4c
rebuilt the first layout bit for bit (MD5
9b345f756c67a3260030efff1908c0d4), in 38 minutes at ``THREADS=4``; it was
not run again after the fix. The fix, before its buffers were renamed,
gave the same DEF (MD5 49018d46237cb09aa2ee832a85592a11) in two build
folders.

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
20   a5098cd  ``make respin-early``: sign-off's early run on the placed
              block. ``SIGNOFF PARTIAL``, 5 checks passed (lock, placement,
              exceptions, constrained, sdc), 77,918 endpoints timed.
21   a5098cd  ``signoff run --only equiv,structure,crossings,slack,clocks,
              electrical`` on the first routed block: all six passed;
              register skew 38.1 ps, port skew 18.5 ps.
22   b62ac15  The whole run on the first layout, recorded: ``SIGNOFF OPEN
              pimc-respin: 28 passed; open: goals``, the goal
              ``clock_skew_ns`` at 0.038062 against 0.0349.
23   bf7765e  The whole run on the layout with the spares' own tree: 28
              checks passed and the goals with them (register skew 27.5
              ps); ``SIGNOFF FAIL`` only because the pending row of the
              register skew had nothing left to hold open.
24   0d70014  The same with the row removed, recorded.
===  =======  ===============================================================

The goals were derived and written into the configuration (commit a5098cd)
before the first whole run: ``power_mw`` at most 120.61 (block
specification, section 12.6), ``clock_skew_ns`` at most 0.0349 and
``port_skew_ns`` at most 0.0205.

3. Figures
==========

Release 1.2's figures are those of run 19. Release 2.0's come from run 24
and the own scripts on the same layout.

==============================  ===============  ===================
Figure                          Release 1.2      Release 2.0
==============================  ===============  ===================
Setup slack at SS               +12.0 ps         +13.1 ps
Hold slack at FF                +7.0 ps          +6.4 ps
Hold slack at SS                +21.1 ps         +21.9 ps
Placed cells (sign-off)         94,829           94,949
Functional cells, spares apart  94,829           94,075
Spare cells                     -                874 (93.2 um2)
Cell area (sign-off count)      15,146 um2       15,156 um2
Starting utilization            62.4%            62.8% with spares
Wire length                     712,554 um       701,159 um
Largest register skew           29.7 ps          27.5 ps (goal 34.9)
Port skew                       18.8 ps          13.3 ps (goal 20.5)
Static IR drop, VDD and VSS     1.66%, 1.54%     1.74%, 1.55%
Power check (full-load window)  119.14 mW        119.35 mW (<= 120.61)
Cell power, full load (own)     75.13 mW         75.33 mW (<= 76.63)
Cell power, partial (own)       30.20 mW         30.44 mW
Cell power, idle (own)          4.85 mW          5.53 mW
Partial and idle of full (own)  40.19%, 6.46%    40.41%, 7.35%
SLVT share, gated flops (own)   12.45%, 98.11%   12.53%, 98.11%
Mutants caught (sign-off)       26/30, 17/20     27/30, 19/20
==============================  ===============  ===================

Release 1.0's register skew and port skew are 29.9 and 18.5 ps (run 19).
The own shares count the spares apart (``make respin-cell-stats``); with
them counted in, as the sign-off command counts every register, they are
12.41% and 97.87%. The mutant draw is over every module, as in release
1.0's run; the survivors are 9, 15 and 27 (all) and 92 (control), listed
in the run's mutants check.

The own scripts on the release 2.0 block gave::

    PASS utilization: 62.8% of the L core (19537 of 31131 um2, spares included: 874 of 93.2 um2 added from the placed DEF, ...)
    PASS spares: 874 spares in 46 islands (..., 46 ICGx1_ASAP7_75t_R, ..., 46 SDFHx1_ASAP7_75t_L, 92 TIELOx1_ASAP7_75t_L), ...
    9 passed, 0 failed                                             (make respin-check-floorplan)
    FLOW GATE PASS                                                 (make respin-flow-gate)
    checked 128439 core and 21395 fabric cycles after reset        (make respin-xcheck, and -xcheck-netlist)
    scan shift: 46 spare scan flops on no chain, as designed, first spare_i00_flop
    scan shift: pass, 16 chains, 19048 flops, 1447 shifts         (make respin-scan-sim)
    workload_clipped    2454-44500    1703.1-30210.3      75.325     12.892  100.00%    100.00%
    partial        1862-6422     1301.8-4393.4      30.442      3.351   40.41%    100.00%
    idle           1682-4644     1179.7-3188.0       5.533      1.289    7.35%    100.00%   (make respin-power)
    CELL STATS PASS                                                (make respin-cell-stats)
    PASS abstract: every line outside the obstructions equals views/pimc.lef
    note obstructions: 70.707 um2 blocked where the released abstract is open   (make respin-abstract)
    pin-access PASS  build/respin/views/pimc.lef: 90 nets (35 RX in, 35 RX out), 0 unrouted, ...

``make respin-equivalence`` proved the synthesis equal to the
twice-patched RTL, and the routed netlist equal to the same RTL with the
synthesis's hints, as for release 1.0; both passed, in 28 and 29 s.

4. Power by unit
================

``make respin-power-units`` against ``make recovery-power-units``, full
load (``workload_clipped``), in mW:

==============  ============  ============
Unit            Release 1.2   Release 2.0
==============  ============  ============
u_solver        15.676        16.094
clock tree      13.826        14.013
u_rot           11.139        11.012
g_lane[0..2]    16.314        16.206
u_basis_live    5.802         5.710
u_basis_cap     3.363         3.307
u_bulk          2.839         2.916
u_nco           1.919         1.879
u_sum           1.919         1.843
u_rx            1.890         1.694
u_cfg           0.272         0.265
u_derot         0.167         0.269
spares          -             0.112
Total           75.132        75.325
==============  ============  ============

The spares take 0.112 mW in every run, idle included: the clock pins of
their 46 flops and 46 gates toggle every cycle. That and their own tree
(the clock tree row, 14.013 mW against 13.826) raise idle from 4.85 to 5.53
mW and full load by 0.19 mW, within the target of 76.63 mW. ``u_derot``
rises by 0.10 mW and ``u_solver`` by 0.42 mW; their causes were not traced.
The units that run without work, named in the run record of release 1.2,
are unchanged.

5. Register skew: what failed and the fix
=========================================

Run 21 gave a register skew of 38.1 ps against release 1.0's 29.9. The
clock arrivals by group (``make respin-clock-groups``, flow extraction at
SS, ps) show where:

============  =========================  =========================  =========================
Group         Release 1.0                2.0, first layout          2.0, runs 23 and 24
============  =========================  =========================  =========================
Counters      -                          250.2 252.8 273.9 (23.8)   249.4 250.6 257.2 (7.9)
Ports         240.9 253.1 268.0 (27.1)   245.7 256.6 273.0 (27.3)   242.4 251.7 262.4 (20.0)
Rest          243.2 253.6 273.6 (30.4)   238.4 252.2 276.0 (37.5)   240.1 251.0 268.8 (28.7)
All           240.9 253.6 273.6 (32.8)   238.4 252.3 276.0 (37.5)   240.1 251.0 268.8 (28.7)
============  =========================  =========================  =========================

The latest registers are spare flops (``spare_i31`` to ``spare_i33`` at
275.5 to 276.0 ps, on leaves of one or two sinks that the tree builder
made for the islands over the solver's SRAMs), then ``u_bulk.valid_1`` at
273.0 ps. The earliest are the registers behind the branch gates of
``u_bulk`` (``u_bulk.g_branch[2].u_gate_branch``, 238.4 ps), the level gate
of ``u_sum`` and the broadcast gate of ``u_basis_live``. The counters'
clock, built by the tree builder with the rest, spreads over 23.8 ps
against 2.9 ps in release 1.2's own branch, and the port skew is back at
release 1.0's 18.5 ps. The last column is the layout of the fix below.

The changes below were tried first in the clock-tree stage, behind a
setting that only the trial builds set, on layouts in folders of their
own; each was judged by the flow's extraction of the routed block, and
none is kept:

1. A delay buffer between the driver and the registers of each leaf that
   came out early by the placement estimate. With a BUFx4 and the spares
   moved as in item 2, the routed spread was 343.9 ps, since the estimate
   that chose the leaves was read after the tree had been edited in the
   same session and was wrong. Read before the edits, with a buffer of the
   leaf driver's own size, it was 80.2 ps; with the spares left in place
   and a 22 ps window, 53.0 ps. One buffer stage added up to 45 ps on a
   heavily loaded leaf, far more than the few ps wanted.
2. Spare clock pins moved after the tree from their own leaves to the
   nearest ungated leaf that clocks working flops. Ungated leaves are few,
   since 98% of the flops stand behind gates, and the long wires made the
   spares the latest pins, up to 320.6 ps.
3. Leaf buffers sized up or down a step, pass by pass, to pull the leaves
   into a window about the median arrival. The routed spread was 36.7 ps
   with a 28 ps window and 40.9 ps with 24 ps; with 16 ps the estimate
   rose to 47.0 ps and global routing left one overflowed gcell. Each step
   moves the load of the level above, so the passes do not converge.
4. The same sizing one leaf at a time, at the earliest and the latest pin,
   kept only where the estimated spread fell: it stopped after two steps
   (33.2 to 33.0 ps by the estimate).
5. The island's flop clocked through the island's gate, its enable tied
   on, so that the flop's clock comes through a gate as a working
   register's does: the routed spread was 45.9 ps.

The cause is the spares' clock pins. The same netlist without spares gave
an estimated spread of 28.0 ps after the tree stage, with spares 40.0 ps
(same stage, same estimate). The 92 spare clock pins hung on ``clk_core``
before the tree, as the plan asks (review S2), are sinks of the ungated
tree at places where it has few other sinks, and the tree builder then
balances its gated branches differently.

The fix (commits 061589c and bf7765e, ``flow/clock.tcl``): the spare clock
pins stay on ``clk_core`` through placement, so that every register clock
pin is clocked there, and leave the core tree only for its build. After it,
they get a tree of their own (``clock_spares``) from the clock port, built
by the tree builder on that net alone, and a delay buffer at its head
until their mean arrival meets the working registers' by the estimate (one
buffer, 3.1 ps short). The flow's extraction of the routed block then gave:

============  =========================  =========================
Group         Spares in the main tree    Spares on their own tree
============  =========================  =========================
Working       238.4 to 273.0 (34.6)      240.1 to 268.8 (28.7)
Spares        249.9 to 276.0             241.9 to 248.8
All           238.4 to 276.0 (37.5)      240.1 to 268.8 (28.7)
============  =========================  =========================

Sign-off measured 27.5 ps of register skew and 13.3 ps of port skew on
that layout (runs 23 and 24), against 38.1 and 18.5 ps before, and the
hold margin at FF rose from +1.8 to +6.4 ps. The spares' own tree takes
0.19 mW more at full load than the spares in the main tree (section 4).

6. Abstract
===========

``make respin-abstract`` compares the re-spin's abstract with release
1.0's committed one. Every line outside the obstructions (size, class,
site, the 214 pins with their layers and shapes) is equal. The
obstructions differ in the 2 um band along the edges, where the abstract
writer follows the block's own wires: the layout of run 24 blocks 70.7 um2
on M2 to M7 that release 1.0's abstract leaves open (M6 45.0, M4 10.1, M3
9.7, M5 3.2, M2 2.6, M7 0.1 um2) and frees 25.4 um2; the first layout
blocked 72.0 um2. A top routed against release 1.0's abstract may have
wires in those 70.7 um2, so the top must take release 2.0's abstract.
Routing keep-outs over release 1.0's open area, tried on the first layout
from global routing to the end of detailed routing, left 120 overflowed
gcells at the port pins, where the pin's own gcell then had no capacity.
The item stays in ``tb/pending``. Two later trials, with keep-outs for the
detailed router alone, are in the run record *Run 25*, section 1.

7. Worst paths
==============

Run 24, from the sign-off timing of mode ``func``:

- Setup at SS, +13.1 ps: ``u_rot.g_direction[8].direction_q`` to
  ``u_rot.g_rotate[7].stage_x[19]``, a stage of the rotator's CORDIC; the
  next, +14.8 ps, is in the same pipeline.
- Hold at FF, +6.4 ps: ``u_solver.write_data[51]`` to the write data pin
  of ``u_solver.g_col[1].u_mem.u_macro``, an SRAM input.
- Hold at SS, +21.9 ps: a scan hop into ``u_basis_live``.

On the first layout (run 22) the worst were +14.8 ps of setup in a lane's
product rounding (``g_lane[1].u_lane.rounded_I_3[13]``) and +1.8 ps of hold
at FF from ``tx_data[7]`` into ``u_bulk.data_1[7]``.

8. Picture
==========

``runs/pimc_respin.png`` (``make respin-picture``) is the routed block of
runs 23 and 24
with the 874 spare cells marked: 46 islands on the 25 um grid, nine of them
moved off the SRAMs (four into the pin channel between the bulk SRAM
columns, four beside them and one beside the solver's SRAMs), none over a
macro.

9. Not run or not judged
========================

- The release run of all four configurations (``make signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout) was not made for release
  2.0. One was started on the first layout and stopped when the fix of
  section 5 changed the layout. Releases 1.0 to 1.2 were rebuilt bit for
  bit after every change of the shared scripts (section 1, and again after
  the fix), and their sign-off runs of run 19 stand for those files;
  release 2.0's whole run is run 24, made without the release bars, under
  which the open abstract item could not pass. The item was closed and the
  release run made later, in runs 25 and 26 (run record *Run 25*).
- The first metal-only change that the spares serve (block specification,
  section 12.4) is planned only; no spare is connected.
- Registers along the macros' edges lie up to 23.9 um from an island,
  against about 18 um planned (block specification, section 12.3).
