.. ===========================================================================
.. integration.rst    Notes for chip integration of the PIM canceller
.. ===========================================================================

=====================================
Gangjin-PIMC integration notes
=====================================

1. Views
========

The block is delivered as one flat hard macro. ``make views`` builds every
view from the routed database into ``build/views``. The abstract and the
three Liberty models are also kept in ``views/``, and the sign-off run holds
them equal to the ones it rebuilds. The GDS, the netlists and the
parasitics are built by make only. The views are listed below.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``pimc.lef``               Abstract (section 2), supply pins on M9 (section 3)
``pimc.gds``               Layout (``build/pnr/6_final.gds``), SRAMs as their LEF views
``pimc.v``                 Netlist without taps and fill; ``pimc_fill.v`` with them
``pimc.spef``              Parasitics, one RC set (ASAP7 has one set of rules)
``pimc_SS.lib``            Timing model at SS 0.63 V 100 C, functional mode
``pimc_TT.lib``            Timing model at TT
``pimc_FF.lib``            Timing model at FF
``pimc_func.sdc``          Constraints of the functional mode, flat
``pimc_shift.sdc``         Constraints of the scan shift mode, flat
``pimc_<run>.saif``        Switching activity of the three power runs (section 7)
=========================  ==============================================================

``make views`` reads every view back with the open tools and fails on a
mismatch. The abstract must match the die box and the L outline, leave the
notch open on every layer, give each RX pin a clear track to the notch edge
and have the ports of the netlist. Both netlists must link, the SPEF must
annotate every driven net with a load, each written SDC must give the same
slack as the project's constraints, and the pins of each Liberty model must
match the abstract, with clock-to-output falling from SS to FF. ``make
pin-access`` then routes a test top to the abstract (section 2).

2. Outline and pins
===================

The block is an L. Its corners are (0, 0), (0, 157.68), (105.138, 157.68),
(105.138, 78.84), (315.414, 78.84) and (315.414, 0) um, in a bounding box of
315.414 x 157.68 um. The rectangle from (105.138, 78.84) to (315.414,
157.68) um is the notch, which holds no part of the block and is left to the
channel filter. The abstract states the outline in its header comment,
because the OVERLAP layer of the technology LEF is commented out, and obstructs the L
only, on every layer from M1 to M9, so the notch is open to the top's cells
and routing.

The RX pins face the notch and end on its edges, where a top router meets
them. ``make pin-access`` shows this: a test top places the block with a
stand-in obstruction for the channel filter in the notch and routes every
RX pin and one pin of every other interface from outside the block.

The pins by interface are listed below, from the built abstract. Pins are
0.024 um wide and 0.4 um deep, on the frozen tracks of the block
specification (section 9.1).

=================  =====  =====  ==========================  =========================
Interface          Pins   Layer  Side                        Range (um)
=================  =====  =====  ==========================  =========================
``tx_``            35     M4     West edge of the L          y = 75.456 to 82.008
``rx_in_``         35     M4     West edge of the notch      y = 81.984 to 88.536
``rx_out_``        35     M5     South edge of the notch     x = 108.288 to 114.840
``cfg_in_``        35     M5     South edge                  x = 145.104 to 151.656
``cfg_out_``       35     M5     South edge                  x = 151.824 to 158.376
``clk_core``       1      M5     South edge                  x = 105.120
``clk_fabric``     1      M5     South edge                  x = 141.120
``rst_core_n``     1      M5     South edge                  x = 108.144
``rst_fabric_n``   1      M5     South edge                  x = 142.128
``slot_strobe``    1      M5     South edge                  x = 109.104
``test_mode``      1      M5     South edge                  x = 110.112
``scan_en``        1      M5     South edge                  x = 111.120
``scan_in``        16     M5     South edge                  x = 8.160 to 243.912
``scan_out``       16     M5     South edge                  x = 9.168 to 244.920
=================  =====  =====  ==========================  =========================

The RX pins on the notch edges lie at x = 104.738 to 105.138 um
(``rx_in_``) and y = 78.44 to 78.84 um (``rx_out_``). Pins on the south
edge lie at y = 0 to 0.4 um, and the ``tx_`` pins at x = 0 to 0.4 um.

3. Power grid
=============

