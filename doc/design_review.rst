.. ===========================================================================
.. design_review.rst    Faults found in the block plan and their fixes
.. ===========================================================================

=============================
Gangjin-PIMC design review
=============================

1. Findings
===========

The block plan was reviewed before design work against the requirements,
by working concrete cases through it. The table below lists each fault that
was shown with a failing case, its severity, the fix that the specification
now holds, and the testbench run or layout run that covers it. Testbench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second solve captures the cancelled residual, fits the noise and
       overwrites good weights, so successive solves alternate.
     - serious
     - The target is the captured residual plus every lane's active term on
       the captured TX samples (add-back, block specification 6.4).
     - ``solve_twice``
   * - R2
     - A gated NCO misses steps while its branch is off, so retained weights
       add the PIM after the branch returns.
     - serious
     - The phase accumulators are never gated and advance in every slot of
       their branch from reset. De-rotation uses the phase stored with the
       estimate.
     - ``switching``
   * - R3
     - A synchronous reset behind a closed clock gate never acts, so weights
       survive a core reset.
     - serious
     - The synchronized core reset is ORed into every clock-gate enable. A
       reset lasts at least three cycles.
     - ``resets``, ``short_resets`` (three-cycle resets); four-state
       simulation with three-cycle resets on the RTL and the routed netlist
   * - R4
     - A stopped lane keeps its last product in the adder tree, a steady tone
       in every uplink.
     - serious
     - A registered term-in-use bit makes the lane load zero into its own
       output register, so an unused lane adds nothing to the adder tree.
     - ``switching``
   * - R5
     - An all-zero capture gives zero correlations and a zero column, and
       back-substitution divides by zero.
     - serious
     - Chosen candidates are masked, and a correlation or column norm below
       its floor stops the selection. A floor below 1 acts as 1.
     - ``solve_edge``
   * - R6
     - A fabric reset alone resets one side of the command FIFO, so old
       packets are replayed.
     - serious
     - Either reset empties both sides of both FIFOs and clears the parser.
       ``cfg_in_tready`` stays low until both domains are out of reset.
     - ``resets``, ``short_resets``
   * - R7
     - A 25 FO4 stage misses the cycle at the slow corner before any wire.
     - serious
     - Every stage holds at most 20 FO4 of LVT logic (block specification
       10.1).
     - placement timing runs (runs/)
   * - R8
     - Four lanes in the south bar overload one leg of the L.
     - serious
     - Six lanes in the west column and the rest east of the inside corner.
     - floorplan utilization per region; density and congestion maps
       (runs/)
   * - R9
     - 385 lags ignore the window's extra samples, so nine lags read
       uncaptured samples.
     - moderate
     - 376 lags (512 - 137 + 1).
     - ``solve_twice``
   * - R10
     - The sizing rule mixed synthesized and placed cell counts.
     - moderate
     - ``LANES`` is chosen from placed cells as the sign-off command counts
       them, including the clock tree and hold buffers.
     - trial synthesis and placement record (runs/)
   * - R11
     - A weight switch pairs the old term select with the new weight for one
       sample.
     - moderate
     - Each sample carries its weight-set bit down the pipeline.
     - ``switching``

2. Second review
================

A second reading of the plan gave five more cases. Each is settled in the
specification as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A PIM of three terms with eight lanes reaches the floor at the fourth
       term, and the plan ended the solve without a commit, so the branch is
       never cancelled.
     - serious
     - A floor after at least one accepted term commits the accepted terms
       and marks the other lanes unused (block specification 6.6).
     - ``workload``
   * - S2
     - A new bulk delay switches apart from the weights fitted to it, so the
       estimate is misaligned until the next strobe.
     - serious
     - The delay belongs to the weight set and switches on the same strobe.
       The history count holds the estimate at zero until the window has
       refilled at the new delay.
     - ``switching``
   * - S3
     - A second solve writes the shadow sets while the first commit is still
       pending, so a strobe activates a mixture.
     - serious
     - A start is refused while any commit is pending.
     - ``solve_edge``, ``cfg``
   * - S4
     - After a core reset in mid-packet the parser takes payload as a header,
       and ``cfg_out_tvalid`` falls before its handshake.
     - serious
     - The fabric side discards the rest of an open command packet, holds an
       offered response beat and closes a cut response with an error beat
       (interface specification 5.2).
     - ``resets``
   * - S5
     - A re-enabled branch subtracts PIM computed from samples taken before
       its shutdown.
     - serious
     - The estimate entry is zero while the branch is disabled, and the
       history count holds it at zero until the window holds only samples
       received since the enable.
     - ``switching``

