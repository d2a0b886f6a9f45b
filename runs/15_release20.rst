.. ===========================================================================
.. 15_release20.rst    Release 2.0: the abstract's keep-out trials and the
..                     release run
.. ===========================================================================

==========================================================
Run 25: release 2.0's release run, and the abstract trials
==========================================================

1. The abstract's edge obstructions
===================================

The plan wants release 2.0's abstract equal to release 1.0's, so that a top
routed against release 1.0 takes the re-spin unchanged (block
specification, section 12.2). The layout tool's abstract closes the core
2 um inside the edges on every routing layer and, in that 2 um band, blocks
only the block's own wires. Release 1.0's band is thus an image of release
1.0's own pin escapes, to the nanometre. On the layout of run 24 everything
outside the obstructions is equal (size, class, site and the 214 pins with
their layers and shapes), but 70.7 um2 of the band is blocked where release
1.0's abstract is open (run record *Runs 20 to 24*, section 6). Of that
area, 70.5 um2 lies within 1 um of a pin: the re-spin's port nets leave
their pins by other vias and jogs than release 1.0's, for instance along
the bottom edge on M6, where its cells sit elsewhere.

Three ways to keep the re-spin's wires inside release 1.0's obstructions and
pins were tried, each with the layout of run 24 up to global routing:

1. Keep-outs over release 1.0's open area from global routing to the end
   of detailed routing (first layout, run record *Runs 20 to 24*,
   section 6): 120 overflowed gcells at the port pins, where the pin's own
   gcell had no capacity left. Not routed further.
2. Keep-outs for the detailed router alone, each released shape widened by
   the layer's minimum spacing across its preferred direction, so that a
   wire on a released wire's track stays legal beside them
   (``make respin EDGE_KEEPOUTS_FROM=views/pimc.lef`` at 9c87284, 346
   keep-outs). The router ended with 52 markers in the final DRC report
   (shorts between port nets, end-of-line, corner and cut spacing); 0.129
   um2 was blocked where release 1.0's abstract is open. A first form of
   the hook, whose keep-outs counted as wide metal, ended with 580
   violations, 544 of them against the keep-outs at the wide-metal
   spacing; the committed hook gives each keep-out the layer's minimum
   width as its rule width.
3. Keep-outs for the detailed router alone, each released shape widened by
   one track pitch on every side, to leave room for line ends and via
   enclosures (``make respin EDGE_KEEPOUTS_FROM=views/pimc.lef
   EDGE_KEEPOUTS_FLAGS=--around`` at 9c87284, 340 keep-outs). The router
   ended with 2 shorts on M4, between ``scan_in[10]`` and
   ``scan_out[10]`` and between ``scan_in[14]`` and ``scan_out[14]``, and
   the flow gate failed on them. 0.0017 um2 was blocked where release
   1.0's abstract is open: slivers 4 to 19 nm deep at line ends and via
   enclosures in four places, two of them on the shorted ``scan_in`` pins.
   25.8 um2 of release 1.0's obstructions was free.

The figures come from ``flow/abstract.py`` on each layout's bounding-box
abstract (the parasitic extraction of the views stops on the shorts) and
``scripts/compare_abstract.py`` against ``views/pimc.lef``.

2. The fix: trial 3 and a routing ECO
=====================================

Trial 3 left two kinds of fault, both read from its reports:

- In release 1.0, ``scan_out[10]`` runs on M4 at y = 0.396 um from its pin
  2.85 um west to an M3 column at x = 185.805 um, past ``scan_in[10]``'s
  escape on the next track at y = 0.348 um, which is 0.11 um long and
  climbs the M3 column at x = 187.533 um. In the re-spin the two nets'
  cells stand the other way round, so the router took ``scan_in[10]``
  along the released track of ``scan_out[10]`` and shorted them.
  ``scan_in[14]`` and ``scan_out[14]`` stand alike.
- Line ends past release 1.0's: ``scan_out[15]``'s M4 patch at the south
  edge ends at x = 244.949 um against 244.945, and ``net7984``'s M4 wire by
  the notch at x = 105.077 um against 105.059. A keep-out a pitch away
  allows them; one at the released end plus the layer's end-of-line
  keep-out of 0.025 um allows the released end and nothing past it.

The stage ``5_1_edge`` (``flow/edge_eco.tcl``) reroutes such nets on the
routed database, with the keep-outs in place and no cell moved, in the
steps that ``respin/edge_eco.tcl`` lists with their causes: the four scan
nets of chains 10 and 14 again (chain 14 then routes clean);
``scan_out[10]`` alone with ``scan_in[10]`` held unrouted and the M3 column
of ``scan_in[10]``'s released escape closed, so that it takes its own
released escape; ``scan_in[10]`` after it; and the two line ends with
keep-outs at the released end plus 0.025 um. Each step's router ended with
no violation but the first (one short, mended by steps 2 and 3), the flow
gate passed, and the abstract written from the layout blocks nothing that
release 1.0's leaves open. ``flow/abstract.py --obstructions-of`` then
writes release 1.0's obstructions, and fails where a blocked shape of the
block lies outside them (``tests/test_abstract_obstructions.py`` holds a 4
nm overhang); ``make respin-abstract`` compares the abstract strictly and
byte for byte with ``views/pimc.lef``, and passes. The layout's final DEF
MD5 is c6e89f6a66496a20d4f0f096a905c202; the route stage's DEF equals
trial 3's (MD5 ff186abb099cb7de2fae5d3f1bdc65da).

