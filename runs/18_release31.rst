.. ===========================================================================
.. 18_release31.rst    Release 3.1: re-spin with the core reset drain repaired
.. ===========================================================================

================================================
Runs 40 to 52: release 3.1, the core reset drain
================================================

Release 3.0 drained the command FIFO only while the synchronized core reset
was high, one word a cycle, and then skipped to the next packet start flag.
After a core reset of three to six core cycles, whole packets that waited
in the command FIFO behind a full response FIFO were therefore executed
and answered. Release 3.1 keeps a drain mark in the command FIFO, the
write pointer of the reset's last cycle as the core saw it a cycle
earlier, and the parser drops words until its read pointer reaches the
mark, after the reset too (block specification, sections 7.2 and 15).

1. Tests of the repair
======================

The bench's ``core_reset_host`` test (run by ``+test=crossings``) gained
eight rounds: the read of 24 words from 0x100 held in the response FIFO,
15 waiting words of CORR_FLOOR, ENABLE and NCO_STEP writes, and core
resets of 3, 4, 5, 6 and 8 core cycles; the same with the command FIFO full;
and two rounds in which a write sent after the reset must be executed. On
release 3.0's RTL (``make drain-base-sources``) seven of them fail, the
8-cycle round passes, as the fault predicts::

    FAIL core reset of 3 core cycles with 15 command words queued: ENABLE 0000000f, NCO_STEP 01000000 02000000 03000000 04000000, CORR_FLOOR 0c0c0003, ...
    FAIL core reset of 6 core cycles with 15 command words queued: ENABLE 00000000, NCO_STEP 01000000 02000000 03000000 04000000, ...
    FAIL core reset of 3 core cycles with the command FIFO full: ... response 1 after the closing beat is 1001000a last 1, expected 200d0000 last 0

The stress bench gained the run ``queued``: 1,000 core resets of 3 to 8
core cycles, each with up to 16 words of whole packets waiting and random
packets after it. It fails on release 3.0's RTL and on a drain that stops
with the reset (830 of 1,000 rounds each), where the six earlier runs pass
on both. ``tests/test_drain_bench.py`` and ``tests/test_cfg_stress.py``
hold these results.

2. Placed cells
===============

Release 3.0 placed 97,642 cells against release 2.0's 94,949, and its run
record put the difference down to hold buffers without tracing it. The
final DEF files show otherwise: hold buffers rose from 2,920 to 3,110,
clock buffers fell from 1,424 to 1,132 and repair buffers from 6,685 to
6,374, while the synthesized logic rose from 82,819 to 85,935 cells.
Synthesis itself gave 83,200 cells for release 2.0 and 86,311 for release
3.0. Applying parts of release 3.0's patch to release 2.0's RTL one at a
time (run 43) showed the trigger, the term ``response_held`` in the
fabric side's response load::

    Note: [FLOW-040] 83200 cells ... the clock of 678 ps is missed by 39 ps, by an estimate of the layout      (release 2.0)
    Note: [FLOW-040] 86311 cells ... the clock of 678 ps is missed by 90 ps, at clk_core, by an estimate ...  (release 3.0)

