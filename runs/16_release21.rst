.. ===========================================================================
.. 16_release21.rst    Release 2.1: first metal-only ECO on the spares
.. ===========================================================================

=====================================================
Runs 27 and 28: release 2.1, the first metal-only ECO
=====================================================

Release 2.1 rewires nine spare cells of release 2.0's routed block so that
the clock gate ``u_bulk.u_gate_input`` opens only for accepted samples, in
the two cycles after a strobe and in reset (block specification, section
13). No cell is added, moved or resized, M8, M9 and their vias are
untouched, and the abstract equals release 1.0's byte for byte. The
partial-load power falls from 30.45 to 30.07 mW. The new enable misses
setup at SS by 73.8 ps, and no metal-only change can meet it (section 4).

1. Used spares
==============

The ECO stage (``make metal``, ``eco/metal/metal.tcl``) runs on release
2.0's ``build/respin/pnr/6_final.odb``. Its log gives the islands and the
chain link it found::

    metal ECO: island spare_i17 is 12.7 um from u_cfg.u_registers.strobe_seen$_SDFF_PP0_
    metal ECO: island spare_i13 is 11.2 um from u_bulk.u_gate_input.u_icg
    metal ECO: spare_i17_flop joins the chain between u_cfg.u_registers.bus_data[19]$_SDFF_PP0_
               and u_cfg.u_registers.bus_data[0]$_SDFF_PP0_, 0.0 um longer

The spares and their nets, as the ECO's list ``used_spares.json`` gives
them, are below.

================  =======  ==========================================================
Spare             Island   Pins and nets
================  =======  ==========================================================
spare_i17_inv0    i17      A ``_019036_`` (QN of ``strobe_seen``), Y ``metal_strobe_seen``
spare_i17_flop    i17      D ``metal_strobe_seen``, QN ``metal_strobe_seen_delayed_n``,
                           SI ``_002606_``, SE ``net4732``, CLK ``clknet_leaf_17_clock_spares``
spare_i17_nand0   i17      A ``_019036_``, B ``metal_strobe_seen_delayed_n``,
                           Y ``metal_strobe_term_local``
spare_i17_buf1    i17      A ``metal_strobe_term_local``, Y ``metal_strobe_term``
spare_i17_buf0    i17      A ``metal_strobe_seen_delayed_n``, Y ``metal_scan_link``
                           (SI of ``bus_data[0]``)
spare_i13_or0     i13      A ``metal_strobe_term``, B ``net6662`` (core reset),
                           Y ``metal_strobe_or_reset``
spare_i13_and0    i13      A ``_020401_`` (present enable), B ``net125`` (``tx_valid``),
                           Y ``metal_valid_open``
spare_i13_aoi0    i13      A1 ``metal_valid_open``, A2 ``_071967_`` (branch enable),
                           B1 ``_020401_``, B2 ``metal_strobe_or_reset``,
                           Y ``metal_input_enable_n``
spare_i13_inv0    i13      A ``metal_input_enable_n``, Y ``metal_input_enable`` (ENA)
================  =======  ==========================================================

The picture below (``make metal-picture``) shows the nine spares and the
change's nets between the two islands, with ``spare_i13`` on the left
beside the gate and ``spare_i17`` on the right beside ``strobe_seen``.

.. image:: pimc_metal.png

2. ``dont_touch``
=================

Release 2.0 keeps ``dont_touch`` on its combinational spares and tie nets.
The stage clears it on exactly the cells and nets that it edits and sets
it again after them. Its log::

    metal ECO: dont_touch cleared on spare_i17_inv0, spare_i17_nand0, spare_i17_buf1,
      spare_i17_buf0, spare_i13_or0, spare_i13_and0, spare_i13_aoi0, spare_i13_inv0,
      spare_i17_low0, spare_i17_low1, spare_i13_low1, spare_i13_low0

A query of the final database found ``dont_touch`` on all 782
combinational spares and on the four tie nets, and not on the spare flop,
which never had it.

3. Nets and layers
==================