The ECO's steps name nets and coordinates of this layout. A change
upstream of the route stage moves them: the flow gate and
``make respin-abstract`` then fail, and the steps are derived again from
the route stage's DRC report and the abstract comparison.

3. Runs
=======

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
25   79aee63  ``make respin-signoff SIGNOFF_FLAGS=--record``: the whole run
              on the layout of section 2, recorded, and the project's own
              scripts on it. ``SIGNOFF PASS pimc-respin: 29 passed``; every
              own script passed, ``make respin-abstract`` strictly and byte
              for byte.
26   43e6968  ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
              THREADS=12`` from a clean clone with ``build/`` a link to an
              empty folder: the release run of the four configurations
              (section 5).
===  =======  ===============================================================

The same commit's ``make final eco recovery released-md5`` rebuilt releases
1.0, 1.1 and 1.2 with the keep-out and ECO code in the shared scripts, and
all three final DEF files matched ``runs/released.md5``.

4. Figures
==========

From run 25 and the project's own scripts on its layout, against run 24
(the layout before the fix):

==============================  ===============  ===============  ===================
Figure                          Run 24           Run 25           Limit
==============================  ===============  ===============  ===================
Setup slack, SS, func           +13.1 ps         +13.5 ps         >= 0
Setup slack, SS, shift          +1006 ps         +1006 ps         >= 0
Hold slack, FF / SS             +6.4 / +21.9 ps  +6.4 / +22.0 ps  >= 0
Register skew                   27.5 ps          27.7 ps          <= 34.9 ps
Port skew                       13.3 ps          13.8 ps          <= 20.5 ps
Sign-off power check            119.35 mW        119.37 mW        <= 120.61 mW
Full-load cell power            75.33 mW         75.34 mW         <= 76.63 mW
Partial / idle of full load     40.41% / 7.35%   40.41% / 7.35%   <= 55% / 15%
IR drop, VDD / VSS              1.74% / 1.55%    1.75% / 1.55%    <= 3%
Wire length                     701,159 um       701,237 um
Placed cells                    94,949           94,949
Abstract blocked where release  70.7 um2         0 (equal, byte   equal
1.0's is open                                    for byte)
==============================  ===============  ===============  ===================

The fix changed only wires: the route stage's and the ECO's, with no cell
moved or added, so the cell counts, SLVT share (12.53%), gated flops
(98.11%), starting utilization (62.8%) and mutant figures (27 of 30 and 19
of 20) are those of run 24. ``runs/pimc_respin.png`` made from the new
layout is byte for byte the picture of run 24, since the changed wires lie
within 2 um of the edge. The worst paths are those of run 24: setup
``u_rot.g_direction[8].direction_q`` to ``u_rot.g_rotate[7].stage_x[19]``,
hold at FF ``u_solver.write_data[51]`` to the SRAM's ``wd_in[51]``.

5. Run 26: the release run
==========================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 THREADS=12`` ran
from a clean clone of commit 43e6968, with ``build/`` a new link to an
empty folder, on a machine of 15 cores and 47 GB, from 23:42 to 03:37 UTC
(235 minutes). It built releases 1.0, 1.1, 1.2 and 2.0 from the RTL
and gave, under the release bars:

- ``SIGNOFF PASS pimc: 30 passed``
- ``SIGNOFF PASS pimc-eco: 31 passed``
- ``SIGNOFF PASS pimc-recovery: 31 passed``
- ``SIGNOFF PASS pimc-respin: 30 passed``

The project's own scripts passed on all four blocks, ``make
released-md5`` matched the three released DEF files, and ``make
respin-abstract`` found release 2.0's abstract equal to release 1.0's,
byte for byte. Release 2.0's final DEF has MD5
c6e89f6a66496a20d4f0f096a905c202, that of run 25. Releases 1.0, 1.1 and
1.2 gave the figures of their release run 19: setup +11.7, +6.1 and +12.0
ps, register skew 29.9, 72.9 and 29.7 ps, port skew 18.5, 39.4 and 18.8
ps, power check 127.89, 128.03 and 119.14 mW.

One step deviated from a single command: while the command ran release
1.2's sign-off, ``make respin-views THREADS=4`` in the same clone and build
folder built release 2.0's layout and views ahead of it (02:10 to 02:40
UTC), to save half an hour; the command then found them up to date. The
layout is the same either way (the MD5 above).

Release 2.0's figures in run 26 equal run 25's (section 4): setup +13.5 ps
(func) and +1006 ps (shift), hold +6.4 ps at FF and +22.0 ps at SS,
register skew 27.7 ps, port skew 13.8 ps, power check 119.37 mW, IR drop
1.75% and 1.55%, 94,949 placed cells; its record check, absent in run 25,
which wrote the record, held them. The own scripts gave 75.34, 30.45 and
5.54 mW of cell power, SLVT 12.53% and 98.11% gated flops, spares apart,
and 62.8% starting utilization.