3. Changes after the review
===========================

Two later changes depart from the plan. Each was worked through in the same
way, and the table below gives the case that forced it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - At 8 lanes the block synthesized to 122,053 cells and placed 132,347
       before the clock tree, far over the planned 85,000 and over the
       size that one sign-off run fits on the machine.
     - serious
     - ``LANES`` = 3 (lowest accepted value, nearest 85,000 placed cells).
       The lanes stand two in the west column and one east of the inside
       corner, which keeps both legs near 62%.
     - runs 1 and 3 (runs/); every bench case at three lanes
   * - C2
     - A hand-built trunk with one tap a leg left the gated branches
       unbalanced (368 ps spread, setup -205 ps).
     - serious
     - The clock tree is the tool's balanced tree from the ``clk_core`` pin
       below the inside corner, whose root buffer feeds both legs; each SRAM
       hangs behind its own clock gate on the register tree.
     - run 3 (runs/); clock report

4. Release 1.1 review
=====================

The plan of the release 1.1 ECO (saturation counters) was reviewed in the
same way against the requirements and the released RTL and documents. The
table below lists the faults shown, with the fix and the test or run of the
ECO that covers each. Runs of the ECO's bench are named by their ``+test``
argument and use the patched copies of the RTL, testbench and model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read of 0x018 gets its status from the parser's read range check,
       whose block ended at 0x017, so it answers ADDRESS whatever the
       register file does. A read of 0x014 with N = 8 also answers ADDRESS.
     - serious
     - The parser's range check is the fourth decode edit. The block from
       0x010 ends at 0x01B (interface specification, section 3.2).
     - ``counters``: single reads of 0x018 to 0x01B, 0x010 with N = 12 and
       0x014 with N = 8 answer OK, 0x010 with N = 13 and 0x01C answer
       ADDRESS; the equivalence proof of the ECO's netlist with the
       synthesized patched RTL
   * - E2
     - A clipped sample followed by 100 cycles without RX valid stays in the
       gated difference stage. An ungated flag pipeline counts it in every
       cycle, one shifted only by new samples holds it back.
     - serious
     - The flag carries the difference stage's valid, each stage is gated by
       the valid before it, valids have a reset, and a counter counts flag
       and valid only.
     - ``counters``: a clipped sample followed by a gap reads 1, and the
       last clipped sample before traffic stops is counted once
   * - E3
     - With the counters' gate enabled by an event or a clear only, a
       three-cycle core reset never reaches the counters, which keep their
       counts (or scan data).
     - serious
     - The counters' gate is also enabled by the core reset.
     - ``counters``: non-zero counters read zero after a three-cycle core
       reset in mid-traffic; four-state check on the ECO's RTL and routed
       netlist reads them after the core reset
   * - E4
     - The bench's expected responses come from the model, which answers
       ADDRESS for 0x018, so a hand-edited case would fail the generator's
       check.
     - minor
     - The ECO's patches cover the model, and its cases are generated by
       the patched model.
     - ``tests/test_eco_cases.py``: the patched generator reproduces the
       committed ECO cases, and the release model does not
   * - E5
     - Holding all 16 chains within one flop of each other pulls every chain
       across the inside corner to the counters; unchained flops fail the
       scan check's list.
     - minor
     - Each new flop joins the chain whose core-clock flop lies nearest, at
       most 11 a chain, within the floorplan check's spread.
     - ``make eco-check-floorplan`` (chain lengths and unchained flops) and
       ``make eco-scan-sim`` on the ECO's routed block

