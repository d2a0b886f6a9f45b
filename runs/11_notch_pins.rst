.. ===========================================================================
.. 11_notch_pins.rst    RX pins on the notch edges and release 1.0
.. ===========================================================================

=====================================================
Runs 12 to 14: RX pins on the notch edges
=====================================================

1. Cause
========

Up to run 11 the 70 RX pins ended 0.096 um inside the notch edges, while the
requirements put them on those edges, facing the channel filter. Pins drawn
to the edge had left the router 140 violations, 35 shorts and 35 end-of-line
spacings on each of M4 and M5:

::

    Violations left: 35 Lef58SpacingEndOfLine on M4, 35 Lef58SpacingEndOfLine on M5,
                     35 Short on M4, 35 Short on M5.

Every one lay between a pin and an obstruction that the floorplan step adds
over the notch on every layer when the die is a polygon. That obstruction is
flush with the notch edges and is not written to the DEF. The flow's own
keep-out already stood 0.1 um back from the edges. Deleting the tool's
obstruction in the router's check-only mode left 0 violations, and putting a
full-notch obstruction of the flow's own back on M4 and M5 gave 140 again.

2. Fix
======

The floorplan removes the tool's notch obstruction on the RX pin layers (M4
and M5) and draws the pins to the edges: ``rx_in_`` at x = 104.738 to
105.138 um and ``rx_out_`` at y = 78.44 to 78.84 um. The floorplan check
now wants the RX pins on the edges and has a test in which pins set back by
0.096 um fail.

Run 12, the whole sign-off run on that layout (commit 91c80ad), failed the
routing check with 10 spacing faults between the block's own wires and the
notch edge, because nothing kept those wires away from the edge on M4 and M5
any more:

::

    FAIL  routing      5 of 7 items passed, 949 s
            fail rules/Metal_Spacing/M4: 7 ... at 105.434 78.816 um, ... at 106.803 78.816 um, ... and 4 more
            fail rules/Metal_Spacing/M5: 3 ... at 105.708 78.822 um, ... at 105.117 80.142 um, ... at 179.148 78.822 um
    SIGNOFF FAIL pimc (not signed off): 28 passed; failed: routing

The floorplan now adds strips 0.1 um deep, flush with both notch edges, on
M4 and M5. Each strip opens only at the RX pins of its layer, by half a pin
width and the wide-metal spacing (0.012 + 0.072 um) on each side of the
pin. The router then keeps the block's wires one wide-metal spacing from the
notch everywhere but at the pins, and the pins touch no obstruction. The
detailed router ended with 0 violations.

3. Runs
=======

Run 13 was the whole sign-off run with ``--record`` on the layout with the
strips (committed as 6e8eded with its views and record). Run 14 was the
release: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a
clean checkout of 6e8eded, with ``build/`` a new link to an empty folder.

The release run took 32 minutes. Its final DEF had the MD5 sum of the
layout of run 13 (aa80dbbc1d37dcf27db8ebea57149f15), its ``report.json``
gives the verdict PASS with ``release`` true and no check left out, and the
record check held all 19 figures to run 13:

::

    PASS  ir           2 of 2 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  rtl          7 of 7 items passed, 1192 s
            note: not a full proof: 1058 of 57775 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures before and after are given below. Run 11 is the release
with the pins set back, run 13 the whole run with the pins on the edges.

==============================  ==============  ==============
Figure                          Run 11          Run 13
==============================  ==============  ==============
Setup slack at SS               +16.7 ps        +11.7 ps
Hold slack at FF                +8.5 ps         +7.0 ps
Hold slack at SS                +29.3 ps        +23.0 ps
Cell area (sign-off count)      15,061 um2      15,069 um2
Wire length                     700,730 um      704,300 um
Static IR drop, VDD and VSS     1.70%, 1.68%    1.66%, 1.54%
Power check (full-load window)  127.57 mW       127.89 mW
Router violations               0               0
==============================  ==============  ==============

The project's own scripts in the same command passed on the block of run
14. Their main lines are given below. ``make cell-stats`` read the routed
netlist that the scan check writes from ``build/pnr/6_final.odb``, and
``make power`` the routed database with parasitics extracted from its wires,
at TT, over the same windows as run 8.

::

    pin-access PASS  build/views/pimc.lef: 90 nets (35 RX in, 35 RX out), 0 unrouted, 0 wiring faults, 0 DRC violations, ...
    checked 70033 core and 11666 fabric cycles after reset            (make xcheck, and make xcheck-netlist)
    scan shift: 16 chains, 18975 flops, lengths 1185 to 1186, inverted chains 4, 1442 shifts
    Verdict: EQUIVALENT (exit 0) ...                                  (synthesized and routed netlist)
    cells               94210   (fill, decap, taps and macros aside)
    gated flops         18627    98.12 %   target >= 90 %
    SLVT cells          11541    12.25 %   target <= 25 %
    power workload  cells   84.035 mW  macros  12.880 mW  unannotated pins  0.00%
    power partial   cells   30.241 mW  macros   3.351 mW  unannotated pins  0.00%
    power idle      cells    4.948 mW  macros   1.289 mW  unannotated pins  0.00%
    ratio idle/full   5.89%  target 15%  met
    ratio partial/full  35.99%  target 55%  met

The new layout moved the power figures by less than 0.5% (run 11: 83.66,
30.02 and 4.71 mW) and the SLVT share from 12.79% to 12.25%.

4. Not run or not judged
========================

The strips and the pins were judged by the router and by the sign-off
routing, DRC and LVS checks; the DRC deck ran on 103 of the die's 512
windows, which need not include the notch edges. The pin-access check
routes a test top to every RX pin; no chip top was routed. The rtl check
rests 1,058 of 57,775 compare points on random cycles in run 14.