The grid is built by the flow as listed below. Offsets count from the core
origin at (2.16, 2.16) um. Each pair of straps holds a VDD and a VSS strap,
the spacing being the gap between them.

=====  ==========  ==========  ===========  ==========  ==========  =================================
Layer  Direction   Width (um)  Spacing      Pitch (um)  Offset      Use
                               (um)                     (um)
=====  ==========  ==========  ===========  ==========  ==========  =================================
M1     horizontal  0.018       -            0.27        rows        Rails on every row
M2     horizontal  0.018       -            0.27        rows        Rails on every row
M5     vertical    0.12        0.072        5.4         2.7         Mesh
M6     horizontal  0.288       0.096        10.8        2.7         Mesh
M7     vertical    0.544       0.544        10.8        5.4         Straps, shared with signals
M8     horizontal  1.6         1.6          10.8        5.4         Straps, power only
M9     vertical    1.6         1.6          10.8        5.4         Straps and supply pins
M5     vertical    0.12        0.072        2.16        1.08        Over each SRAM, to its M4 pins
=====  ==========  ==========  ===========  ==========  ==========  =================================

The supply pins are the M9 straps, 1.6 um wide and 29 a rail. Their
centres lie at x = 7.56 + 10.8k um (VSS) and x = 10.76 + 10.8k um (VDD),
with k = 0 to 28. Straps k = 0 to 8 run from y = 2.151 to 155.529 um, over
the west column and the bar, and straps k = 9 to 28 from y = 2.151 to 77.84
um, over the bar. The chip's supply must reach these straps from above.
M8 and M9 carry no signal.

Each 10.8 um of M7 holds one VDD and one VSS strap of 0.544 um. With the
M7 track pitch of 0.064 um and the line spacing of 0.032 um, each strap
closes 10 tracks, so the straps take 20 of about 169 tracks a pitch, or
12% of M7 (worked out from the LEF pitches, not counted in the layout).

4. IR drop budget
=================

The requirements allow a static drop of 3% of VDD on each rail. The
block's own drop, from sign-off run 14, is 1.66% (11.6 mV) on VDD
and 1.54% (10.8 mV) on VSS, with every M9 strap of the block taken as an ideal
supply along its length and the full-load workload's current. The drops of
the levels add, so the chip's grid above the block, from its bumps down to
these straps, may take at most 1.34% (9.4 mV) on VDD and 1.46% (10.2 mV) on
VSS at the same current, and less where the chip keeps its own margin.
Feeding the straps from bumps or pads at a coarser pitch than 10.8 um
raises the drop inside the block as well, which these figures do not
include.

5. Clocks and resets
====================

The clock arrivals of the routed block of run 14 are given below, from
``make clock-report``. They count register clock pins only: the ten SRAM
clock pins, which sit about 20 ps earlier, and the clock gates are left
out. Late arrivals carry the 5% late derate of the constraints and are what
setup timing sees. Midway arrivals are the mean of early and late arrival,
as the port budgets count them; the top balances its own registers at the
block's ports against the midway mean.

==========  ======  ========  =========  =========  =========  =========
Clock       Corner  Arrival   Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
==========  ======  ========  =========  =========  =========  =========
clk_core    SS      late      240.9      253.6      273.6      32.8
clk_core    SS      midway    223.6      234.2      252.3      28.6
clk_fabric  SS      late      242.7      248.9      251.1      8.4
clk_fabric  SS      midway    226.9      232.2      235.0      8.1
clk_core    FF      late      137.4      147.5      167.8      30.4
clk_core    FF      midway    127.2      136.9      155.5      28.3
clk_fabric  FF      late      142.0      145.7      147.2      5.2
clk_fabric  FF      midway    133.2      136.4      137.9      4.7
==========  ======  ========  =========  =========  =========  =========

The ten SRAM clock pins arrive at 226.4 to 243.8 ps (late) and 209.1 to
226.3 ps (midway) at SS.

The figures above use the flow's own extraction. The sign-off command
reports a clock latency of 235.2 ps, the largest midway mean (``clk_core``
at SS), and a clock skew of 29.9 ps, the largest midway register skew
(``clk_core`` at FF), in run 14. With the sign-off parasitics read in place
of the flow's (``make clock-report CLOCK_SPEF_DIR=build/signoff/pimc/parasitics``),
the report gives 235.2 ps and 29.8 ps for these two rows, so the differences
against the table come from the extraction.
The fabric root is delayed to the core's mean arrival so that scan shift,
which clocks both pins in phase, meets hold across the domains.