5. Release 1.2 review
=====================

The plan of the release 1.2 ECO (power recovery and the counters' clock)
was reviewed in the same way against the requirements, the block and
interface specifications and the RTL of the residual tap, the de-rotator
and the capture. The table below lists the faults shown, with the fix and
the test or run of the ECO that covers each. Runs of the ECO's bench are
named by their ``+test`` argument and use the twice-patched copies of the
RTL, testbench and model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tap enable is registered once (``tap_open``) and ANDed with
       ``sample_valid``, so a compare of the captured branch folded into that
       enable is one sample late against every branch register inside the
       block. With the
       interleave 0, 1, 2, 3 and a solve on branch 2, only branch-3
       residuals enter the de-rotator, the residual capture never completes
       and every later start answers BUSY.
     - serious
     - The tap enable is the capture-state decode alone, and the compare
       takes the input register's own branch (``sample_branch``) beside
       ``sample_valid`` and ``tap_open`` (block specification 6.2).
     - ``solve_branches``: solves on branches 0 to 3 with RX 40 cycles
       behind TX, then 3 to 0 with RX 43 cycles behind, each completing
       and committing; ``tests/test_recovery_cases.py`` shows the case
       failing with a late branch compare
   * - P2
     - In release 1.1 (run 17) the counters arrive at most 25 ps after the
       latest release register, yet the largest register skew is 72.9 ps,
       so release registers moved too, and the port-skew rise involves
       release registers only. Moving the counters alone fixes neither, and
       taking their gate off its feed net changes a second release clock
       net.
     - serious
     - Per-register arrivals at SS of releases 1.0 and 1.1 are measured by
       group first. Each new branch gets its own buffer on the tree, the
       counters' arrival is set against every register that they exchange
       data with, and the clock nets that the measurement names may be
       rerouted, which the bound on rerouted nets counts (block
       specification 11).
     - Clock report of releases 1.0, 1.1 and 1.2 by register group
       (counters, their neighbours, port registers) in *Runs 18 and 19:
       power recovery ECO*; the ECO's sign-off goals on register and port skew
   * - P3
     - An earlier counter clock costs hold on the paths that the counters
       launch (read multiplexer, scan hop from the last counter flop) and
       setup on those that they capture (flag stage, clear strobes). None is
       on a new or touched net, so a repair held to those nets leaves a
       hold failure on the scan hop in shift mode.
     - serious
     - The repair covers the fan-in and fan-out of every flop and gate
       whose clock moves, scan hops included, in both modes.
     - Repair scope and the setup at SS and hold at FF of those paths in
       both modes, before and after, in *Runs 18 and 19: power recovery ECO*
   * - P4
     - The difference register behind ``res_data`` loads in every valid slot
       of every branch, and stage 1 of ``u_derot`` (four 22-bit sums and the
       quadrant select) is combinational ahead of its gated registers, so
       it switches in every slot whatever the tap does.
     - minor
     - The de-rotator's operands are held at zero while no tapped sample is
       in the difference register (block specification 6.2), on every
       path into the de-rotator.
     - Toggle rate of ``u_derot`` at full load before and after in
       *Runs 18 and 19: power recovery ECO*
   * - P5
     - With B = 511 the residual capture completes last, about 23 cycles
       after its last sample was on the port, and about five more samples
       of the branch pass the tap before it closes. The de-rotator's gates
       open for up to ``LAT_CORDIC`` + 4 cycles after the capture, so a
       check that they stay shut outside a capture fails on every such
       solve.
     - minor
     - The drain is part of the specification (block specification 6.8),
       and the four-state check allows it.
     - Four-state check of the ECO on the RTL and the routed netlist
       (``make recovery-xcheck``, ``make recovery-xcheck-netlist``): the
       tap's and de-rotator's gates stay shut outside a capture and its
       drain; ``tests/test_recovery_xcheck.py`` shows it failing on release
       1.1's RTL

6. Release 2.0 review
=====================

The plan of release 2.0 (release 1.2's function rebuilt from the RTL, with
spare cells) was reviewed in the same way against the requirements, the
floorplan and size sections of the block specification, the floorplan and
check scripts, the run record of release 1.2 and the SRAM abstracts. The
plan was first written as a derivative in an outline 10% smaller. The table
below lists the faults shown, with the fix and the test or run of the
re-spin that covers each. Its numbers S1 to S4 belong to this review and
are apart from those of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A 10% smaller outline (299.2 x 149.6 um, an L core of 27,920 um2)
       puts release 1.0's cells and macros with the ECOs' logic and the
       spares at 70%, where the outline is fixed at 62% and the floorplan
       check fails above 64%.
     - serious
     - The re-spin keeps the outline, pins and grid of release 1.0, at
       about 62.9% starting utilization with the spares, and plans no area
       recovery (block specification 12.2).
     - The floorplan and scan check's utilization item on the re-spin's
       placed block (``make respin-check-floorplan``); the abstract
       compared with release 1.0's (``make respin-abstract``)
     - 62.8% with the spares on the layouts of runs 24 to 26, pass. The
       abstract of run 24's layout blocked 70.7 um2 where release 1.0's is
       open; with the edge keep-outs and routing ECO of run 25 it equals
       release 1.0's byte for byte (``make respin-abstract``, strict), and
       ``flow/abstract.py`` is seen to fail on a 4 nm overhang
       (``tests/test_abstract_obstructions.py``)
   * - S2
     - About 45 spare flops with tied clock pins are unclocked registers,
       which the flow gate rejects and which keep the setup check that
       sign-off timing needs from being clean.
     - serious
     - Spare flops and clock gates hang on ``clk_core`` before the clock
       tree, with D, SI, SE and ENA tied low, off the chains and counted
       apart (block specification 12.3).
     - The flow gate and the floorplan and scan check pass on the re-spin
       (``make respin-flow-gate``, ``make respin-check-floorplan``); the
       check's spares item is seen to fail once on a spare left unclocked
       (``tests/test_check_floorplan.py``) and once on a spare stitched
       into a chain
     - Flow gate and floorplan and scan check (9 of 9 items) pass on the
       layouts of runs 24 and 25, whose spares are clocked by a tree of their own
       built after the core tree; the spares item failed on the
       unclocked, chained and loaded spares of the tests
   * - S3
     - A re-spin value written into a shared script (the floorplan plan or
       the synthesis script) changes release 1.0's final DEF, so ``make
       eco`` and ``make recovery`` rebuild on a different block and none of
       the three released MD5 sums holds.
     - serious
     - Every re-spin value comes from a variable that the re-spin's own
       targets set, with release 1.0's value as its default, and CI
       compares the three final DEF MD5 sums on every landing.
     - CI's comparison of the three final DEF MD5 sums (``make
       released-md5``), seen to fail once on a changed DEF
       (``tests/test_released.py``)
     - The three sums held after the re-spin's changes; the comparison
       failed on a copy with one line of release 1.2's DEF changed (run
       record of release 2.0, section 1)
   * - S4
     - ``u_nco.u_delay_gate``, the first use that the plan named, clocks 19
       stages of 16 bits that carry all four slots in turn, so gating it in
       disabled slots needs about 19 gates and 19 enable flops, where an
       island holds one of each.
     - serious
     - The first metal-only change takes ``u_bulk.u_gate_input``,
       qualified by the slot enable on the D pin of ``u_bulk.valid_1`` and
       by the strobe, and the island's mix and pitch are derived from it.
       A gate that needs one gate per stage is an RTL change (block
       specification 12.4 and 12.5).
     - The plan of release 2.1, with its own review, when release 2.0
       lands; the derivation of the mix in block specification 12.5
     - Release 2.1 gates ``u_bulk.u_gate_input`` with nine spares of two
       islands (section 7); its enable misses setup at SS, which no
       metal-only change can mend (block specification 13.4)

