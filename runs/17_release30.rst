.. ===========================================================================
.. 17_release30.rst    Release 3.0: re-spin with the crossing and capture repairs
.. ===========================================================================

============================================================
Runs 30 to 39: release 3.0, the crossing and capture repairs
============================================================

Release 3.0 repairs three faults of the frozen RTL that releases 1.0 to 2.1
carry (block specification, section 14): a fabric reset loaded the port's
bits into the command FIFO entries, a core reset reached the fabric side's
registers and ``cfg_in_tready`` at any point of the ``clk_fabric`` period,
and the residual capture could start on a pairing that is not ``m*``. The
repaired RTL is re-spun through release 2.0's flow with spares, in release
1.0's outline, pins and abstract (``make repair``, ``build/repair``).

1. Released configurations and the reset crossing entry
=======================================================

The reset crossing entry of every configuration was given a ``to`` list.
Run 30 rebuilt releases 1.0 to 2.1 at commit ce7946e (``make final``,
``make eco``, ``make recovery``, ``make respin``, ``make metal``); the five
final DEF files equalled their released MD5 sums::

    pnr/6_final.def: OK
    eco/pnr/6_final.def: OK
    recovery/pnr/6_final.def: OK
    respin/pnr/6_final.def: OK
    2320361acb41179e171501b3fed61d81  build/metal/pnr/6_final.def

``signoff run ... --only crossings`` then passed on each of the five with
the narrowed entry (8 of 8 items). Its table (``crossings/crossings.tsv``)
shows why: the command searches crossings by clock, and the only crossings
that the reset entry takes are the reset synchronizer stages and the
acknowledge synchronizer::

    func  u_cfg.u_core_reset_fabric.stage_2  clk_fabric  u_cfg.u_acknowledge_sync.stage_1  clk_core  reset/u_rst_core.stage_2
    func  u_rst_core.stage_2    clk_core    u_cfg.u_core_reset_fabric.stage_1  clk_fabric  reset/u_rst_core.stage_2
    func  u_rst_fabric.stage_2  clk_fabric  u_cfg.u_fabric_reset_core.stage_1  clk_core    reset/u_rst_core.stage_2

The fabric registers that take ``core_held`` (``in_packet``, ``discard``,
``close_pending``, ``out_open``, ``out_valid`` and the enable of
``u_out_gate``) take it from ``u_core_reset_fabric.stage_2``, a
``clk_fabric`` register whose asynchronous clear comes from the core
domain. The command treats that as a ``clk_fabric`` signal, so no crossing
fails on the released RTL; the reset-domain crossing is not judged there.
The open items list each fault of the released RTL with the bench test
that fails on it.

2. The change and its review
============================

The first form of the crossing repair (commit be7af26) followed the fault
report's words: the fabric side took the core reset through
``u_core_held_sync``, and both FIFOs were emptied once the fabric side was
held. The bench tests written from the specification, and a review with a
stress bench of ``pimc_cfg`` (design review, section 8), then showed three
faults of that form, and the locked case ``counters`` failed on it::

    ERROR cfg.mem line 1383: cfg_out expected ... (a read sent as a three-cycle core reset ends gets no response)
    FAIL core reset 3.60 ns before the last beat of P1, 3 core cycles, P2 as the core leaves reset: P2: no response beat
    ERROR 24391.407 ns: host took 11002000a, not a pushed response word (stale beat after a short core reset)
    ERROR 181379.879 ns: round 809, core 2.536 ns, again 9.453 ns after its end: quiet write and read not answered

A core reset shorter than the synchronizer's latency ends before the
fabric side can hold, so a packet that starts in the first cycle after it
is taken before ``cfg_in_tready`` falls. The form that was built keeps the
command FIFO and the fabric's packet state through a core reset; the
parser drops the words seen during the reset, one core cycle late, and
then the words up to the next packet start (block specification, section
7.2). A first try at that cycle, an extra stage on the command FIFO's
synchronized write pointer, moved every configuration write one core cycle
later and failed the locked cases ``counters`` and ``solve_branches`` on
``rx_out``; the late copy now serves the drain alone. The response FIFO's
fabric half stays held until the core half's pointer reset returns, and
the reset request lasts 24 core cycles. The first guard, which waited for
an acknowledge after 24 cycles, hung every case at power-up, where the
fabric side's hold had already ended.