Each reset must last at least three cycles of its clock. ``rst_core_n``
and ``rst_fabric_n`` are asynchronous inputs released through two-stage
synchronizers.

6. Timing views
===============

Each Liberty model was written in a session with that corner alone, from
the functional constraints without port drivers. Its arcs include the
block's own derates: 5% on cells and nets, 10% on the SRAMs (a model
written with the derates removed has a setup constraint at SS about 18 ps
lower on the same pin). The top must therefore not derate the block's
instance again:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_pimc]
   set_timing_derate -late  1.0 -cell_delay [get_cells u_pimc]

The top must time these models with propagated clocks, because with ideal
clocks OpenSTA subtracts the model's clock-tree delay from its arcs.
Exceptions with ``-through`` or ``-to`` inside the block are left out of the
models, which makes them slightly pessimistic.

There is no timing model of the shift mode. The top times scan shift flat,
with the block's netlist, its SPEF and ``pimc_shift.sdc``, or takes the
block's shift timing as signed off (10 ns on both clocks, setup and hold
met at SS and FF) and times only its own paths to ``scan_in`` and from
``scan_out`` with the budgets of that file.

7. Power
========

Power is given at TT for standard cells, from gate-level simulation of the
routed netlist with parasitics extracted from the routed layout
(``make power``). Section 8.2 of the block specification defines the three
workloads. In each of them TX and RX carry a valid sample on all four
branches in every slot. Full load has every branch enabled and the solver
running over the whole window, partial load has branches 0 and 2 enabled
and the solver idle, and idle has no branch enabled and the solver idle,
with every RX sample passed through unchanged. The figures are listed
below, from ``make power`` on the routed block of run 14.

==============  ================  ===============  ==========  ===========
Workload        Window (cycles)   Cell power (mW)  SRAM (mW)   Of full
==============  ================  ===============  ==========  ===========
Full load       2,454 to 44,500   84.04            12.88       100%
Partial load    1,862 to 6,422    30.24            3.35        36.0%
Idle            1,682 to 4,644    4.95             1.29        5.9%
==============  ================  ===============  ==========  ===========

The SRAM figures come from the macros' abstract Liberty models and are
estimates. For the IR analysis the requirements add 4 mW for each 256x64
and 2.5 mW for each 128x64 macro (32.5 mW for the ten). The activity of each
run is given below as toggle rate per clock domain and per unit. Toggle
rates count output toggles per net and cycle, clock duty is the share of
cycles in which a register's clock pin pulses, and gate duty is the mean
share of the window in which a unit's clock-gate enables are high. Every
pin of the netlist was annotated in all three runs.

::

    Domain     Run          Cycles  Registers  Toggle rate  Clock duty
    core       workload      42046      18373       0.2299      0.6794
    core       partial        4560      18373       0.0846      0.2208
    core       idle           2962      18373       0.0046      0.0259
    fabric     workload       7004        611       0.0000      0.0802
    fabric     partial         760        611       0.0000      0.0802
    fabric     idle            494        611       0.0001      0.0806

    Unit          Cells  Toggles work  Toggles part  Toggles idle  Gates work  Gates part  Gates idle
    clock tree     1622        1.4195        0.6662        0.2646           -           -           -
    g_lane[0]      7474        0.2576        0.1103        0.0000      0.9126      0.5000      0.0000
    g_lane[1]      7393        0.2711        0.1181        0.0000      0.9126      0.5000      0.0000
    g_lane[2]      7472        0.2522        0.1112        0.0000      0.9126      0.5000      0.0000
    other          1573        0.1051        0.0985        0.0225           -           -           -
    u_basis_cap    3093        0.2840        0.0014        0.0003      0.9253      0.0000      0.0000
    u_basis_live   8042        0.1870        0.1125        0.0000      0.7000      0.4000      0.0000
    u_bulk         5171        0.1422        0.1023        0.0156      0.3696      0.2065      0.0000
    u_cfg          5557        0.0010        0.0003        0.0001      0.0000      0.0000      0.0003
    u_derot        6320        0.4182        0.0169        0.0160      1.0000      0.0000      0.0000
    u_nco          1599        0.3679        0.3649        0.1347      0.5000      0.5000      0.0000
    u_rot          9535        0.4435        0.2210        0.0001      1.0000      0.5000      0.0000
    u_rst_core       17        0.0000        0.0000        0.0000           -           -           -
    u_rst_fabric     13        0.0000        0.0000        0.0000           -           -           -
    u_rx           1842        0.3670        0.2692        0.1290      0.6667      0.4167      0.3333
    u_solver      26078        0.2021        0.0019        0.0000      0.4916      0.0000      0.0000
    u_sum          1409        0.4084        0.2731        0.0000      1.0000      0.5000      0.0000