With the term, synthesis gives each clock a timing aim of its own ("at
clk_core") and plans the core clock's operators against a period of
886 ps instead of 678 ps. About 170 of the new cells lie in the
configuration unit; the rest lie in the de-rotator, the solver and the
lanes, whose cell mix moved from AO32 gates and full adders to AND2, AO22,
MAJ and XOR gates, with SLVT cells rising from 10,222 to 14,730. Release
3.1's RTL at the normal effort gave 84,522 cells and at the higher effort
82,693. The term is part of the function (section 7.2, step 3 of the
handshake), so the higher effort was taken. No other effort or seed was
tried.

3. Layout
=========

Run 40 laid out the normal-effort netlist through release 3.0's flow. Its
route stage refused the global route::

    [INFO RSZ-9930] The repair is taken back (WNS 8.107, TNS 0.0, area +0.1%): it cost hold slack.
    Error: route.tcl, 17 route: setup slack -46.02 ps is below -33.9084 ps

The setup repair had reached +5.5 ps and was taken back whole, because it
worsened hold at the SRAM write-data inputs, which missed hold by 11 ps
before it started. The worst path ran from the read data of
``u_solver.u_cap_res`` through 200 um of wire to ``u_solver.write_data[47]``.
The groute stage now repairs hold first, then setup, then hold again. Run
41 (same netlist) reached +10.74 ps and +10.29 ps at global route and
routed with no violation and an abstract equal to release 1.0's, but
placed 96,182 cells; its sign-off timing checks (run 42) gave setup
+14.9 ps, hold +10.3 ps and skews of 30.4 and 18.1 ps.

Run 44 laid out the higher-effort netlist: 94,245 placed cells, setup
+8.10 ps at global route, and two M4 shorts at the south edge between
``scan_in[6]`` and ``scan_out[7]`` and between the scan pins of chain 14,
the pairs that releases 2.0 and 3.0 rerouted too. The edge ECO took the
steps of release 3.0 for them (run 45); the abstract then failed by three
line ends by the notch::

    abstract FAIL: 0.0014 um2 blocked outside the obstructions and pins of views/pimc.lef (M4 0.0007, M5 0.0007 um2)

The M4 wires of ``_075738_`` at y = 81.660 and 87.660 um ended with via
enclosures at x = 104.753 um, past release 1.0's obstruction at 104.738,
and the M5 via of ``net973`` reached the gap from y = 78.440 to 78.469 um
below the released obstruction. A fourth step with keep-outs at those ends
(run 46) left 0 router violations and an abstract equal to release 1.0's,
final DEF MD5 a7fe6d04f1ff0e1fcc6fa967b0e720b9. Its sign-off timing checks
(run 47) gave setup +11.3 ps, hold +7.8 ps, register skew 33.5 ps and port
skew 13.1 ps, so the clock tree needs no ECO.

===============================  ==========  ==========  ==========  ==========
Figure                           Release     Run 41      Run 46      Release
                                 2.0                                 3.0
===============================  ==========  ==========  ==========  ==========
Synthesized cells                83,200      84,522      82,693      86,311
Hold buffers                     2,920       3,222       3,420       3,110
Placed cells                     94,949      96,182      94,245      97,642
Setup at SS, sign-off (ps)       +13.5       +14.9       +11.3       +8.1
Register skew, port skew (ps)    27.7, 13.8  30.4, 18.1  33.5, 13.1  30.1, 19.4
===============================  ==========  ==========  ==========  ==========

4. Sign-off runs
================

Run 48, the whole run of commit 6d5c91d, failed one check::

    FAIL  gatesim      22 of 24 items passed
            fail synth/test=crossings: fails from seed1: BENCH FAIL, after: ERROR setup of NCO_STEP: response 013d00a4 last 1, expected 10040004 last 1

The bench's host model saw ``cfg_in_tready`` through a delayed copy that
followed the port only from its first change, so it started from the
simulator's random state. From seed 1 the copy started high, the host
counted the first header as taken while the block held
``cfg_in_tready`` low, and the parser took the first data word,
0x0A3D70A4, as a header with opcode 0 (response 0x013D00A4). The RTL
failed the same way in four of eight random starts, and so did release
3.0's. The copies now start low (commit a67af24), and twelve random starts
of the crossings test passed on the RTL.

Run 49, the whole run of commit a67af24, recorded in ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS pimc-drain: 29 passed; not applicable: frozen, antenna, levels, faults, record

It gave setup +11.3 ps (func, SS), hold +7.8 ps (FF), power 118.19 mW, IR
drop 2.25% on VDD and 1.64% on VSS, 94,245 placed cells and mutants caught
27 of 30 and 19 of 20 (survivors 10, 17, 28 and 92, as in release 3.0).

Run 52, the release run: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 94d2814 with an empty build folder, at
``THREADS=8`` and ``SIGNOFF_CORES=12``. It synthesized, laid out and wrote
the views afresh, gave the final DEF MD5 a7fe6d04f1ff0e1fcc6fa967b0e720b9
of run 49, and took 38 minutes in all::

    PASS  lock         2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pimc-drain: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal run 49's. Run 50, the same run in a clone outside the
project's parent folder, found no locked limits there (lock not
applicable) and was stopped after LVS; its final DEF had the same MD5.

5. Own checks
=============

The project's own scripts on the block of run 49 gave the following, and
the same again in run 52::

    PASS obstructions: 0.000 um2 blocked where the released abstract is open   (make drain-abstract)
    FLOW GATE PASS                                                             (make drain-flow-gate)
    9 passed, 0 failed                                                         (make drain-check-floorplan)
    scan shift: pass, 16 chains, 19089 flops, 1450 shifts                      (make drain-scan-sim)
    XCHECK PASS, 128439 core and 21395 fabric cycles after reset               (make drain-xcheck, -xcheck-netlist)
    Verdict: EQUIVALENT (exit 0) ... synth, and ... layout                     (make drain-equivalence)
    CELL STATS PASS: SLVT 11.18%, gated flops 98.04% (18,722 of 19,097)        (make drain-cell-stats)
    workload_clipped   74.071 mW   partial 30.000 mW (40.50%)   idle 5.396 mW (7.29%)   (make drain-power)
    seven runs, STRESS PASS                                                    (make cfg-stress)

Full-load cell power fell from 75.71 to 74.07 mW with the smaller
synthesis.

6. Runs and what was not run
============================

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
40   353240e  First layout of release 3.1 at the normal synthesis effort:
              route stage refused the global route at -46.02 ps.
41   353240e  Hold repaired ahead of setup at global route: routed, abstract
              equal, 96,182 placed cells.
42   353240e  Sign-off timing checks of run 41: setup +14.9 ps, skews 30.4
              and 18.1 ps.
43   353240e  Synthesis of releases 2.0, 3.0 and 3.1 with parts of the
              patches and at the higher effort: the trigger of the growth.
44   353240e  Layout at the higher effort: 94,245 placed cells, two shorts.
45   6d5c91d  Edge ECO steps 1 to 3: abstract off by three line ends.
46   6d5c91d  Edge ECO step 4: 0 violations, abstract equal.
47   6d5c91d  Sign-off timing checks of run 46: setup +11.3 ps, skews 33.5
              and 13.1 ps.
48   6d5c91d  Whole sign-off run, recorded: SIGNOFF FAIL, gatesim on the
              bench's host model.
49   a67af24  Whole sign-off run, recorded: SIGNOFF PASS, 29 checks passed.
50   94d2814  Release run in a clean clone outside the project's parent
              folder: lock not applicable, stopped after LVS.
51   94d2814  ``make ci`` from a fresh clone at ``THREADS=4`` beside runs 50
              and 52: passed in 1,453 s.
52   94d2814  Release run from a clean clone with an empty build folder:
              SIGNOFF PASS, 30 checks passed, final DEF equal to run 49's.
===  =======  ===============================================================

Runs 40 to 47 ran on the working tree. The commit named is the first that
holds the run's RTL (runs 40 to 44) or its whole layout (runs 45 to 47);
run 40 used the groute stage of commit 01e0509. Not run: test mode followed by a core reset
alone, and a lane count other than 3 on the new drain rounds.
