.. ===========================================================================
.. 05_power_grid.rst    Denser power grid for the IR drop limit
.. ===========================================================================

==========================
Run 5: denser power grid
==========================

1. Cause
========

Run 4 measured a static drop of 4.81% on VDD and 4.65% on VSS against the
3% limit. The worst point, (50.0, 53.2) um, lies in the logic just east of
the bulk-delay SRAM of branch 2, where the power density in 10.8 um squares
is 6.5 to 6.9 W/mm2 against about 3.7 W/mm2 over the core. The M5 strap at
x = 48.19 um runs over the SRAM halo, where there are no rows and so no via
stack, and the rails beside it were fed from one end. With M7 straps at
21.6 um, current also ran up to 10.8 um along M6.

Halving the resistance of one layer at a time showed the share of each part
of the grid in the 33.7 mV: rails 10.6 mV, M5 7.6 mV, M6 7.0 mV, M7 5.6 mV,
the V2 to V4 stack 1.6 mV and the rest under 1 mV each. The voltage map per
layer could not be read, because the IR heat map draws only in the GUI.

2. Fix
======

Candidate grids were rebuilt on the routed database of run 4 with the
sign-off command's instance powers, which reproduced its 4.81%. The results
are below.

==================================  ==========
M5 / M6 / M7 / M8 / M9 pitch (um)   VDD drop
==================================  ==========
10.8 / 10.8 / 21.6 / 21.6 / 21.6    4.81%
5.4 / 10.8 / 21.6 / 21.6 / 21.6     3.15%
10.8 / 10.8 / 10.8 / 10.8 / 10.8    3.46%
5.4 / 10.8 / 21.6 / 10.8 / 10.8     2.60%
5.4 / 10.8 / 10.8 / 21.6 / 21.6     1.92%
5.4 / 10.8 / 10.8 / 10.8 / 10.8     1.56%
5.4 / 5.4 / 10.8 / 10.8 / 10.8      0.88%
==================================  ==========

The grid of the sixth row was taken. Halving the M6 pitch as well would cost
the most crowded horizontal layer.

3. Result
=========

The power and IR checks of the sign-off command, run on the rebuilt block,
gave the figures below.

=======================  ===============  ===============
Figure                   Run 4            Run 5
=======================  ===============  ===============
VDD drop                 4.81%, 33.7 mV   1.65%, 11.5 mV
VSS drop                 4.65%, 32.6 mV   1.63%, 11.4 mV
Global route overflow    0                0
Router violations        0                0
Setup WNS (flow)         +10.25 ps        +10.37 ps
Hold WNS (flow)          +8.34 ps         +8.13 ps
=======================  ===============  ===============

Routing resources fell by 3.6% on M5 and 6.1% on M7. The markers of the DRC
rules that the sign-off command does not judge rose from 47,451 to 76,303,
mostly via enclosure markers that grow with the via count. The supply is
taken as ideal along every M9 strap; real bump positions would give a
higher drop.