``make power`` copies the three activity files into ``build/views`` as
``pimc_workload.saif``, ``pimc_partial.saif`` and ``pimc_idle.saif``.

8. Test
=======

``test_mode`` and ``scan_en`` are low in functional operation. In
``test_mode`` the reset synchronizers are bypassed, so ``rst_core_n`` and
``rst_fabric_n`` act directly, and the SRAM chip enables are held off, so
the memories neither read nor write during scan. Sixteen scan chains run
from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge. The scan flops
have only an inverted output, so a chain may invert from input to output.
The chains are listed below, from ``make scan-sim`` on the routed block of
run 14.

=========  ==========  ======================
Chains     Flops each  ``scan_out`` polarity
=========  ==========  ======================
0 to 4     1,186       true
5          1,186       inverted
6, 7       1,186       true
8          1,185       true
9          1,186       inverted
10, 11     1,186       true
12         1,186       inverted
13, 14     1,186       true
15         1,186       inverted
=========  ==========  ======================

The chains hold 18,975 of the block's 18,983 flops. A shift of 1,186
cycles loads every chain.

One lockup latch joins the clock domains where a chain crosses them. The
eight flops below are on no chain, because the kit has no scan flop with an
asynchronous reset. The floorplan and scan check fails on any other flop
that is not chained.

==========================================  ======  ===================================================
Flops                                       Count   Reason
==========================================  ======  ===================================================
``u_rst_core.stage_1``, ``stage_2``         2       Core reset synchronizer, asynchronous reset
``u_rst_fabric.stage_1``, ``stage_2``       2       Fabric reset synchronizer, asynchronous reset
``u_cfg.u_core_reset_fabric.stage_1``, 2    2       Core reset indication into the fabric domain
``u_cfg.u_fabric_reset_core.stage_1``, 2    2       Fabric reset indication into the core domain
==========================================  ======  ===================================================

The chain file ``build/pnr/scan_chains.txt`` gives the order of every
chain. The scan check simulates shift only, without delays; there is no
capture run and no ATPG.

9. Release 1.1
==============

Release 1.1 adds the saturation counters SAT_COUNT[b] at 0x018 + b by an
ECO on the routed block of release 1.0 (interface specification, sections
4.1 and 4.2). What changes for the chip is listed below. The figures are
those of the release run of release 1.1 (run 17), with its views in
``build/eco/views`` and committed under ``views/eco/``.

=====================  ========================================================================
Item                   Change from release 1.0
=====================  ========================================================================
Registers              SAT_COUNT[0] to [3] at 0x018 to 0x01B, RW, cleared by a write and by a
                       core reset; a read may span 0x010 to 0x01B. These addresses answered
                       ADDRESS before.
Pins and outline       None. The abstract LEF is equal, byte for byte, to release 1.0's.
Netlist                529 cells added (69.1 um2), none removed or moved; 94,739 placed cells
Liberty                Rebuilt from the ECO's block; same pins and arcs
Clocks                 The counters' branch arrives up to 299 ps (late, SS), the latest release
                       register 274 ps; port skew 39.4 ps (18.5 ps before)
Scan                   73 flops more, on chains 5 (3), 6 (10) and 9 to 14 (10 each); chains of
                       1,185 to 1,196 flops; ``scan_out`` inverted on chains 9, 12 and 15
Power                  84.18 mW full load with clipped samples, 30.37 mW partial, 5.02 mW
                       idle (standard cells at TT; 84.04, 30.24 and 4.95 mW before)
IR drop                1.66% VDD, 1.54% VSS, as before
=====================  ========================================================================

