.. ===========================================================================
.. mutants.rst    Release 1.2 mutant survivors and their answers
.. ===========================================================================

========================
Release 1.2 mutant check
========================

1. Check
========

The mutant check of ``signoff/pimc_recovery.toml`` keeps every module but
``pimc_rx``, ``pimc_solver`` and ``pimc``, so that its draw falls in the
three modules that the second ECO changes. The bars are 26 of 30 mutants
over all modules and 14 of 20 in control logic. The draw is that of the
sign-off command and is not changed.

The results of ``signoff run signoff/pimc_recovery.toml --only
design,bench,mutants`` before and after the new test are given below.

=====================  ==================  ==================
Sources                All modules         Control logic
=====================  ==================  ==================
Commit deefd96         25 of 30 (fails)    17 of 20
Commit 8da88a1         26 of 30            17 of 20
=====================  ==================  ==================

The same check on commit e746a2b, with the lock check added, gave 26 of 30
and 17 of 20 again.

2. Survivors
============

Every survivor is in ``pimc_solver``. The table below gives each one with
its effect and the answer to it.

======  =======  ===========================================  ============================================
Number  Draw     Change                                       Answer
======  =======  ===========================================  ============================================
7       all      ``solver_commit_branch`` bit 0 cleared in    No effect (3.1)
                 ``ST_WRITE`` before its load
10      all      ``solver_wr_field`` reset to 1               No effect (3.2)
18      all      ``tx_write`` reset to 1                      No effect, a RAM pin while idle (3.3)
19      all      ``capturing`` not cleared at the end of      Clock gate only, caught by the four-state
                 the capture                                  check (4)
24      all      ``column_reach`` bit 3 stuck at 1            Caught by ``solve_branches`` (5)
91      control  ``computing`` set again in any state after   Clock gate only, caught by the four-state
                 a completed capture                          check (4)
102     control  ``back_column`` bit 2 stuck at 0             No effect at ``LANES`` = 3 (3.4)
103     control  ``solver_wr_delay`` loaded outside           No effect (3.5)
                 ``ST_WRITE`` and held in it
======  =======  ===========================================  ============================================

3. Mutants without effect
=========================

These were answered by reading the RTL. The proof of the sign-off command
did not decide them within its time, and no proof of our own was run.

3.1 Mutant 7
------------

The register file reads ``solver_commit_branch`` only in the cycle in which
``solver_commit`` is high. Both are loaded at the same edge, when
``ST_WRITE`` reaches count 10, so the cleared bit is always replaced by
the branch before it is read.

3.2 Mutant 10
-------------

The register file takes ``solver_wr_field`` only with ``solver_wr_en``,
and the solver sets both at the same edge in ``ST_WRITE``. The reset value
never reaches a register.

3.3 Mutant 18
-------------

After a reset the capture memory sees its write pin high with its chip
enable low until the unit clock of the next solve runs. The wrapper's
macro writes only with its chip enable, and the first edge of the solve
loads ``tx_write`` from the capture. This is the case of a RAM pin changed
while idle, which the check sets aside when its analysis finishes.

3.4 Mutant 102
--------------

``back_index`` is at most the number of accepted terms less one, and that
number is at most ``LANES``. At ``LANES`` = 3, ``back_index + 1`` is at
most 3 and its bit 2 is always 0. The mutant would act from four lanes on.

3.5 Mutant 103
--------------

``delay`` is written only in ``ST_LAG_END``. Every solve that commits
passes ``ST_NORM_STORE`` after that state, and its count runs through 9
there, so ``solver_wr_delay`` already holds the final delay when
``ST_WRITE`` raises ``solver_wr_delay_en``. A solve that does not commit
raises no enable.

4. Clock gates found by the four-state check
============================================

Mutant 19 keeps the solver's capture gate open for the whole solve, about
38,000 cycles. Mutant 91 reopens the engine gate at the start of every
solve whose previous capture completed, so it runs through the armed state
and the capture. The registers behind both gates are loaded again before
they are used, so no output changes. The four-state check of release 1.2
(``eco/recovery/tb.patch``) now holds the capture gate shut from the end
of each capture and its drain until the solve reports done, and the engine
gate shut from the solve start until the capture has seen its last samples
at the ports. On the patched RTL it passes with these lines::

    solver capture gate: shut in 94017 cycles while solves compute
    solver engine gate: shut in 7143 cycles before captures were complete
    XCHECK PASS

``tests/test_recovery_xcheck.py`` shows the check failing on a one-line
copy of each mutant. The four-state bench was also run on the sign-off
command's netlist of all mutants (``mutants/mutated.v``), with its gate
paths written for that netlist's names, outside the repository. Mutants 19
and 91 failed it and mutants 7, 10, 18, 24, 102 and 103 passed.

5. Mutant 24
============

The mutant widens by eight samples the reach of the column pass of every
accepted term at lags 0 to 6 whose envelope is aligned or leading. The
samples fed ahead of the window shift out before they are used, so the
weights stay exact and the solve commits eight cycles later for each such
term. No case timed a solver commit before, because the model ends a solve
at the bound of the block specification, section 6.8.

In ``solve_branches`` the solver's commit of branch 1 now meets a strobe in
its own cycle, which must leave it pending, and the strobe in the next
cycle switches the branch (interface specification, section 6). The
commit lands 31,804 cycles after the capture strobe, as simulated on the
RTL, and the model patch lets a case fix that cycle. The case therefore
also fixes the length of that solve in cycles, which the specification
only bounds, and a change of the solver's timing or of the case before that
strobe needs a new figure. A landing figure one cycle early made the bench
fail in a run outside the repository, and ``tests/test_recovery_cases.py``
shows it failing on a one-line copy of the mutant, whose commit lands eight
cycles late.