The change touches 20 nets, which the stage rips up and reroutes in full
(global route in incremental mode, then detailed route) with release 1.0's
edge keep-outs in place: nine new nets, seven nets that gain or lose a pin
(``_019036_``, ``_020401_``, ``_071967_``, ``net125``, ``net6662``,
``_002606_``, ``net4732``) and the four tie nets of the two islands. The
detailed router reported 0 violations. ``scripts/routing_changes.py``
compared the final DEF with release 2.0's and found 21 nets changed: the 20
and ``_020041_``, whose wires the detailed router redid beside a new pin.

The change touches the layers M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6,
V6 and M7. These are the masks of the revision. M8, M9, V7 and V8, the cell
layers and every cell's place, fill included, are unchanged, which the
sign-off frozen check confirms (section 6).

4. Timing of the new paths
==========================

The stage judges the new paths on its global route with estimated
parasitics before it routes in detail, and stops on a failing hold. The
setup of the gate's enable at SS failed in every structure tried, given
below at global route.

==================================================  ==========  ==========
Structure of the new enable                         Setup, SS   Hold, FF
==================================================  ==========  ==========
1. OR2, OR2, AND2, slot term after its hold buffer   -159.5 ps   +134.8 ps
2. OR2, AOI22, INV, slot term after its AND3         -134.0 ps   +117.8 ps
3. OR2, AND2, AOI22, INV, branch enable ahead of     -104.5 ps   +125.2 ps
   the AND3 (built)
==================================================  ==========  ==========

The cause is the same in each. The gate's clock pin is reached 126 ps into
the tree at SS, while the TX ports arrive 270 ps after the tree's mean of
265 ps. The enable must settle before the gate's clock, about 752 ps after
the launching edge, and the branch enable already leaves its AO331 at 781
ps. Spares can only add delay after that point.

The slack of the paths that the change touches, on release 2.0's routed
block and on release 2.1's, both with extracted parasitics, is given below.

===================================================  ==========  ==========
Endpoint, check and corner                           2.0         2.1
===================================================  ==========  ==========
``u_bulk.u_gate_input`` ENA, setup at SS             +85.1 ps    -80.6 ps
``u_bulk.u_gate_input`` ENA, hold at FF              +157.9 ps   +113.7 ps
``u_bulk.valid_1`` D, setup at SS                    +39.1 ps    +41.3 ps
``u_bulk.valid_1`` D, hold at FF                     +26.2 ps    +23.2 ps
``spare_i17_flop`` D, setup at SS / hold at FF       -           +447.1 / +36.4 ps
``spare_i17_flop`` SI, setup at SS / hold at FF      -           +501.0 / +10.2 ps
``bus_data[0]`` SI, setup at SS                      +526.5 ps   +495.1 ps
``bus_data[0]`` SI, hold at FF                       +28.3 ps    +8.2 ps
===================================================  ==========  ==========

The sign-off command read the enable's setup at SS as -73.6 ps in run 27
(-73.8 ps on the first routed layout, before the strobe term got its
buffer), the one failing endpoint of 38,873. It stands in ``tb/pending``.

5. Power
========

The project's power runs (``make metal-power-units``) give the figures
below against release 2.0's.

=================  ==========  ==========  ==========
Run                2.0 (mW)    2.1 (mW)    Target (mW)
=================  ==========  ==========  ==========
Full load          75.343      75.344      <= 75.72
Partial load       30.450      30.074      <= 30.39
Idle               5.535       5.535       <= 5.57
=================  ==========  ==========  ==========

In the partial run the gate's duty falls from 1.00 to 0.50. Its own power
falls from 0.101 to 0.052 mW and that of its 51 flops from 0.150 to 0.080
mW. ``u_bulk`` falls from 1.947 to 1.746 mW and ``u_solver`` from 0.328 to
0.207 mW, because the input register no longer passes the disabled
branches' samples to the solver's capture inputs. The spares rise from
0.112 to 0.114 mW. The saving of 0.376 mW is three times the estimate of
block specification 12.4, which counted the gate alone. Full load and idle
are unchanged, as every slot is enabled at full load and the gate is shut
while idle.

6. What failed on the way
=========================

