.. ===========================================================================
.. 19_release10_rebuild.rst    Release 1.0's rebuild beside release 3.1
.. ===========================================================================

=======================================================
Runs 53 to 56: release 1.0's rebuild beside release 3.1
=======================================================

Commit 6d5c91d added a hold repair ahead of the setup repair to the global
routing stage (``flow/groute.tcl``) for release 3.1's layout. Every layout
build runs that stage, so release 1.0's ``make final`` ran the new repair
too and no longer gave its released final DEF. From commit 107fe66 on, the
first hold repair runs only where the make variable ``GROUTE_HOLD_FIRST``
is set, and release 3.1's build (``drain/drain.mk``) alone sets it. The
setting enters the stamp of the global routing stage alone, so the stamps
of release 1.0's other stages are unchanged by it.

1. The check
============

``make signoff`` now ends with ``make released-final``: release 1.0 built by
``make final`` in the same build folder, and its final DEF checked against
its entry of ``runs/released.md5`` (``make released-md5
RELEASED_ONLY=pnr/6_final.def``). The selection fails when the entry is not
listed exactly once; ``tests/test_released.py`` runs it on a changed, a
missing and an unlisted file.

Run 53, at commit e1fb799 (the check, without the mend): ``make
released-final THREADS=4`` in a working tree whose build folder held the
session's synthesis, placed and clock-tree databases of release 1.0. The
global routing stage ran again with the hold repair first::

    [INFO RSZ-0046] Found 343 endpoints with hold violations.
    [INFO RSZ-0132] Resized 536 instances.
    [INFO RSZ-0032] Inserted 1344 hold buffers.
    ...
    pnr/6_final.def: FAILED
    md5sum: WARNING: 1 computed checksum did NOT match

The final DEF's MD5 was d1cbc363b41df82c29dc8d16f4702c3a.

2. The mend
===========

Run 54, at commit 107fe66 on the session's build folder: ``make final
THREADS=4`` and ``make drain THREADS=8`` side by side. Both global routing
stages ran again (their script had changed) and wrote databases equal to
the ones before, so neither routing stage ran again; ``make released-md5
RELEASED_ONLY=pnr/6_final.def`` gave ``pnr/6_final.def: OK`` and release
3.1's final DEF kept a7fe6d04f1ff0e1fcc6fa967b0e720b9.

3. From a clean checkout
========================

Run 55, the release run: ``make signoff SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_CORES=12`` in a clean clone of commit 107fe66 with an
empty build folder, beside the project's folder. Release 3.1 was
synthesized and laid out afresh to final DEF MD5
a7fe6d04f1ff0e1fcc6fa967b0e720b9, as in runs 49 and 52, and the sign-off
gave the figures of run 49::

    PASS  lock         2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    figures: ... synth_cells=82683 ... power_mw=118.19 period_ns=0.67817 setup_slack_ns=0.011347 hold_slack_ns=0.007781 ...
    SIGNOFF PASS pimc-drain: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks on the same block gave what they gave in runs 49
and 52::

    XCHECK PASS, 128439 core and 21395 fabric cycles after reset               (make drain-xcheck, -xcheck-netlist)
    scan shift: pass, 16 chains, 19089 flops, 1450 shifts                      (make drain-scan-sim)
    Verdict: EQUIVALENT (exit 0) ... synth, and ... layout                     (make drain-equivalence)
    workload_clipped   74.071 mW   partial 30.000 mW   idle 5.396 mW          (make drain-power)
    CELL STATS PASS                                                            (make drain-cell-stats)
    9 passed, 0 failed                                                         (make drain-check-floorplan)
    PASS obstructions: 0.000 um2 blocked where the released abstract is open   (make drain-abstract, then cmp)

Then ``make released-final`` synthesized and laid out release 1.0 at
``THREADS=8`` in the same clone. Its global routing stage ran the setup
repair first, as at commit 01e0509, and the check passed::

    make --no-print-directory released-md5 RELEASED_ONLY=pnr/6_final.def
    pnr/6_final.def: OK

    real	52m3.940s

The whole run took 52 minutes.

Run 56: ``make ci THREADS=4`` in a fresh clone of commit 107fe66 beside run
55 passed in 1,568 s (26 minutes); its unit tests gave 287 passed and 4
skipped.

4. Runs and what was not run
============================

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
53   e1fb799  ``make released-final`` without the mend: release 1.0's final
              DEF d1cbc363b41df82c29dc8d16f4702c3a, FAILED.
54   107fe66  ``make final`` and ``make drain`` on the session's build: both
              global routing databases unchanged, both sums as released.
55   107fe66  Release run from a clean clone with an empty build folder:
              SIGNOFF PASS, 30 checks passed, release 3.1's final DEF equal
              to run 49's, release 1.0's equal to its released sum.
56   107fe66  ``make ci`` from a fresh clone at ``THREADS=4`` beside run 55:
              passed in 1,568 s.
===  =======  ===============================================================

Runs 53 and 54 ran on working trees of the commits named. Not run: the
builds of releases 1.1 to 3.0, which stay outside the build at these
commits and are built at the commits that the README names; none of them
sets the variable.
