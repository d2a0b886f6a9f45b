.. ===========================================================================
.. 02_repipeline.rst    Re-pipelined RTL and placement repair at LANES = 3
.. ===========================================================================

=========================================
Run 2: re-pipelined RTL, placement repair
=========================================

1. Cause
========

Run 1 showed core stages of 500 to 1,050 ps of logic against the 20 FO4
rule of design review R7 (about 450 ps with clock-to-output). Logic, not
wire, set every path. The worst stages were the CORDIC iteration pairs, the
envelope square with its rounding, the lanes' 12 x 14 complex multiply in
one stage, and the first adder of the tree behind a long wire from the
lanes.

2. Fix
======

The RTL was re-pipelined unit by unit, keeping the estimate latency at 40
cycles by moving stages between units (rotator 14 to 18, lane 8 to 7, basis
6 to 5, estimate 4 to 2). The CORDICs now do one iteration a stage, the
lanes split both multiplies into part products, the adder tree starts with
a bare register at the inside corner, and the solver's multiplier takes
Booth digits decoded a stage ahead. Placement gained setup repair aimed at
the sign-off timing, with SLVT capped at 25% of cells.

3. Result
=========

The figures below compare the placed block before and after, both at the
slow corner with ideal clocks.

==========================  ===============  ==================
Figure                      Run 1, LANES 8   Run 2, LANES 3
==========================  ===============  ==================
Synthesized cells           122,053          82,850
Placed cells (no taps)      132,347          88,987
WNS before repair (ps)      -307 (core)      -127
WNS after repair (ps)       not run          +16.3
TNS after repair (ns)       not run          0
SLVT share of cells         6.5%             10.5%
==========================  ===============  ==================

After repair the worst stage of each unit still carries 450 to 525 ps of
logic (lanes 525 ps with 26 ps of wire, basis 522 ps, de-rotator 526 ps),
so logic remains the limit and the margin is small.