- Structures 1 and 2 of section 4 and the built one all miss setup at SS.
- The configuration was tried with ``signoff validate`` and a partial run
  (``--only frozen,slack,electrical,clocks,goals``) on the first routed
  layout before the whole run. An early run on a placed block does not
  apply, since the change has no placement stage.
- The first build's scan chain file put braces round the names that
  follow the flop, because the list commands of the script quoted them. The
  script now writes each line as text.
- The first list of used spares was read back from the database after the
  edit, so the checks could only have compared the layout with itself. It
  is now written from the planned connections.
- A partial sign-off run on the first routed layout failed the slew item:
  324 ps at SS at the OR2 at the end of the strobe term's 100 um wire,
  driven by the NAND2 alone, against 320 ps. A spare buffer of the same
  island now drives the wire, and the slew is 176 ps.
- The scan link after the flop missed hold at FF by 2.8 ps on the global
  route, because the spares' tree reaches the flop 25 ps before
  ``bus_data[0]``'s clock. A spare buffer pads it to +8.2 ps routed.

7. Runs
=======

===  =======  ===============================================================
Run  Commit   What
===  =======  ===============================================================
27   9dedc95  ``signoff run signoff/pimc_metal.toml -j 12 --record`` on the
              layout of ``make metal`` at 3b1994d, whose ECO stage and final
              DEF are those of 9dedc95, with the project's own scripts on it.
              ``SIGNOFF OPEN pimc-metal (not signed off): 29 passed; open:
              slack``. The own checks passed: the floorplan and scan check
              (9 of 9), the scan shift check, the four-state checks on the
              RTL and the routed netlist, the equivalence proofs of the
              synthesis and the routed netlist, the abstract byte for byte,
              pin access, power, cell statistics and the flow gate (open on
              the one item).
28   9dedc95  ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
              THREADS=12`` from a clean clone with ``build/`` a link to an
              empty folder: the release run of the five configurations,
              stopped (section 7.1).
29   c7cabb4  ``make ci`` from a clean clone with ``build/`` a link to an
              empty folder, at the default ``THREADS=8``: passed in 77
              minutes (section 7.2).
===  =======  ===============================================================

Run 27's sign-off figures against release 2.0's (run 26) are below.

======================  ==============  ==============
Figure                  Run 26, 2.0     Run 27, 2.1
======================  ==============  ==============
Setup slack, SS func    +13.5 ps        -73.6 ps
Setup slack, SS shift   +1006 ps        +1007 ps
Hold slack, FF and SS   +6.4, +22.0 ps  +6.4, +22.0 ps
Register and port skew  27.7, 13.8 ps   27.8, 13.8 ps
Power check             119.37 mW       119.37 mW
IR drop                 1.75%           1.75%
Wire length             701,237 um      701,395 um
Cells added and moved   -               0, 0
Nets rerouted           -               21 (bound 40)
Mutants caught          27/30, 19/20    27/30, 19/20
======================  ==============  ==============

The power check reads the full-load workload, which the change leaves as it
was.

7.1 Release run
---------------

Run 28 gave ``SIGNOFF PASS pimc: 30 passed`` under the release bars for
release 1.0 after 51 minutes, its own scripts passed, and the final DEF
files of releases 1.0 and 1.1 matched their MD5 sums. It was stopped 87
minutes in, during release 1.1's sign-off, because at that pace the five
configurations would have ended after the session. Release 2.1 cannot pass
under the release bars while its setup item is open, and the run is to be
made again.

7.2 CI
------

``make ci`` from a clean clone of c7cabb4, with ``build/`` a link to an
empty folder and ``THREADS`` at its default of 8, on the machine of 15
cores and 47 GB with nothing else running, passed in 77 minutes (real
4,621 s). The unit tests took 580 s (286 passed, 4 skipped). The metal-only
chain's function checks, flow gate (open on the one item), floorplan and
scan check, abstract comparison and equivalence proofs passed, as did the
re-spin's, and the four released final DEF files matched their sums.
Release 2.1's final DEF came out bit for bit as in run 27
(2320361acb41179e171501b3fed61d81). The plan's estimate was about 50
minutes.