=========================================  ============  ============
Check, on the RTL                          Release 2.0   Release 3.0
=========================================  ============  ============
``fabric_reset_parse``, rounds failed      12 of 792     0 of 792
``core_reset_host``, rounds failed         all           0 of 48
``capture_enable``, solves wrong           4 of 4        0 of 4
Stress bench, six runs                     not run       all pass
Locked cases of the sign-off bench         pass          pass
Four-state check (``make repair-xcheck``)  pass          pass
=========================================  ============  ============

The capture repair keeps each estimate buffer entry's index through a
disable, written by every TX sample of the branch, and flags an entry with
no TX sample since core reset, which is then not tapped. Release 2.0's RTL
gave SOLVE_STATUS 08336620, 083465C8, 0835B58C and 180A9D38 on the four
forms of ``capture_enable``; release 3.0 gives 0821E0A8 three times
(committed, delay 42) and 180B8CFC (LAG_RANGE, lag 184, delay 831).

3. Layout
=========

Run 31 laid out the first form (commit be7af26) through release 2.0's flow:
setup +5.35 ps and hold +9.24 ps at the final stage, 0 router violations.
The abstract then failed by one line end::

    abstract FAIL: 0.0004 um2 blocked outside the obstructions and pins of views/pimc.lef (M4 0.0004 um2)

An M4 wire by the notch ended at x = 104.745 um, where release 1.0's
obstruction ends at 104.738 um. The routing ECO of the edge band has steps
of its own for release 3.0 (``repair/edge_eco.tcl``). A second run of the
same commit after a comment change gave the same final DEF, MD5
c873b769b3e1561b8f4f68bcd10fc768.

Run 32 laid out the reworked RTL. Its routing stage first stopped::

    Error: route.tcl, 13 route: global routing left 1 overflowed gcells

The last global route after repair had no overflow; the first had one M2
edge one track over its adjusted capacity, and the report of the last route
held that stale marker, because a route without overflow writes none. The
groute stage now removes the first route's markers and report before its
last route (commit 87b254c). The edge ECO's steps were then derived from
this layout's route DRC report and abstract comparison in four rounds:
shorts of the scan pin pairs of chains 6/7, 10 and 14, chains 10 and 14
sitting the other way round from release 1.0's, and four line ends past
release 1.0's (``scan_out[15]``, ``net1965``, ``cfg_in_tdata[6]``,
``tx_valid``). The last round left 0 router violations, and ``make
repair-abstract`` found the LEF equal to release 1.0's byte for byte.

4. Sign-off runs
================

Run 33, the whole run of commit d9f2c6c, gave::

    FAIL  goals        3 of 5 items passed, 0 s
            fail clock_skew_ns: 0.03547 (at most 0.0349)
            fail port_skew_ns: 0.025517 (at most 0.0205)
    SIGNOFF FAIL pimc-repair (not signed off): 28 passed; failed: goals

The five count flops of the solver's divider arrived at 277.7 ps at SS
against a register mean of 252.5 ps; ``u_solver.u_divider.count[4]`` is a
scan chain end, so it also set the port skew in shift mode. They sit 60 um
west of their gate, and their leaf buffer, a BUFx4 at the end of that wire,
took 49 ps where its BUFx12f siblings take 33 ps::

    u_solver.u_divide_gate.u_icg/GCLK  218.3
    clkbuf_leaf_0__019807_/A           227.8
    clkbuf_leaf_0__019807_/Y           277.0

A new stage, ``5_2_clock`` (``flow/clock_eco.tcl``, steps in
``repair/clock_eco.tcl``), resizes that buffer to BUFx12f on the routed
block. A first form, which moved the leaf onto a clone of the gate clocked
from the nearest leaf of the tree, clocked the flops at 186 ps and broke
hold by 22 ps; it was dropped. The same run left two mutants alive in the
new logic: the parser's drain stuck off (25) and the index gate always open
(106). The bench gained a core reset round with whole packets waiting in
the command FIFO, which catches the first; ``capture_enable`` catches the
second when it is rendered in the source on branch 0's entry. Run 36 left
mutant 106, on branch 2's entry, alive; after it the case ``capture_enable``
gained a fifth solve, of branch 2, which fails on that mutant. Run 38 ran
the sign-off's bench, coverage, gate-level and mutant checks with the
longer case: all passed, and the mutants caught were 27 of 30 and 19 of
20, mutant 106 among them.