7. Release 2.1 review
=====================

The plan of release 2.1 (the first metal-only change, on the spares of
release 2.0) was reviewed against the requirements, the block
specification's section 12, the RTL of the TX input stage and the strobe
logic, the spare and clock-tree scripts, the floorplan and scan check, the
scan shift check and the run records of releases 1.2 and 2.0, with cases
worked through them. The table below lists the faults shown, with the fix
and the test or run that covers each. Its numbers M1 to M5 belong to this
review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - With branches 0 and 1 on and a sample in every slot, a strobe makes
       ``strobe_seen`` and its delayed copy high in the next two slots, so
       the input register loads the disabled branches' samples there and
       at every reset edge. A check that it holds in every disabled slot
       fails on the correct change as on one without the strobe terms.
     - serious
     - The specification states that the register loads for accepted
       samples, in the two cycles after each strobe and in reset, and is
       read only under ``valid_1`` (block specification 13.1). The check
       holds the register in disabled or invalid slots outside those
       cycles, and the four copies equal to release 2.0's in every cycle.
     - The four-state bench check of release 2.1 (``eco/metal/tb.patch``,
       ``make metal-xcheck``), run by ``tests/test_metal_bench.py`` on the
       thrice-patched RTL, on release 2.0's RTL and on the change without
       the strobe terms
     - Passes on the thrice-patched RTL (register held in 83,871 slots, 22
       of them within 8 cycles of a core reset, copies equal in 129,302
       cycles) and on the routed netlist without the internal probes; fails
       on release 2.0's RTL (register loaded in 43,303 slots) and without
       the strobe terms (copies differ in 112 cycles)
   * - M2
     - After the change the used flop is on a chain and the used gates'
       outputs are loaded, so the floorplan and scan check and the scan
       shift check fail by design.
     - serious
     - The ECO writes the list of used spares with their connections and
       the flop's chain place, and both checks hold the listed spares to it
       and every other spare to release 2.0's rule (``--used-spares``).
     - ``make metal-check-floorplan`` and ``make metal-scan-sim``; the tests
       in ``tests/test_check_floorplan.py`` and ``tests/test_scan.py``
     - Both checks pass on the release 2.1 block (9 of 9 items; 19,049
       flops shifted, the spare flop at position 109 of chain 12); they fail
       on an unlisted spare chained or loaded and on a listed spare left
       unconnected
   * - M3
     - Release 2.0 keeps ``dont_touch`` on every combinational spare and
       tie net, so the edit is refused before any wire changes.
     - minor
     - The ECO clears ``dont_touch`` on exactly the cells and nets that it
       edits and sets it again after them (``eco/metal/metal.tcl``).
     - The ECO stage's log, and a query of the final database
     - The log names the eight cells and four tie nets cleared; in the
       final database all 782 combinational spares and the four tie nets
       carry ``dont_touch`` again (run record of release 2.1, section 2)
   * - M4
     - About 15 nets are touched, but the detailed router can rip up and
       reroute an untouched neighbour where a pin has no access point, so
       a bound of the touched nets alone fails.
     - minor
     - The bound of 40 is the 20 touched nets and as many again, derived
       before the whole run (block specification 13.5).
     - The sign-off goal ``nets_rerouted`` and the comparison of the final
       DEF with release 2.0's (``scripts/routing_changes.py``)
     - 21 nets changed against release 2.0: the 20 touched and one
       neighbour (run record of release 2.1, section 3)
   * - M5
     - CI took 38 minutes at ``THREADS=4`` before the spares' own tree and
       the edge routing ECO, and release 2.1 can only start once release
       2.0 has routed.
     - minor
     - Release 2.1 runs in CI as the second step of the re-spin chain, and
       the README gives CI's measured time.
     - CI's own time on a landed commit
     - CI took 3,535 s at the default ``THREADS=8`` on the landing of
       2feb771, before release 2.1. With release 2.1, ``make ci`` from a
       fresh clone of c7cabb4 took 77 minutes at ``THREADS=8`` (run 29),
       over the planned 50