8. Power of release 2.0 against release 1.2
===========================================

Release 2.0 takes 75.34, 30.45 and 5.54 mW of standard-cell power at TT in
the full-load, partial and idle runs, against 75.13, 30.20 and 4.85 mW for
release 1.2 (run 19). The two netlists do not come from one synthesis.
Release 1.2 is release 1.0's synthesis of the frozen RTL with the logic of
the two ECOs added on the routed block. Release 2.0 is the synthesis of the
twice-patched RTL, placed and routed afresh with 874 spare cells and a
clock tree of their own (block specification, section 12). The registers
toggle alike in both blocks (3,674 flop output toggles per core cycle at
full load in each). Every difference therefore lies in the logic between
the registers, in the clock tree or in the wires.

Four causes were found. The spares' own clock tree takes 0.564 mW and the
spare cells' clock pins 0.112 mW, in every run. The first stage of
``u_derot`` switches with every RX sample again, because synthesis moved
the operand hold behind it, and this costs 0.10 to 0.11 mW in every run.
At full load ``u_solver`` takes 0.42 mW more, from longer wires on the busy
nets of its engine and the repair buffers and SLVT cells that came with
them. Smaller falls elsewhere, most of them in the gated branches of the
main clock tree and on the flops' output wires, offset part of this at
full and partial load.

8.1 Runs
--------

Release 1.2's power runs were made again outside the build folder, with
the variables of ``make recovery-power-units`` given on the command line,
because that target depends on ``recovery`` and would rebuild the layout
where a stamp has changed. ``make -n`` showed no command that writes under
``build/``. The command was::

    make power-units LAYOUT_FROZEN=1 PNR_DIR=build/recovery/pnr SYNTH_DIR=build/recovery/synth \
      RTL_FILELIST=build/recovery/rtl.f BENCH_SOURCES='$(BENCH_MODELS) build/recovery/tb/pimc_tb.sv' \
      POWER_FULL=workload_clipped POWER_DIR=/var/cache/pimc-power/recovery POWER_THREADS=4 THREADS=4

It gave the figures of run 19::

    parasitics: extracted on 101561 of 101561 driven nets, 99619 of 99619 signal nets routed
    Standard cells 75.132 mW (power run 75.132 mW), SRAM macros 12.880 mW, not in the table
    Standard cells 30.197 mW (power run 30.197 mW), SRAM macros 3.351 mW, not in the table
    Standard cells 4.851 mW (power run 4.851 mW), SRAM macros 1.289 mW, not in the table

Release 2.0's power runs were not made again. Those of ``make
respin-power-units`` in ``build/respin/power`` were copied to
``/var/cache/pimc-power/respin``. Their netlist stamp matches the final
database, whose DEF has MD5 c6e89f6a66496a20d4f0f096a905c202, and they give
75.343, 30.450 and 5.535 mW, the figures of run 26.

``scripts/net_loads.tcl`` was then run by the layout tool on each final
database, in the environment in which the power flow runs
``scripts/power_units.tcl``, with ``POWER_ODB``, ``POWER_SDC`` set to
``constraints/pimc_func.sdc`` and ``NET_LOADS_OUT``. It extracts the routed
wires with the flow's rules and writes the length, wire capacitance and pin
capacitance of every net. ``scripts/power_compare.py`` made every table
below from the two power folders and the two net tables::

    python3 scripts/power_compare.py \
      --before "release 1.2" /var/cache/pimc-power/recovery /var/cache/pimc-power/compare/nets_recovery.tsv \
      --after "release 2.0" /var/cache/pimc-power/respin /var/cache/pimc-power/compare/nets_respin.tsv \
      --detail u_solver u_derot --out /var/cache/pimc-power/compare/compare.txt \
      --lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef

The script takes the internal, switching and leakage power of every cell
from the power runs, gives each cell its unit as ``scripts/power_units.py``
does, and stops unless the cells add up to each run's figure within 0.1%.
Clock buffers are split by the part of the tree that they drive, which is
the trunk up to the unit gates, the gated branches below them, the spares'
tree or the fabric tree. Repair cells are known by the names that the
layout repair gives them (``hold``, ``rebuffer``, ``remap`` and
``load_slew``). Neither block holds a ``split`` or ``wire`` cell. Wire x
toggles is the wire capacitance of a cell's output nets times their toggles
per core cycle, in fF, summed over a group. Switching power follows it.

8.2 Power by unit
-----------------

The power of each unit in the three runs is given below in mW, with the
clock tree split into the spares' own tree and the rest. Changes are taken
before rounding.

==================  ======  ======  ======  =======  =====  =====  ======
Unit                Full load       Change  Partial  Idle          Change
------------------  --------------  ------  -------  ------------  ------
\                   1.2     2.0             change   1.2    2.0
==================  ======  ======  ======  =======  =====  =====  ======
``u_solver``        15.676  16.096  +0.420  -0.018   0.084  0.098  +0.015
Spares' clock tree  0.000   0.564   +0.564  +0.564   0.000  0.564  +0.564
Rest of the tree    13.827  13.456  -0.371  -0.111   2.413  2.391  -0.022
Spare cells         0.000   0.112   +0.112  +0.112   0.000  0.112  +0.112
``u_derot``         0.167   0.269   +0.101  +0.108   0.056  0.166  +0.110
``u_bulk``          2.839   2.917   +0.077  +0.078   0.180  0.173  -0.007
``u_rx``            1.890   1.694   -0.196  -0.150   0.971  0.927  -0.044
``u_rot``           11.139  11.013  -0.125  -0.067   0.055  0.056  +0.001
``g_lane[0..2]``    16.315  16.212  -0.103  -0.124   0.061  0.054  -0.006
``u_basis_live``    5.802   5.711   -0.091  -0.050   0.024  0.024  -0.000
``u_sum``           1.919   1.844   -0.075  -0.058   0.022  0.022  +0.000
``u_basis_cap``     3.363   3.307   -0.056  -0.000   0.010  0.008  -0.003
``u_nco``           1.919   1.879   -0.040  -0.032   0.710  0.674  -0.036
``u_cfg``           0.272   0.265   -0.007  +0.001   0.261  0.262  +0.001
Reset units         0.005   0.005   -0.000  +0.000   0.005  0.005  +0.000
Total               75.132  75.343  +0.211  +0.253   4.851  5.535  +0.684
==================  ======  ======  ======  =======  =====  =====  ======

At idle the spares' tree (0.564 mW), the spare cells (0.112 mW),
``u_derot`` (0.110 mW) and the leakage of the added SLVT cells of
``u_solver`` (0.015 mW) make 0.801 mW. Small falls in ``u_rx``, ``u_nco``,
the rest of the clock tree and other units take about 0.12 mW off. At full
load the same four causes make 1.197 mW and ``u_bulk`` adds 0.077 mW,
while the rest of the clock tree, ``u_rx``, ``u_rot``, the lanes, the
generators and the smaller units take about 1.06 mW off.

The run record *Runs 20 to 24*, section 4, read the cost of the spares'
tree from the clock tree row, which rose by 0.19 mW at full load. That row
is the sum of the spares' tree (+0.564 mW) and a leaner main tree (-0.371
mW) and understates the tree's cost. The full cost shows at idle, where the
gated branches stop.

8.3 Power by cell class
-----------------------

The power of each class of cell over the whole block is given below, in mW
at full load with its switching part, and as the change at idle.

