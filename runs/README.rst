.. ===========================================================================
.. README.rst    Table of layout and sign-off runs
.. ===========================================================================

==========
Run record
==========

1. Runs
=======

Each run that decided something is listed below, failed ones too, with the
stage it reached and its main figures. Slack is at the slow corner (SS,
0.63 V, 100 C, 5% OCV) for setup and at the fast corner for hold. A record
of each run, with its cause and fix, is in the file named in the last column.
The pictures in this folder are of the block of runs 13 and 14:
``pimc_final.png`` (``make picture``), ``pimc_place.png`` (``make place``),
``pimc_density.png`` and ``pimc_congestion.png`` (``make maps``).
``pimc_eco.png`` (``make eco-picture``) marks the cells that the ECO of
release 1.1 added, on the block of run 17, and ``pimc_recovery.png``
(``make recovery-picture``) those that the ECO of release 1.2 added, on the
block of runs 18 and 19. ``pimc_respin.png`` (``make respin-picture``)
marks the spare cells of release 2.0 on the block of runs 25 and 26, and
``pimc_repair.png`` (``make repair-picture``) those of release 3.0 on the
block of run 36, and ``pimc_drain.png`` (``make drain-picture``) those of
release 3.1 on the block of run 49. Runs
15 to 17 are of the first ECO's configuration, runs 18 and 19 of the
second's, runs 20 to 26 of the re-spin's, runs 31 to 39 of release
3.0's, runs 40 to 52 of release 3.1's and runs 53 to 56 of release 1.0's
rebuild beside release 3.1; the cell count and area are the sign-off
command's, spares included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 14bdd03
     - 8
     - placement, no repair
     - -1258
     - -320.8
     - not run
     - 0
     - not run
     - 132,347
     - 24,645
     - ``01_trial_size.rst``
   * - 2
     - ce09358
     - 3
     - placement with repair
     - +16.3
     - 0
     - not run
     - 0
     - not run
     - 88,987
     - 14,465
     - ``02_repipeline.rst``
   * - 3
     - 7c4bae2
     - 3
     - routed, GDS
     - +15.1
     - 0
     - +7.7
     - 0
     - 0
     - 93,320
     - 15,038
     - ``03_clock_route.rst``
   * - 4
     - 7c4bae2
     - 3
     - whole sign-off
     - +15.1
     - 0
     - +7.7
     - 0
     - 0
     - 93,507
     - 15,038
     - ``04_signoff_whole.rst``
   * - 5
     - 33ef2d5
     - 3
     - routed, power and IR checks
     - +10.4
     - 0
     - +8.1
     - 0
     - 0
     - 94,129 (run 6)
     - 15,061 (run 6)
     - ``05_power_grid.rst``
   * - 6
     - 33ef2d5
     - 3
     - whole sign-off, recorded
     - +16.7
     - 0
     - +8.5
     - 0
     - 0
     - 94,129
     - 15,061
     - ``06_signoff_recorded.rst``
   * - 7
     - 8b78b03
     - 3
     - whole sign-off, SIGNOFF PASS
     - +16.7
     - 0
     - +8.5
     - 0
     - 0
     - 94,129
     - 15,061
     - ``06_signoff_recorded.rst``
   * - 8
     - d153e70
     - 3
     - routed, power figures (``make power``)
     - +16.7
     - 0
     - +8.5
     - 0
     - 0
     - 94,129
     - 15,061
     - ``08_power.rst``
   * - 9
     - 2e340ed
     - 3
     - synthesis switch for the rtl check, routed, not adopted
     - +15.9
     - 0
     - +7.6
     - 0
     - 0
     - 92,066
     - not recorded
     - ``09_rtl_check.rst``
   * - 10
     - c89ae6d
     - 3
     - whole sign-off, recorded, SIGNOFF PASS
     - +16.7
     - 0
     - +8.5
     - 0
     - 0
     - 94,129
     - 15,061
     - ``10_release.rst``
   * - 11
     - f466f8f
     - 3
     - release from a clean checkout, SIGNOFF PASS
     - +16.7
     - 0
     - +8.5
     - 0
     - 0
     - 94,129
     - 15,061
     - ``10_release.rst``
   * - 12
     - 91c80ad
     - 3
     - whole sign-off, RX pins on the notch edges, SIGNOFF FAIL (routing)
     - +18.5
     - 0
     - +9.3
     - 0
     - 10 spacing faults
     - -
     - 14,963
     - ``11_notch_pins.rst``
   * - 13
     - 6e8eded
     - 3
     - whole sign-off with edge strips, recorded, SIGNOFF PASS
     - +11.7
     - 0
     - +7.0
     - 0
     - 0
     - 94,210
     - 15,069
     - ``11_notch_pins.rst``
   * - 14
     - 6e8eded
     - 3
     - release from a clean checkout, SIGNOFF PASS
     - +11.7
     - 0
     - +7.0
     - 0
     - 0
     - 94,210
     - 15,069
     - ``11_notch_pins.rst``
   * - 15
     - b0e0554
     - 3
     - ECO whole sign-off, clock slew failed
     - +11.8
     - 0
     - +3.6
     - 0
     - 0
     - 94,850
     - 15,148
     - ``12_eco.rst``
   * - 16
     - de5b70b
     - 3
     - ECO whole sign-off, recorded, SIGNOFF PASS
     - +11.8
     - 0
     - +7.0
     - 0
     - 0
     - 94,739
     - 15,138
     - ``12_eco.rst``
   * - 17
     - 8a1d1e6
     - 3
     - release 1.1 from a clean checkout: release and ECO
     - +6.1
     - 0
     - +7.0
     - 0
     - 0
     - 94,739
     - 15,138
     - ``12_eco.rst``
   * - 18
     - cd4c3ab
     - 3
     - release 1.2 ECO whole sign-off, recorded, SIGNOFF PASS
     - +12.0
     - 0
     - +7.0
     - 0
     - 0
     - 94,829
     - 15,146
     - ``13_recovery.rst``
   * - 19
     - f441bf3
     - 3
     - release 1.2 from a clean checkout: releases 1.0, 1.1 and 1.2
     - +12.0
     - 0
     - +7.0
     - 0
     - 0
     - 94,829
     - 15,146
     - ``13_recovery.rst``
   * - 20
     - a5098cd
     - 3
     - release 2.0 re-spin, early run on the placed block, SIGNOFF PARTIAL
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - ``14_respin.rst``
   * - 21
     - a5098cd
     - 3
     - release 2.0 routed, sign-off timing, logic and clocks only; register skew 38.1 ps
     - +14.8
     - 0
     - +1.8
     - 0
     - 0
     - 94,316
     - 15,074
     - ``14_respin.rst``
   * - 22
     - b62ac15
     - 3
     - release 2.0 first layout, whole sign-off, recorded, SIGNOFF OPEN (goal clock_skew_ns)
     - +14.8
     - 0
     - +1.8
     - 0
     - 0
     - 94,316
     - 15,074
     - ``14_respin.rst``
   * - 23
     - bf7765e
     - 3
     - release 2.0 with the spares' own clock tree, whole sign-off; every check passed but a stale pending row
     - +13.1
     - 0
     - +6.4
     - 0
     - 0
     - 94,949
     - 15,156
     - ``14_respin.rst``
   * - 24
     - 0d70014
     - 3
     - release 2.0, whole sign-off, recorded
     - +13.1
     - 0
     - +6.4
     - 0
     - 0
     - 94,949
     - 15,156
     - ``14_respin.rst``
   * - 25
     - 79aee63
     - 3
     - release 2.0 with its abstract equal to release 1.0's (edge keep-outs and routing ECO), whole sign-off, recorded
     - +13.5
     - 0
     - +6.4
     - 0
     - 0
     - 94,949
     - 15,156
     - ``15_release20.rst``
   * - 26
     - 43e6968
     - 3
     - release run of releases 1.0 to 2.0 from a clean clone, four configurations under the release bars (release 2.0's row)
     - +13.5
     - 0
     - +6.4
     - 0
     - 0
     - 94,949
     - 15,156
     - ``15_release20.rst``
   * - 27
     - 9dedc95
     - 3
     - release 2.1, metal-only ECO on release 2.0's routed block: whole sign-off run, recorded; SIGNOFF OPEN, setup at SS open
     - -73.6
     - -0.07
     - +6.4
     - 0
     - 0
     - 94,949
     - 15,156
     - ``16_release21.rst``
   * - 28
     - 9dedc95
     - 3
     - release run of the five configurations from a clean clone, stopped after release 1.0's SIGNOFF PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``16_release21.rst``
   * - 29
     - c7cabb4
     - 3
     - ``make ci`` from a clean clone, passed in 77 minutes at THREADS=8; release 2.1's DEF reproduced
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``16_release21.rst``
   * - 30
     - ce7946e
     - 3
     - releases 1.0 to 2.1 rebuilt, five MD5 sums equal; crossings check with the narrowed reset entry passed on all five
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17_release30.rst``
   * - 31
     - be7af26
     - 3
     - release 3.0, first form: routed, flow gate pass; abstract off by one line end
     - +5.35
     - 0
     - +9.24
     - 0
     - 0
     - -
     - -
     - ``17_release30.rst``
   * - 32
     - f49c4bf
     - 3
     - release 3.0, reworked RTL: stale overflow marker, then edge ECO steps in four rounds; abstract equal
     - +3.20
     - 0
     - +9.88
     - 0
     - 0
     - -
     - -
     - ``17_release30.rst``
   * - 33
     - d9f2c6c
     - 3
     - release 3.0 whole sign-off run, recorded: SIGNOFF FAIL, goals of register and port skew
     - +8.1
     - 0
     - +8.6
     - 0
     - 0
     - 97,642
     - 15,462
     - ``17_release30.rst``
   * - 34
     - d9f2c6c
     - 3
     - ``make ci`` from a clean clone at THREADS=4 beside run 33: passed in 1,939 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17_release30.rst``
   * - 35
     - 81f7c13
     - 3
     - release 3.0 whole sign-off run after the clock ECO, stopped: LVS, no fill
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``17_release30.rst``
   * - 36
     - e06d37c
     - 3
     - release 3.0 whole sign-off run, recorded: SIGNOFF PASS, 29 checks
     - +8.1
     - 0
     - +8.8
     - 0
     - 0
     - 97,642
     - 15,462
     - ``17_release30.rst``
   * - 37
     - e06d37c
     - 3
     - ``make repair`` from a clean clone: final DEF equal to run 36's (MD5 159ca000cc239c00cd161b2dad69636f)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``17_release30.rst``
   * - 38
     - 5bcf58f
     - 3
     - sign-off bench, coverage, gate-level and mutant checks with the five-solve capture case: all passed, mutants 27/30 and 19/20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17_release30.rst``
   * - 39
     - 5bcf58f
     - 3
     - ``make final``: release 1.0 rebuilt, final DEF equal to its released MD5 sum
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``17_release30.rst``
   * - 40
     - 353240e
     - 3
     - release 3.1, normal synthesis effort: global route refused, setup repair taken back for hold
     - -46.0
     - -0.240
     - +10.3
     - 0
     - not run
     - -
     - -
     - ``18_release31.rst``
   * - 41
     - 353240e
     - 3
     - release 3.1, hold repaired ahead of setup at global route: routed, abstract equal, no edge ECO
     - +9.7
     - 0
     - +8.1
     - 0
     - 0
     - 96,182
     - -
     - ``18_release31.rst``
   * - 42
     - 353240e
     - 3
     - sign-off timing checks of run 41 (parasitics, slack, clocks, electrical): SIGNOFF PARTIAL, 4 passed
     - +14.9
     - 0
     - +10.3
     - -
     - -
     - -
     - -
     - ``18_release31.rst``
   * - 43
     - 353240e
     - 3
     - synthesis only: releases 2.0, 3.0 and 3.1 with parts of the patches and at the higher effort
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``18_release31.rst``
   * - 44
     - 353240e
     - 3
     - release 3.1 at the higher synthesis effort: routed, two scan pin shorts at the south edge
     - +5.7
     - 0
     - +9.5
     - 0
     - 2
     - 94,245
     - -
     - ``18_release31.rst``
   * - 45
     - 6d5c91d
     - 3
     - edge ECO steps 1 to 3: 0 DRC, abstract off by three line ends by the notch
     - +5.7
     - 0
     - +9.5
     - 0
     - 0
     - 94,245
     - -
     - ``18_release31.rst``
   * - 46
     - 6d5c91d
     - 3
     - edge ECO step 4: 0 DRC, abstract equal, flow gate pass
     - +5.7
     - 0
     - +9.5
     - 0
     - 0
     - 94,245
     - -
     - ``18_release31.rst``
   * - 47
     - 6d5c91d
     - 3
     - sign-off timing checks of run 46: SIGNOFF PARTIAL, 4 passed; skews 33.5 and 13.1 ps
     - +11.3
     - 0
     - +7.8
     - -
     - -
     - -
     - -
     - ``18_release31.rst``
   * - 48
     - 6d5c91d
     - 3
     - release 3.1 whole sign-off run, recorded: SIGNOFF FAIL, gatesim (bench host model from a random start)
     - +11.3
     - 0
     - +7.8
     - 0
     - 0
     - 94,245
     - 15,120
     - ``18_release31.rst``
   * - 49
     - a67af24
     - 3
     - release 3.1 whole sign-off run, recorded: SIGNOFF PASS, 29 checks
     - +11.3
     - 0
     - +7.8
     - 0
     - 0
     - 94,245
     - 15,120
     - ``18_release31.rst``
   * - 50
     - 94d2814
     - 3
     - release 3.1 release run in a clean clone outside the project's parent folder: lock not applicable, stopped after LVS
     - +11.3
     - 0
     - +7.8
     - 0
     - 0
     - 94,245
     - 15,120
     - ``18_release31.rst``
   * - 51
     - 94d2814
     - 3
     - ``make ci`` from a fresh clone at THREADS=4: passed in 1,453 s
     - +5.7
     - 0
     - +9.5
     - 0
     - 0
     - -
     - -
     - ``18_release31.rst``
   * - 52
     - 94d2814
     - 3
     - release 3.1 release run from a clean clone (``--release``): SIGNOFF PASS, 30 checks, final DEF equal to run 49's
     - +11.3
     - 0
     - +7.8
     - 0
     - 0
     - 94,245
     - 15,120
     - ``18_release31.rst``
   * - 53
     - e1fb799
     - 3
     - ``make released-final`` without the mend: release 1.0's global routing repaired hold first, final DEF d1cbc363b41df82c29dc8d16f4702c3a, FAILED
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``19_release10_rebuild.rst``
   * - 54
     - 107fe66
     - 3
     - ``make final`` and ``make drain`` on the session's build: global routing databases unchanged, release 1.0 OK against its released sum, release 3.1's DEF a7fe6d04f1ff0e1fcc6fa967b0e720b9
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``19_release10_rebuild.rst``
   * - 55
     - 107fe66
     - 3
     - release run from a clean clone (``--release``): SIGNOFF PASS, 30 checks, release 3.1's final DEF equal to run 49's; then release 1.0 rebuilt, OK against its released sum
     - +11.3
     - 0
     - +7.8
     - 0
     - 0
     - 94,245
     - 15,120
     - ``19_release10_rebuild.rst``
   * - 56
     - 107fe66
     - 3
     - ``make ci`` from a fresh clone at THREADS=4: passed in 1,568 s
     - +5.7
     - 0
     - +9.5
     - 0
     - 0
     - -
     - -
     - ``19_release10_rebuild.rst``