The chain file of release 1.1 is ``build/eco/pnr/scan_chains.txt``. A
shift of 1,196 cycles loads every chain. The host clears a counter by
writing any value to it, and reads the count of the cycle in which the
register file samples it for that word.

10. Release 1.2
===============

Release 1.2 lowers the full-load power by a second ECO on the routed block
of release 1.1 (block specification, section 11). The registers and the
function at the ports are those of release 1.1. What changes for the chip is
listed below. The figures are those of the release run of release 1.2
(run 19), with its views in ``build/recovery/views`` and committed under
``views/recovery/``.

=====================  ========================================================================
Item                   Change from release 1.1
=====================  ========================================================================
Registers              None
Pins and outline       None. The abstract LEF is equal, byte for byte, to release 1.1's and
                       release 1.0's.
Netlist                90 cells added (7.7 um2), none removed or moved, 161 changed to the
                       SLVT flavour in place; 94,829 placed cells. The netlist must be
                       taken anew.
Liberty                Rebuilt from the ECO's block, one session a corner; same pins and arcs,
                       new timing figures
Clocks                 The counters, flag stage and clear strobes leave the tree by buffers
                       of their own. Largest register skew 29.7 ps (72.9 ps in release 1.1),
                       port skew 18.8 ps (39.4 ps)
Scan                   No flop added; chains and their order as in release 1.1
Power                  75.13 mW full load with clipped samples, 30.20 mW partial, 4.85 mW
                       idle (standard cells at TT; 84.18, 30.37 and 5.02 mW before)
IR drop                1.66% VDD, 1.54% VSS, as before
=====================  ========================================================================

The SPEF, the netlists and the SDC of release 1.2 come from ``make
recovery-views``. A top that was closed with release 1.1's Liberty must be
timed again with release 1.2's, because the models are rebuilt from the new
layout, whose clock tree has three more branches.

11. Release 2.0
===============

Release 2.0 is release 1.2's function rebuilt from the RTL through the whole
flow, with spare cells, in release 1.0's outline (block specification,
section 12). Its release run (run 26) gave SIGNOFF PASS under the release
bars, and no item is open (run record *Run 25*). What changes for the chip
against release 1.2 is listed below.

=====================  ========================================================================
Item                   Change
=====================  ========================================================================
Function and ports     None: release 1.2's ports, register map and behaviour
Pins and outline       None. Outline, notch, pins, pin layers and grid are release 1.0's,
                       and the abstract LEF is equal, byte for byte, to release 1.0's
Obstructions           None: every wire of the re-spin within 2 um of the edge lies inside
                       release 1.0's obstructions or pins, so a top routed against release
                       1.0's abstract meets none of them
Netlist                A new netlist: 94,075 functional cells and 874 spares, every
                       register under its RTL name
Spares                 46 islands of 19 cells (``spare_iNN_*``) on a 25 um grid, inputs
                       tied low, outputs open; the flop and clock gate of each island are
                       clocked by ``clk_core`` through a tree of their own
                       (``clock_spares``) and are on no scan chain
Liberty                Rebuilt from the re-spin's layout, one session a corner
Clocks                 Largest register skew 27.7 ps (29.7 ps in release 1.2), port skew
                       13.8 ps (18.8 ps)
Power                  75.34 mW full load with clipped samples, 30.45 mW partial, 5.54 mW
                       idle (standard cells at TT); the spares take 0.112 mW in each
IR drop                1.75% VDD, 1.55% VSS
=====================  ========================================================================

The SPEF, netlists and SDC of release 2.0 come from ``make respin-views``.
A top closed with release 1.2's views must be timed again with release
2.0's; its routing against the abstract needs no change.

12. Release 2.1
===============

Release 2.1 is the first metal-only change of the re-spin: release 2.0's
silicon base with new wiring on the signal layers, which gates the TX input
register of ``u_bulk`` by the slot of an enabled branch (block
specification, section 13). It is not fit for a chip revision as built,
because the new enable misses setup at SS by 73.6 ps (section 13.4 of the
specification). What changes for the chip against release 2.0 is listed
below.

=====================  ========================================================================
Item                   Change
=====================  ========================================================================
Function and ports     None at the ports in any cycle. Inside, the TX input register loads
                       only for accepted samples, in the two cycles after a strobe and in
                       reset