=====================  ======  ======  ======  ======  ======  =========  ======
Class                  Cells           Full load (mW)          Switching  Idle
---------------------  --------------  ----------------------  ---------  ------
\                      1.2     2.0     1.2     2.0     Change  change     change
=====================  ======  ======  ======  ======  ======  =========  ======
Clock trunk buffers    203     208     2.081   2.061   -0.020  -0.013     -0.020
Gated clock buffers    1,175   1,134   10.091  9.796   -0.295  -0.139     +0.028
Spares' clock buffers  0       37      0.000   0.564   +0.564  +0.341     +0.564
Fabric clock buffers   62      52      0.037   0.025   -0.012  -0.001     -0.012
Clock gates            212     212     1.618   1.574   -0.044  -0.056     -0.018
Flops                  19,057  19,057  33.722  33.319  -0.403  -0.381     -0.012
Logic                  61,565  62,387  21.056  20.998  -0.059  -0.008     +0.066
Repair ``rebuffer``    6,224   6,685   4.992   5.804   +0.812  +0.656     +0.013
Repair ``hold``        3,477   2,920   0.811   0.657   -0.154  -0.043     +0.005
Repair ``remap``       1,917   958     0.460   0.231   -0.229  -0.112     -0.011
Repair ``load_slew``   29      26      0.005   0.012   +0.007  +0.006     +0.000
Port buffers           211     211     0.188   0.189   +0.000  +0.000     -0.006
ECO cells of 1.2       510     0       0.070   0.000   -0.070  -0.052     -0.025
Spare cells            0       874     0.000   0.112   +0.112  +0.000     +0.112
Ties                   187     188     0.000   0.000   +0.000  +0.000     +0.000
Total                  94,829  94,949  75.132  75.343  +0.211  +0.201     +0.684
=====================  ======  ======  ======  ======  ======  =========  ======

Over the block, internal power moves from 44.080 to 44.093 mW at full load,
switching from 30.848 to 31.049 mW and leakage from 0.204 to 0.201 mW. At
idle they move from 2.669 to 3.037, from 1.926 to 2.239 and from 0.256 to
0.260 mW. Among the logic cells at full load, LVT falls from 19,654 to
18,613 cells (-0.365 mW), RVT rises from 34,116 to 35,350 (+0.251 mW) and
SLVT from 7,795 to 8,424 (+0.056 mW). By drive, x1 cells rise by 689
(+0.229 mW) and x2 cells by 25 (-0.278 mW), and no other drive moves by
more than 0.09 mW. The flops lose 0.381 mW of switching because their
output wires carry 30,082 fF against 32,459 fF with the same toggles.

The cells and wires of each unit are given below, with the wire x toggles
of the full-load run. The block's wires add up to 693,789 um and 126.2 pF
in release 1.2 and to 682,167 um and 123.7 pF in release 2.0. Their wire x
toggles still rise from 31,117 to 31,433, because wire left quiet nets and
was added on busy ones.

==================  ======  ======  =====  =====  =======  =======  ======  ======  =====  =======
Unit                Cells           Area (um2)    Wire (um)         Wire (fF)       Wire x toggles
------------------  --------------  ------------  ----------------  --------------  --------------
\                   1.2     2.0     1.2    2.0    1.2      2.0      1.2     2.0     1.2    2.0
==================  ======  ======  =====  =====  =======  =======  ======  ======  =====  =======
``u_solver``        26,525  26,159  3,833  3,798  227,453  232,860  43,671  44,581  6,422  7,220
Spares' clock tree  0       37      0      7      0        2,107    0       288     0      576
Rest of the tree    1,652   1,606   332    320    46,489   43,415   7,038   6,568   8,727  8,301
Spare cells         0       874     0      93     0        695      0       137     0      0
``u_derot``         6,413   6,232   1,054  1,039  29,745   23,474   5,149   3,941   42     55
``u_bulk``          5,853   6,020   922    938    51,666   54,068   9,490   10,008  1,626  1,756
``u_rx``            2,027   1,857   328    315    13,346   8,484    2,509   1,574   883    528
``u_rot``           9,558   9,544   1,495  1,486  36,434   34,416   6,673   6,170   2,986  2,785
``g_lane[0..2]``    22,427  22,493  3,428  3,423  146,166  150,313  26,002  26,645  5,980  6,084
``u_basis_live``    8,056   7,957   1,518  1,508  42,016   38,716   7,386   6,745   1,712  1,557
``u_sum``           1,420   1,298   227    217    14,334   14,954   2,393   2,439   1,062  1,062
``u_basis_cap``     3,101   3,057   517    515    18,981   16,867   3,569   3,115   993    876
``u_nco``           1,607   1,694   298    304    9,188    8,853    1,630   1,504   645    603
``u_cfg``           6,154   6,087   1,189  1,190  57,608   52,820   10,628  9,992   39     30
==================  ======  ======  =====  =====  =======  =======  ======  ======  =====  =======

