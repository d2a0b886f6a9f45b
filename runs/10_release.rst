.. ===========================================================================
.. 10_release.rst    Sign-off at the frozen outline and release 1.0
.. ===========================================================================

=====================================================
Runs 10 and 11: sign-off at the frozen outline
=====================================================

1. Block
========

Both runs read the block that the frozen outline gives: die box 315.414 x
157.68 um, L core of 31,131 um2, 94,129 placed cells and 10 SRAM macros.
The build of run 10 started from an empty build folder on a new machine, and
its final DEF (MD5 a9ee04c2834b1a306f799b6d56b3f0b9) and committed views
were byte for byte those of the commits before it. Since the RTL freeze the
layout has not changed. The changes since run 7 are in the testbench, the
power workloads, the views, the floorplan and scan check and the documents.

2. Run 10
=========

The sign-off command ran whole with ``--record`` on commit c89ae6d, with 10
cores, in about 20 minutes:

::

    signoff run signoff/pimc.toml -j 10 --record --out build/signoff/pimc

The last lines of its report are given below.

::

    PASS  power        4 of 4 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 1057 s
            note: not a full proof: 1060 of 57775 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1071 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 29 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1124 s
            note: the deck ran on 103 of the die's 512 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals' lines read:

::

    bench_rx_samples_per_cycle  pass  1 (at least 1)
    die_area_um2                pass  49734 (at most 49735)

Three recorded figures moved against run 6, because the full-load window
of run 8 now bounds the power check: ``bench_window_start_ns`` (1,703.1),
``bench_window_end_ns`` (30,210) and ``power_mw`` (127.57). The record is
committed with them.

3. The project's own scripts
============================

The project's own scripts ran on the same block, in the commit that merged
the clock-gate checks of the four-state bench (18ef63e, which changes the
bench and its make target only). Each passed:

=================================================================  =====================================================
Command                                                            Result
=================================================================  =====================================================
``make xcheck``                                                    XCHECK PASS, 70,033 core and 11,666 fabric cycles
``make xcheck-netlist``                                            XCHECK PASS on the routed netlist, the same cycles
``make scan-sim``                                                  16 chains, 18,975 flops, 3 inverted, 1,442 shifts
``make equivalence``                                               EQUIVALENT, synthesized and routed netlist
``make power``                                                     ratios 5.63% and 35.88%, targets met
``make clock-report``                                              table below
``make cell-stats CELL_STATS_NETLIST=build/scaneq/scan/pimc.v``    CELL STATS PASS
``make views``, ``make pin-access``                                every view check PASS, pin-access PASS
=================================================================  =====================================================

The cell statistics read the routed netlist that the scan check writes from
``build/pnr/6_final.odb``:

::

    cells               94129   (fill, decap, taps and macros aside)
    macros                 10
    clock gates           210
    flops               18983
    gated flops         18627    98.12 %   target >= 90 %
    SLVT cells          12043    12.79 %   target <= 25 %
    LVT cells           40953    43.51 %
    RVT cells           41133    43.70 %

The power figures come from the routed database ``build/pnr/6_final.odb``,
its netlist without physical-only cells and parasitics extracted from the
routed wires (100,556 of 100,865 driven nets, every signal net routed), at
TT, with the windows below:

::

    power workload  cells   83.661 mW  macros  12.889 mW  unannotated pins  0.00%
    power partial   cells   30.016 mW  macros   3.352 mW  unannotated pins  0.00%
    power idle      cells    4.713 mW  macros   1.289 mW  unannotated pins  0.00%
    ratio idle/full   5.63%  target 15%  met
    ratio partial/full  35.88%  target 55%  met

    window workload: cycles 2454 to 44500, 1703136 to 30210324 ps
    window partial: cycles 1862 to 6422, 1301760 to 4393440 ps
    window idle: cycles 1682 to 4644, 1179720 to 3187956 ps

These equal the figures of run 8. The clock report gave:

::

    clock       corner arrival  sinks          count    min_ps   mean_ps    max_ps   skew_ps
    clk_core    slow  late     registers      18373     242.0     255.0     274.4      32.5
    clk_fabric  slow  late     registers        611     264.0     269.3     271.9       7.9
    clk_core    slow  midway   registers      18373     223.5     235.1     252.5      29.0
    clk_fabric  slow  midway   registers        611     245.8     250.3     253.4       7.6

With the parasitics of run 10 in place of the flow's own extraction, the
midway rows read 237.5 ps mean and 29.4 ps skew for ``clk_core`` and 249.3
ps mean for ``clk_fabric``, against the sign-off command's clock skew of
29.4 ps and clock latency of 249.4 ps.

4. Surviving mutants
====================

The mutant check caught 27 of 30 mutants and 19 of 20 in control logic.
Each survivor and the test that answers it are listed below. Survivors 15,
26 and 92 are caught by the four-state bench, which the mutant check does
not run. Each was applied to a copy of the RTL in the build folder and run
with ``make xcheck XCHECK_FILELIST=...``.

=========  =================================================  ==================================================
Survivor   Change                                             Answer
=========  =================================================  ==================================================
10         bit 6 of the m6 envelope at select index 7 stuck   no test: the index is never selected (below)
           at 0 in the solver's select unit A
15         the test-mode hold-off of ``g_col[0]``'s SRAM      XCHECK FAIL: "chip enable 1 in test mode" at
           chip enable removed                                ``u_solver.g_col[0]``
26         the capture window's unit-gate enable stuck at 1   XCHECK FAIL: ENA not low and gated clock toggling
                                                              in both idle windows
92         the solver's ``computing`` never set               XCHECK FAIL: "u_solver.u_engine_gate: gated clock
                                                              never toggled during the solve"
=========  =================================================  ==================================================

Survivor 10 cannot change an output. The solver shifts the window and the
selects down by each term's lowest window position before they reach the
select unit, so unit A is loaded only with the lag-search select, the even
term of a correlation pair or the chosen column's term, each after that
shift. Decoding every input (all 64 pair codes and all 128 chosen terms)
gives unit A only indices 0 and 1 of each order, and its register is loaded
before its output is used in every pass. The logic behind index 7 is
therefore unreachable, and the check's equivalence proof of this mutant did
not finish within its time limit. Two probes confirmed this in the twelve
bench runs: an assertion on any unit A select above index 1 never fired,
while one on the use of m6 bit 6 at index 0 or 1 fired in ``solve_corner``.
The mutated RTL passed all twelve runs, as expected.

5. Run 11: release from a clean checkout
========================================

Commit f466f8f was cloned into a new folder, with ``build/`` a link to a new,
empty folder, and built and signed off with one command, which took 39
minutes:

::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10

It synthesized and laid out the block, wrote and checked the views, ran
the sign-off command with the release bars and then the project's own
scripts. The final DEF had the MD5 sum of run 10, and the sign-off report
ended as below.

::

    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  rtl          7 of 7 items passed, 1224 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true and no
check left out. The record check held all 19 figures to those of run 10.
Every view check, the pin-access check, both four-state checks, the scan
shift check, both equivalence proofs, the power figures and the cell
statistics passed with the figures of section 3, line for line.

6. Not run or not judged
========================

The rtl check rests 1,060 of 57,775 compare points on 20,000 random cycles
(run 9), the DRC deck ran on 103 of the die's 512 windows, the IR check
takes every M9 strap as an ideal supply, and the scan check simulates shift
only, without delays.