Base layers            None: every cell, fill and spare in its place and size; M8, M9, V7
                       and V8 unchanged
Masks                  M1 to M7 and V1 to V6, for 21 nets
Pins and outline       None. The abstract LEF (``views/metal/pimc.lef``) is equal, byte for
                       byte, to release 1.0's
Netlist                Release 2.0's cells with nine spares of ``spare_i17`` and
                       ``spare_i13`` connected; 865 spares stay unused
Scan                   Chain 12 has 1,192 flops, with ``spare_i17_flop`` at position 109
                       from ``scan_in[12]``, and ``scan_out[12]`` is now true, where it was
                       inverted in release 2.0
Liberty                Rebuilt from the release 2.1 layout, one session a corner
Power                  30.07 mW partial (30.45 mW in release 2.0); full load and idle
                       unchanged at 75.34 and 5.54 mW
Timing                 Setup at SS of ``u_bulk.u_gate_input``'s enable -73.6 ps; every
                       other path as in release 2.0 within a few ps
=====================  ========================================================================

The SPEF, netlists and SDC of release 2.1 come from ``make metal-views``. A
top closed with release 2.0's views must be timed again with release 2.1's;
its routing against the abstract needs no change.

13. Release 3.0
===============

Release 3.0 is a re-spin of release 2.0's function with three repairs: the
configuration FIFOs across a fabric reset, the configuration port across a
core reset, and the start of the residual capture (block specification,
section 14). It takes the place of release 2.0 in the next revision of the
chip. Release 2.1's change of the TX input gate is not in it. What changes
for the chip against release 2.0 is listed below.

=====================  ========================================================================
Item                   Change
=====================  ========================================================================
Function and ports     No port is added or changed. ``cfg_in_tready`` falls after the second
                       or third ``clk_fabric`` edge after ``rst_core_n`` is asserted, where
                       it fell at once, and changes only at ``clk_fabric`` edges; a packet
                       that starts after the core reset is executed, even when its first
                       beat is taken before ``cfg_in_tready`` falls (interface
                       specification, section 5.2)
Pins and outline       None. The abstract LEF (``views/repair/pimc.lef``) is equal, byte for
                       byte, to release 1.0's
Masks                  Every layer: the block is built afresh from the RTL
Netlist                35 registers more in ``u_cfg`` and ``u_rx`` and four clock gates in
                       ``u_rx``; spare islands as in release 2.0
Scan                   16 chains of 1,192 or 1,193 flops, 19,083 in all, rebuilt by the flow;
                       the chain file is ``build/repair/pnr/scan_chains.txt``
Liberty                Rebuilt from the release 3.0 layout, one session a corner
                       (``views/repair/pimc_*.lib``)
=====================  ========================================================================

The SPEF, netlists and SDC of release 3.0 come from ``make repair-views``.
A top closed with release 2.0's views must be timed again with release
3.0's; its routing against the abstract needs no change.

14. Release 3.1
===============

Release 3.1 is a re-spin of release 3.0's function with the drain of the
command FIFO after a core reset repaired (block specification, section 15).
It takes the place of release 3.0 in the next revision of the chip. What
changes for the chip against release 3.0 is listed below.

=====================  ========================================================================
Item                   Change
=====================  ========================================================================
Function and ports     No port is added or changed. A core reset discards every command word
                       taken before it, whole packets that wait in the command FIFO
                       included, and keeps every word taken after ``rst_core_n`` rises
                       (interface specification, section 5.2)
Pins and outline       None. The abstract LEF (``views/drain/pimc.lef``) is equal, byte for
                       byte, to release 1.0's
Masks                  Every layer: the block is built afresh from the RTL
Netlist                Six registers more in ``u_cfg`` and one clock gate; synthesis at the
                       higher effort, 94,245 placed cells with the spare islands of
                       release 2.0
Scan                   16 chains of 1,193 or 1,194 flops, 19,089 in all, rebuilt by the flow;
                       the chain file is ``build/drain/pnr/scan_chains.txt``
Liberty                Rebuilt from the release 3.1 layout, one session a corner
                       (``views/drain/pimc_*.lib``)
=====================  ========================================================================

The SPEF, netlists and SDC of release 3.1 come from ``make drain-views``.
A top closed with release 3.0's views must be timed again with release
3.1's; its routing against the abstract needs no change.