8.4 The spares' clock tree
--------------------------

The spare flops and clock gates leave the core tree for its build and get a
tree of their own from the clock port (run record *Runs 20 to 24*, section
5). The tree builder made it of 37 LVT buffers, which are a BUFx4 at its
head, one delay BUFx4, a BUFx16f root, one BUFx8, 13 BUFx12f and 20
BUFx6f, with 25 leaves for 92 clock pins. Its nets carry 2,107 um of wire,
288 fF of wire capacitance and 184 fF of pins, all switching in every core
cycle, which gives 0.341 mW of switching and 0.223 mW of internal power in
each run. The clock pins of the 46 spare flops take 0.087 mW and those of
the 46 spare clock gates 0.026 mW. The spares therefore cost 0.676 mW in
every run, of the 0.684 mW by which idle rose.

The rest of the clock tree fell. Its gated branches have 41 buffers fewer,
with 30,785 um of wire against 33,358 um and 4,754 fF against 5,133 fF,
which takes 0.295 mW off at full load. Those branches stop at idle, where
the rest of the tree changes by only -0.022 mW.

Release 2.1 uses a spare flop on this tree (block specification, section
13.2). The tree must keep running for it, and its cost is left as it is.

8.5 ``u_derot``
---------------

The operand hold of release 1.2 was built by its ECO as OR gates on every
load of the difference register ``u_rx.res_data`` that reaches the
de-rotator (run record *Runs 18 and 19*, section 2). The RTL of release
2.0 writes the same hold as ``res_data & {16{res_valid}}`` on the operands.
Synthesis kept the function but moved the AND behind the first stage. The
operands now feed the first stage's adders directly, and ``res_valid``
gates the inputs of its registers ``start_x`` and ``start_y``. ``res_data``
toggles 16 times per core cycle in all three runs of both blocks (read from
each run's activity), because RX passes a sample in every cycle. The first
stage therefore switches without a tapped sample. The synthesized netlist
``build/recovery/synth/pimc.v`` has the same structure, with 110 loads of
``res_data`` in the unit's logic when counted through buffers and
inverters. The structure comes from synthesis, not from the layout.

The figures of the comparison for ``u_derot`` are given below.

==============================================  =====  =====
Figure                                          1.2    2.0
==============================================  =====  =====
Loads of ``res_data`` in the unit, flops apart  32     71
Cells other than flops toggling, idle           4      186
Logic toggles per core cycle, full load         31     103
Logic toggles per core cycle, idle              1      75
Power, full load (mW)                           0.167  0.269
Power, partial (mW)                             0.063  0.171
Power, idle (mW)                                0.056  0.166
Bus ``start_x`` with its logic, full load (mW)  0.010  0.107
==============================================  =====  =====

In release 1.2 the 32 loads are the ECO's OR gates. In release 2.0 a
further 35 loads of the unit are driven by inverters on ``res_data`` in
``u_rx`` that also feed ``u_rx.rx_out_data``. The hold is still part of
release 2.0's function, and the equivalence proofs stand, but it no longer
keeps the first stage still. A hold that survives synthesis is a change for
a later release.

8.6 ``u_solver``
----------------

``u_solver`` rises by 0.420 mW at full load only, with +0.327 mW of
switching, +0.087 mW of internal power and +0.006 mW of leakage. Its flops
toggle 594 times per core cycle in both blocks and its logic 4,517 and
4,545 times, and the activity of the function is the same. Its wire x
toggles rise by 12.4% (6,422 to 7,220) while its pin capacitance times
toggles rises by 1.1% (12,508 to 12,651). The switching rise therefore
comes from wire on busy nets. The unit's whole wire grows by only 2.4% (227,453 to
232,860 um). The classes of the unit at full load are given below.

