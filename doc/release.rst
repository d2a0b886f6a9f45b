.. ===========================================================================
.. release.rst    Release notes of the PIM canceller block
.. ===========================================================================

=================================
Gangjin-PIMC release 1.0
=================================

1. Release
==========

Release 1.0 is the ``pimc`` block at commit 6e8eded, with ``LANES`` = 3
and 10 SRAM macros, routed in the frozen outline of section 10.3 of the
block specification. The release run (run 14 of the run table) was ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a clean checkout,
with ``build/`` a new link to an empty folder. It built the block from the
RTL, wrote and checked the views, ran the sign-off command with the release
bars, and then the project's own scripts. It took 32 minutes and ended in
SIGNOFF PASS with 30 checks passed and four with nothing to judge (frozen,
antenna, levels and faults), the record check holding every figure to
run 13. Every own script passed: both four-state checks, the scan shift
check, both equivalence proofs, the power figures, the clock report, the
cell statistics, the view checks and the pin-access check. The run record
*Runs 12 to 14: RX pins on the notch edges* gives the report lines. Later
commits change documents and pictures only.

2. Views
========

The hand-off views are built by ``make views`` into ``build/views`` and are
described in section 1 of the integration notes. The abstract and the three
Liberty models are also committed under ``views/``, and the sign-off run
holds them equal to the rebuilt ones. The views and the checks that passed
on them in the release run are listed below.

=======================  =====================================================
View                     Checks passed
=======================  =====================================================
``pimc.gds``             Sign-off DRC, LVS, routing and layout checks
``pimc.lef``             Size, L outline, notch open on every layer, RX pins
                         with a clear track, pins equal to the netlist's
                         ports, supply pins; ``make pin-access``
``pimc.v``               Links with every cell, taps and fill left out
``pimc_fill.v``          Links with every cell of the layout
``pimc.spef``            Every driven net with a load annotated
``pimc_SS/TT/FF.lib``    Pins equal to the abstract, clock-to-output falling
                         from SS to FF, each written in a session of its own
``pimc_func/shift.sdc``  Same slack as the project's constraints
``pimc_*.saif``          Written by ``make power`` for the three workloads
=======================  =====================================================

3. Targets and results
======================

The targets of the requirements and the results of the release run are
given below.

========================================  ==============  ========================================
Target                                    Limit           Result
========================================  ==============  ========================================
Setup at SS 0.63 V 100 C, 5% OCV          slack >= 0      +11.7 ps
Hold at SS and FF                         slack >= 0      +23.0 ps (SS), +7.0 ps (FF)
SLVT share of cells                       at most 25%     12.25%
Idle standard-cell power / full load      at most 15%     5.89% (4.95 of 84.04 mW)
Partial-load power / full load            at most 55%     35.99% (30.24 of 84.04 mW)
Flops behind clock gates                  at least 90%    98.12%
RX latency, input to output register      at most 4       3 cycles
Static IR drop per rail                   at most 3%      1.66% (VDD), 1.54% (VSS)
RX samples per cycle                      1.0             1.0
Die area of the frozen outline            49,735 um2      49,734 um2
========================================  ==============  ========================================

4. Known limits
===============

The limits below hold for this release and are stated in the README and
the integration notes:

- The block has 94,210 placed cells, 11% over the planned 85,000, and 10
  SRAM macros at ``LANES`` = 3.
- The IR figures take every M9 strap as an ideal supply. The chip's grid
  may add at most 1.34% on VDD and 1.46% on VSS at full load.
- SRAM timing and power rest on the macros' typical-only abstract models.
- There is no timing model of scan shift; the top times shift flat.
- The scan check simulates shift only. There is no capture or ATPG run.
- The sign-off rtl check rests 1,058 of 57,775 compare points on random
  cycles, and its DRC deck ran on 103 of the die's 512 windows.

5. Open items
=============

Nothing is open in ``signoff/pending``. The sign-off mutant check leaves
four survivors, within its bars: the four-state bench catches three of
them, and the fourth sits in select logic that the solver never drives. The
reference model copies staged branch enables and NCO steps at a strobe in
the cycle of the write, where the specification copies them at a strobe
two or more cycles later, and no case places a strobe that close to a
staged write.
