.. ===========================================================================
.. 06_signoff_recorded.rst    Whole sign-off runs after the grid change
.. ===========================================================================

=============================================
Runs 6 and 7: whole sign-off after the grid
=============================================

1. Run 6
========

The sign-off command ran whole with ``--record`` on the block of commit
33ef2d5, in 20 minutes. Every check passed but one, as the last lines of its
report show.

::

    PASS  slack        45 of 45 items passed, 391 s
    PASS  crossings    8 of 8 items passed, 407 s
    PASS  ir           2 of 2 items passed, 976 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; ...
    PASS  rtl          7 of 7 items passed, 1150 s
            note: not a full proof: 1060 of 57775 compare points rest on 20000 random cycles
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pimc:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pimc (not signed off): 28 passed; failed: record

The record check failed only because signoff/pending still listed it. The
row was removed and the recorded figures were committed with it.

2. Figures
==========

The figures of run 6 are listed below.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack, worst corner       +16.7 ps (SS)
Hold slack, worst corner        +8.5 ps (FF), +29.3 ps at SS
Shift mode setup, SS            +916 ps
Clock skew, latency             29.4 ps, 249 ps
Clock slew at TT                26.7 ps
Port register skew              18.6 ps
Placed cells                    94,129
Cell area                       15,061 um2
Power, workload                 113.7 mW (43.0 mW SRAM macros)
Static IR drop                  1.65% VDD
Lines and branches covered      98.8%, 97.6%
Mutants caught                  86.7% of 30, 95% of 20 in control logic
Router and DRC violations       0, 0
==============================  ====================================

The rtl check rests 1,060 of its 57,775 compare points (the middle bits of
the synthesized products and multi-operand sums, which synthesis builds its
own way; run 9 gives the list) on 20,000 random cycles instead of a proof, and the DRC deck ran on 103 of the die's 512 windows.

3. Run 7
========

The sign-off command then ran whole again, without ``--record``, on the same
block with the committed record (commit 8b78b03), in 23 minutes. Its last
lines are below.

::

    PASS  ir           2 of 2 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, rebuilt, levels and faults have nothing to judge, and ASAP7 has no
antenna rules. On the same block the project's own scripts passed: the
scan shift through all 16 chains, the cell statistics, the power figures,
the clock report and the equivalence proofs of the synthesized and the
routed netlist. The four-state reset check also passed, but its bench then
fixed ``LANES`` at 8 and so simulated an 8-lane RTL build, not the delivered
3-lane block, and it did not run on the netlist. Run 10 gives the check on
the delivered RTL and on its routed netlist.

A run of ``.ci/run`` in a fresh clone, with an empty home folder, passed in
15 minutes and rebuilt the synthesized netlist and the final DEF of run 7
byte for byte.