Run 35, of commit 81f7c13, was stopped after LVS failed::

    fail wells: 12124 n-wells reach no tap (fill every row)

The clock ECO's legalization had removed every filler. The stage now puts
fill back after routing (commit e06d37c).

Run 36, the whole run of commit e06d37c, recorded in ``runs/signoff.csv``:

::

    PASS  slack        45 of 45 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS pimc-repair: 29 passed; not applicable: frozen, antenna, levels, faults, record

========================================  ============  ============  ============
Figure                                    Release 2.0   Run 33        Run 36
========================================  ============  ============  ============
Setup slack at SS                         +13.5 ps      +8.1 ps       +8.1 ps
Hold slack at FF                          +6.4 ps       +8.6 ps       +8.8 ps
Register skew, port skew                  27.7, 13.8    35.5, 25.5    30.1, 19.4
Power check                               119.37 mW     119.80 mW     119.80 mW
Static IR drop, VDD                       1.75%         2.35%         2.35%
Placed cells                              94,949        97,642        97,642
Mutants caught, all and control           27/30, 19/20  26/30, 18/20  27/30, 18/20
========================================  ============  ============  ============

5. Own checks
=============

The project's own scripts on the block of run 36 gave::

    PASS obstructions: 0.000 um2 blocked where the released abstract is open   (make repair-abstract)
    FLOW GATE PASS                                                             (make repair-flow-gate)
    9 passed, 0 failed                                                         (make repair-check-floorplan)
    scan shift: pass, 16 chains, 19083 flops, 1449 shifts                      (make repair-scan-sim)
    checked 128439 core and 21395 fabric cycles after reset                    (make repair-xcheck, -xcheck-netlist)
    Verdict: EQUIVALENT (exit 0) ... synth, and ... layout                     (make repair-equivalence)
    CELL STATS PASS: SLVT 14.09%, gated flops 98.04% (18,717 of 19,091)        (make repair-cell-stats)
    workload_clipped   75.705 mW   partial 30.623 mW (40.45%)   idle 5.750 mW (7.60%)   (make repair-power)
    six runs, STRESS PASS                                                      (make repair-cfg-stress)

Full-load cell power rose from 75.34 to 75.71 mW, within the 76.09 mW of
section 14.3 of the block specification; ``make repair-power-units`` gives
it by unit. The placed design has about 2,700 more cells than release 2.0,
most of them hold buffers. Why this layout took more hold buffers was not
traced.

6. Runs and what was not run
============================

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
30   ce7946e  Releases 1.0 to 2.1 rebuilt, five MD5 sums equal; crossings
              check with the narrowed reset entry passed on all five.
31   be7af26  First layout of release 3.0: flow gate pass, abstract off by
              one line end.
32   f49c4bf  Layout of the reworked RTL: stale overflow marker, then the
              edge ECO's steps in four rounds; abstract equal.
33   d9f2c6c  Whole sign-off run, recorded: SIGNOFF FAIL, goals of register
              and port skew.
34   d9f2c6c  ``make ci`` from a fresh clone at ``THREADS=4`` beside run 33:
              passed in 1,939 s.
35   81f7c13  Whole sign-off run after the clock ECO, stopped on LVS (no fill).
36   e06d37c  Whole sign-off run: SIGNOFF PASS, 29 checks passed.
37   e06d37c  ``make repair`` from a clean clone with an empty build folder:
              final DEF MD5 159ca000cc239c00cd161b2dad69636f, as run 36's.
38   5bcf58f  ``signoff run --only bench,coverage,mutants,gatesim`` with the
              five-solve ``capture_enable``: bench 16 of 16, coverage, gatesim 24 of 24 and mutants passed;
              mutants caught 27 of 30 and 19 of 20, 106 among them.
39   5bcf58f  ``make final``: release 1.0's final DEF equal to its released MD5
              sum aa80dbbc1d37dcf27db8ebea57149f15 after the flow's changes.
===  =======  ===============================================================

Not run: a release run with ``--release`` from a clean clone, and CI after
the clock ECO stage (run 37 built the layout alone from a clean clone). Test mode followed by a core reset alone was not
examined by the review.
