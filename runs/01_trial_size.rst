.. ===========================================================================
.. 01_trial_size.rst    Trial synthesis and first placement, LANES choice
.. ===========================================================================

=====================================
Run 1: trial synthesis and placement
=====================================

1. Cell count
=============

The full RTL was synthesized at the slow corner with the flow's own script,
flat, with registers kept one for one. Three values of ``LANES`` were tried.
The count grows by about 7,300 cells a lane on a base of about 64,000 cells.

======  ==================  ========
LANES   Synthesized cells   Flops
======  ==================  ========
4       93,200
6       109,100
8       122,053             23,017
======  ==================  ========

The first placement at ``LANES`` = 8 (commit 14bdd03) held 132,347 placed
cells without taps, before any clock tree or hold buffer. The plan's sizing
rule (design review R10) takes placed cells as the sign-off command counts
them, including the clock tree and hold buffers. With a further 5,000 to
7,000 cells for those, ``LANES`` = 3 comes to about 95,000 placed cells and
``LANES`` = 4 to about 102,000, so ``LANES`` = 3, the lowest value of the
accepted range, comes nearest 85,000. The block then holds 10 SRAM macros.
The count is above 85,000 because the solver (about 24,000 cells), the two
CORDIC rotators (about 15,000) and the lanes' capture-side term selects
(about 2,400 cells a lane) came out larger than the plan's estimates.

2. Timing
=========

The placement had no timing repair yet. Its worst paths are listed below,
by unit, against the 678 ps period.

=======================  ===========  =================================================
Unit                     Slack (ps)   Path
=======================  ===========  =================================================
``cfg_in_tready``        -1258        from ``rst_fabric_n`` through the test bypass
``u_derot``              -307         CORDIC, two iterations in one stage
``u_basis_live``         -281         envelope ``m2`` to ``values``
``u_rot``                -251         CORDIC direction to ``stage_x``
``g_lane[*]``            -243         12 x 14 complex multiply stage
``u_sum``                -226         term-in-use AND and first adder, across the corner
``u_solver``             -170         accumulator
``u_bulk``               -164         history count
=======================  ===========  =================================================

Synthesis had folded the test-mode multiplexer of the reset synchronizers
into later gates, so that holding ``test_mode`` at 0 no longer cut the
reset pins off from ``cfg_in_tready`` and ``cfg_out_tvalid``. The bypass is
now built from instantiated kit cells, whose first NOR is constant in
functional mode. The core paths exceed the 20 FO4 stage rule (design review
R7) and are being re-pipelined in the RTL.