===================  ======  ======  ======  ======  ======  =====  =======
Class                Cells           Power (mW)              Wire x toggles
-------------------  --------------  ----------------------  --------------
\                    1.2     2.0     1.2     2.0     Change  1.2    2.0
===================  ======  ======  ======  ======  ======  =====  =======
Repair ``rebuffer``  2,533   2,815   1.691   2.075   +0.384  2,256  2,807
Logic SLVT           2,867   3,701   1.373   1.798   +0.425
Logic LVT            7,664   6,963   3.154   2.841   -0.313
Logic RVT            8,101   8,156   1.965   2.015   +0.050
Logic, all flavours  18,632  18,820  6.492   6.654   +0.162  3,018  3,345
Flops                3,549   3,549   7.361   7.285   -0.076  1,095  1,037
Repair ``hold``      943     424     0.059   0.030   -0.029  8      4
Repair ``remap``     742     422     0.070   0.045   -0.025  43     13
Others               126     129     0.002   0.008   +0.006  1      14
Total                26,525  26,159  15.676  16.096  +0.420  6,422  7,220
===================  ======  ======  ======  ======  ======  =====  =======

The added wire lies on the engine's datapath. Grouped by the register bus
that each cell feeds, five buses carry 0.311 mW of the rise.

====================================  =====  ======  =====  =====  ======
Register bus fed                      Wire (um)      Power (mW)
------------------------------------  -------------  --------------------
\                                     1.2    2.0     1.2    2.0    Change
====================================  =====  ======  =====  =====  ======
``u_solver.u_engine.lane[*][*]``      8,109  11,141  1.131  1.235  +0.104
``u_solver.factor[*]``                8,336  12,024  0.193  0.257  +0.064
``u_solver.u_engine.save_sum[*][*]``  3,982  5,151   1.123  1.186  +0.064
``u_solver.u_engine.y_Q[*]``          5,403  6,029   0.262  0.302  +0.040
``u_solver.u_engine.y_I[*]``          6,495  7,026   0.281  0.321  +0.039
====================================  =====  ======  =====  =====  ======

The placement's timing repair answered the longer wires. Over the whole
block it found 1,568 failing endpoints in release 2.0 against 1,113 in
release 1.0's placement and inserted 878 buffers against 604 (stage logs
``build/respin/pnr/2_place.log`` and ``build/pnr/2_place.log``). In
``u_solver`` that left 282 more ``rebuffer`` cells, whose outputs toggle
466 times per core cycle against 382, and 834 more SLVT logic cells. The
SLVT count does not come from synthesis, since the two synthesized
netlists give the unit's logic 3,736 SLVT cells (release 1.0) and 3,541
(twice-patched RTL), by the unit assignment of ``scripts/power_units.py``.
Release 2.0 has fewer ``hold`` and ``remap`` cells in the unit, which takes
0.054 mW back. At idle the added SLVT cells leak 0.015 mW more.

8.7 Not run or not explained
----------------------------

- Release 2.0's power runs were not made again. Their outputs were read
  from ``build/respin/power`` after the netlist stamp was checked.
- The cause of the longer wires in ``u_solver`` was not traced. The
  netlist, the spare islands and the placer's own result all differ between
  the two layouts, and no placement trial was made, since no layout change
  is part of this record. No timing was run, and the repair counts are read
  from the stage logs.
- The rise of ``u_bulk`` (+0.077 mW at full load, with 2,402 um more wire
  and 159 more ``hold`` cells) and the falls of ``u_rx``, ``u_rot`` and
  the lanes were not traced to single nets. The fall of ``u_rx`` comes with
  the removal of release 1.2's ECO cells and of 4,862 um of its wire.
- The ``res_data`` toggles, the loads of ``res_data`` and the SLVT counts
  in the synthesized netlists, and the ``hold`` cells of ``u_bulk`` were
  read with the netlist, activity and unit functions of
  ``scripts/power.py`` and ``scripts/power_units.py``, outside
  ``scripts/power_compare.py``.
- The figures are standard cells at TT with the SRAMs left out, as in every
  power figure of the project. They rest on zero-delay simulation of the
  routed netlists, which counts no glitches.
