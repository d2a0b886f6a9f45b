.. ===========================================================================
.. 04_signoff_whole.rst    First whole sign-off run
.. ===========================================================================

=============================
Run 4: first whole sign-off
=============================

1. Result
=========

The sign-off command ran whole on the routed block of commit 7c4bae2 (RTL of
ce09358) in 24 minutes. It gave SIGNOFF FAIL with 26 checks passed, three
failed and five not applicable. The lines of the report that decided the
next steps are below.

::

    FAIL  crossings    1 of 2 items passed, 145 s
            fail unlisted/func: 1101 crossings with no [[crossing]] entry: rst_core_n
            (asynchronous) to u_rst_core.stage_2 (clk_core), ...
    PASS  slack        45 of 45 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 1176 s
    FAIL  ir           0 of 2 items passed, 1246 s
            fail drop/VDD: 4.8149 % (at most 3), 33.7 mV at clkbuf_leaf_21_clk_core (50.004, 53.19)
            fail drop/VSS: 4.654 % (at most 3), 32.6 mV at _110330_ (48.789, 52.92)
    PASS  rtl          7 of 7 items passed, 1442 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: crossings, ir, record

2. Figures
==========

The main figures of the run are listed below.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack, worst corner       +15.1 ps (func, SS)
Hold slack, worst corner        +7.7 ps (func and shift, FF)
Clock skew, clk_core            28.8 ps (registers)
Placed cells                    93,507
Power, workload                 114.2 mW (43.0 mW SRAM macros)
Static IR drop                  4.81% VDD, 4.65% VSS
Lines and branches covered      98.8%, 97.6%
Mutants caught                  26 of 30, 19 of 20 in control logic
Router and DRC violations       0, 0
==============================  ====================================

3. Causes and fixes
===================

The crossings were correct in structure but not listed. The configuration
now lists the reset synchronizers, the Gray pointers and the FIFO words, and
a run of the crossings check alone passes 8 of 8 items.

The IR drop peaks in the west column, next to the bulk-delay SRAMs, where
the lanes and the window generator put about 2.3 W/mm2 under an M5 and M6
mesh of 10.8 um pitch and M7 straps of 21.6 um. The grid is being made
denser; both rails stay in signoff/pending until a run shows them under 3%.

The record check needs a row in runs/signoff.csv, which is written by a run
with ``--record`` once the other checks pass.
