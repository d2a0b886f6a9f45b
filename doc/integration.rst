.. ===========================================================================
.. integration.rst    Notes for chip integration of the PIM canceller
.. ===========================================================================

=====================================
Gangjin-PIMC integration notes
=====================================

1. Views
========

The block is delivered as one flat hard macro. ``make views`` builds every
view from the routed database into ``build/views``, as listed below. None of
them is kept in the repository.

====================  ==============================================================
File                  Content
====================  ==============================================================
``pimc.lef``          Abstract: bounding box 315.414 x 157.68 um, supply pins on M9
``pimc.gds``          Layout (``build/pnr/6_final.gds``), SRAMs as their LEF views
``pimc.v``            Netlist without taps and fill; ``pimc_fill.v`` with them
``pimc.spef``         Parasitics, one RC set (ASAP7 has one set of rules)
``pimc_SS.lib``       Timing model at SS 0.63 V 100 C, functional mode
``pimc_TT.lib``       Timing model at TT
``pimc_FF.lib``       Timing model at FF
``pimc_func.sdc``     Constraints of the functional mode, flat
``pimc_shift.sdc``    Constraints of the scan shift mode, flat
====================  ==============================================================

Each Liberty view was written in a session with that corner alone, from
constraints without port drivers, and includes the block's own 5% derate
(10% on the SRAMs). The top must time these models with propagated clocks,
because with ideal clocks OpenSTA subtracts the model's clock-tree delay from
its arcs. There is no timing model of the shift mode.

2. Outline and pins
===================

The outline is an L in the bounding box above, with the north-east
rectangle of 210.276 x 78.84 um notched out for the uplink channel filter.
The layout blocks placement and routing on every layer over the notch, and
the abstract marks the notch as an obstruction on every routing layer.

TX pins are on the west edge, configuration, strobe, clock, reset and scan
pins on the south edge. RX in and RX out face the notch: ``rx_in_*`` on its
west-facing edge (M4) and ``rx_out_*`` on its south-facing edge (M5). These
pins stand 0.096 um inside the notch edge, because the block's router treats
the notch blockage as an obstruction.

Note that a top routed by OpenROAD could not reach the RX pins through this
abstract (DRT-0073, no access point), because the obstruction over the notch
closes the approach from the channel filter's side. The abstract needs the
notch left open and the RX pins drawn to the notch edge before integration.
This is listed as an open item.

3. Clocks and resets
====================

The clock insertion delays of the routed block of commit 33ef2d5 are given
below, from the project's clock report (late arrivals with derates, registers and SRAM clock
pins). The top balances its own registers at the block's ports against the
mean arrival.

===========  ======  ===========  ===========  ===========  ==========
Clock        Corner  Min (ps)     Mean (ps)    Max (ps)     Skew (ps)
===========  ======  ===========  ===========  ===========  ==========
clk_core     SS      224.5        255.0        274.4        49.9
clk_core     FF      133.3        150.5        165.3        32.1
clk_fabric   SS      264.0        269.3        271.9        7.9
clk_fabric   FF      154.5        158.7        161.0        6.5
===========  ======  ===========  ===========  ===========  ==========

The SRAM clock pins are about 25 ps earlier than the registers, which is
what doubles the skew of ``clk_core`` when they are counted. The fabric root
is delayed to the core's mean arrival so that scan shift, which clocks both
pins in phase, meets hold across the domains.

Each reset must last at least three cycles of its clock. ``rst_core_n`` and
``rst_fabric_n`` are asynchronous inputs released through synchronizers.

4. Power
========

VDD and VSS are on M9 straps of 1.6 um at a 21.6 um pitch. The block's own
static drop is held to the 3% of the specification, measured with the M9
straps as ideal sources. In a hierarchy the drops of the levels add, so the
chip's grid must stay within the share that the chip's budget leaves above
the block. The power figures of the workload are in the README.

5. Test
=======

``test_mode`` and ``scan_en`` are low in functional operation. Sixteen scan
chains of 1,185 or 1,186 flops run from ``scan_in[i]`` to ``scan_out[i]``.
The scan flops have only an inverted output, so some chains invert; the
chain file ``build/pnr/scan_chains.txt`` gives their order, and the scan
shift check takes each chain's polarity from the netlist. One lockup latch
joins the clock domains where a chain crosses them. In ``test_mode`` the
reset synchronizers are bypassed and the SRAM chip enables are held off.
