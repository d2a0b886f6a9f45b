.. ===========================================================================
.. 03_clock_route.rst    Clock tree, routing and the first GDS
.. ===========================================================================

======================================
Run 3: clock tree, routing and the GDS
======================================

1. Clock tree
=============

The first trees were built by the tool from the ``clk_core`` pin. Each run
below changed one cause found in its predecessor's paths.

======  ==================================  ==========  ========  =========  ==========================================
Run     Change                              Setup WNS   Hold      Cells      Finding
======  ==================================  ==========  ========  =========  ==========================================
C1      tool's tree, gates not resizable    -62 ps      +1.4 ps   104,400    smallest gate drove each SRAM clock with a
                                                                             405 ps edge; 11,361 hold buffers
C2      SRAM clock pins off during CTS      +0.3 ps     +10.0 ps  101,400    SRAM clocks 60 to 120 ps late
C3      SRAMs kept on the tree, ICGx4       +1.9 ps     +10.0 ps  98,800     SRAMs about 35 ps early
C4      hand-built trunk, one tap a leg     -205 ps     +0.8 ps   109,900    gated branches not balanced, 368 ps spread
C5      C3, chains re-ordered by leaf       +7.0 ps     +10.1 ps  93,200     1,436 hold buffers instead of 7,511
======  ==================================  ==========  ========  =========  ==========================================

C5 was kept. The tree is the tool's balanced tree from the pin below the
inside corner, whose root buffer feeds both legs. The hand-built trunk of
the plan (C4) lost 205 ps because the tool does not balance gated branches
below a trunk that it did not build.

2. Routing
==========

Global routing with adjustments of 0.3, 0.2 and 0.1 overflowed at 5 gcells
in the SRAM pin channel and over the capture stack. A soft placement
blockage in the channel that faces the SRAM pins and adjustments of 0.2, 0.1
and 0 removed the overflow. The first detailed route left 147 violations:
140 where the RX pins touched the notch blockage and 7 where stacked SRAMs
abutted. The notch pins now stand 0.096 um inside the notch edge and stacked
SRAMs have gaps, and detailed routing ends with no violation.

3. First sign-off timing
========================

The timing checks of the sign-off command on the first routed layout met
``func`` but missed hold by 95 ps and removal by 81 ps in ``shift``, because
the fabric tree arrived about 150 ps before the core tree and shift clocks
both domains in phase, and because the reset pins had no removal margin. The
flow's own constraints now keep hold on the crossings and resets so that
repair pads them, the fabric root is delayed by six buffers to the core's
mean arrival, and a repair follows detailed routing. Two more faults
followed: delay-chain nets without parasitics (named like their buffers) and
``rst_fabric_n`` without a port buffer. After both fixes the timing, layout,
DRC and LVS checks of the sign-off command pass.

==========================  ==========================
Figure (LANES = 3)          Routed block
==========================  ==========================
Cells (no fill, taps)       93,320
Setup WNS, all corners      +15.1 ps
Hold WNS, all corners       +7.7 ps
Global route overflow       0
Router violations           0
SLVT share                  13.1%
Flow time, 8 threads        about 4 minutes to GDS
==========================  ==========================