8. Release 3.0 review
=====================

The change of release 3.0 (the configuration crossing and residual capture
repairs, block specification section 14) was reviewed against the
requirements, the interface specification's sections 3 and 5, the block
specification's sections 2.2, 4.7, 6.2, 6.8 and 7.2, the RTL patch, the
constraints and the crossing entries, with cases worked cycle by cycle
through a stress bench of ``pimc_cfg``: random resets of either domain,
overlapping and back to back, at random clock phases, with synchronizer
models whose inputs are delayed up to the 678 ps crossing bound. The table
below lists the faults shown, with the fix and the test or run that covers
each. Its numbers R1 to R5 belong to this review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - In the first form of the change a core reset emptied the command
       FIFO once the fabric side was held. A core reset of three core
       cycles ends before ``cfg_in_tready`` falls, so a packet sent in the
       first fabric cycle after both domains are out of reset was taken and
       then thrown away, against interface section 5.2.
     - serious
     - A core reset no longer resets the command FIFO or the fabric's
       packet state. Each word carries a packet start flag; the parser
       drops the words that it sees during the core reset, one core cycle
       late, and after the reset the words up to the next start flag
       (block specification 7.2).
     - The bench test ``crossings`` (its core reset rounds with P2 in the
       first cycle), the locked case ``counters`` and the stress bench
       (``make cfg-stress``, run ``first_cycle``)
     - Pass on release 3.0's RTL; the first form failed 2 of 46 rounds of
       the bench test and the case ``counters``
   * - R2
     - A short core reset let the fabric side end its hold before the core
       half's emptied response write pointer had reached it, so that it
       read up to 31 stale response beats again when both crossing paths
       stood near the 678 ps bound.
     - serious
     - The fabric half of the response FIFO stays held until the core
       half's pointer reset has ended and returned through
       ``u_cfg.u_response_held_sync``.
     - The stress bench's run ``short_core``: short core resets at every
       clock phase with both synchronizers' inputs delayed by 678 ps
     - 400 rounds pass; the same run fails with the hold taken out
       (``tests/test_cfg_stress.py``)
   * - R3
     - With two core resets 9 to 13 ns apart, the acknowledge of the first
       ended the request of the second, so the parser popped a header in
       the dip of the fabric side's hold, was reset again and then dropped
       the packet's data word.
     - serious
     - The request lasts 24 core cycles after the core reset, longer than
       the round trip of its indication, and the core side then stays in
       reset while the acknowledge is high.
     - The stress bench's runs ``core_twice`` and ``first_cycle``
     - Both pass; ``first_cycle`` fails with a guard of 0 cycles, while
       ``core_twice`` passes it too, because its host waits for the
       acknowledge (``tests/test_cfg_stress.py``)
   * - R4
     - The comment on the clock crossings in the shared SDC said that the
       fabric side takes the reset indication through ``pimc_sync``, which
       is false for releases 1.0 to 2.1, and left out the acknowledge.
     - minor
     - The comment names the reset synchronizers and the handshake's
       levels, which every release has.
     - Reading of ``constraints/pimc_func.sdc``
     - Done
   * - R5
     - The sign-off configuration said that its reset entry lists the only
       registers a reset reaches in the other domain, and the open items
       named bench tests that do not exist.
     - minor
     - The entry lists the reset synchronizer stages and the first stages
       of the handshake's two synchronizers, and the open items name the
       tests ``fabric_reset_parse``, ``core_reset_host`` and
       ``capture_enable``.
     - The crossings check of ``pimc-repair``
     - Passed (section on release 3.0 in the run record)

The review found no fault in the residual capture repair. It checked by
hand that the index is kept through a disable, that the flag of an entry
follows the pairing rule of section 2.2, that every valid of the pipeline
is reset by a core reset and that a solve with B = 0 after a core reset
starts exactly at m0, and the bench test ``capture_enable`` passes its
forms. The stated fall of ``cfg_in_tready`` after the second or third
``clk_fabric`` edge held in every round of the stress bench, with and
without delays. The netlists and test mode followed by a core reset alone
were not examined.
