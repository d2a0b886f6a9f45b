.. ===========================================================================
.. 12_eco.rst    Release 1.1: saturation counters by functional ECO
.. ===========================================================================

=====================================================
Runs 15 to 17: saturation counters by functional ECO
=====================================================

1. Change
=========

Release 1.1 adds the four saturation counters SAT_COUNT[b] at 0x018 + b
(interface specification, sections 3.2, 4.1, 4.2, 5 and 6; block
specification, section 4.7) to the routed database of release 1.0, whose
RTL, constraints and layout scripts stay as they are. ``make final`` still
rebuilds the release's final DEF with MD5 aa80dbbc1d37dcf27db8ebea57149f15.

The RTL change is ``eco/rtl.patch``: a flag register beside the RX
difference register, the counters with their event stage
(``pimc_sat_counters``), the clear strobes in the bus stage, and four
decode edits (write decode, read kind, the ADDRESS error by way of a new
kind, and the parser's read range ending at 0x01B). ``eco/model.patch`` and
``eco/tb.patch`` change the reference model and the four-state check.
``make eco-sources`` applies all three to copies under ``build/eco``, and
the cases ``counters`` and ``workload_clipped`` come from the patched
generator.

2. ECO stage
============

``make eco`` runs the steps below. Each step of ``eco/eco.tcl`` saves a
database (``eco_1_insert``, ``eco_2_route``, ``eco_3_repair``,
``eco_4_fill``).

1. The whole patched RTL is synthesized by the release's own script
   (``build/eco/synth/pimc.v``, 13 s). This is the reference of the
   equivalence proofs, and it names the new registers.
2. The ECO logic is synthesized alone (``eco/pimc_eco.sv`` with the patched
   ``pimc_sat_counters``, ``eco/synth.tcl``), at three quarters of the
   clock period to leave room for the wire of leftover sites: 505 cells,
   73 of them flops. ``eco/patch.py`` turns the netlist into a cell list
   with the reference's register names.
3. ``eco/eco.tcl`` reads the release's routed database, removes the fill
   and locks every release cell. It finds the taps by register name (the
   QN pins of the RX pair registers, the difference valid and branch, the
   parser's address, end address, state, opcode, count and ``tlast``, the
   register file's request and read kinds, indices and the bus stage's
   next valid), the core reset at the buffer of its tree nearest the
   register file, and a clock leaf of the register file. It moves the D
   pins of the edited registers (``request_kind`` and ``read_kind`` bits 0
   and 4, ``local_value[15:0]`` and parser ``status[1]``) to the new logic,
   whose inputs take the release nets.
4. The new cells start at the mean of the pins they share nets with. The
   flag's fan-in stays beside the RX difference register. Cells on a
   release net stay beside it. The rest is drawn towards the emptiest
   20 um window near the register file, at (150, 10) um with 223 um2
   free. The counters' gate takes the clock three tree levels above the
   register file's leaf and drives its 64 flops through four leaf buffers.
5. The new flops are scan flops and join the chain whose core-clock flop
   lies nearest, with no chain more than 11 flops longer than the shortest
   (chains 5, 6 and 9 to 14). Each run of new flops takes its scan input
   through a buffer beside its anchor.
6. The router's edit session places, routes and extracts the changes.
   Routed repair then runs with every release cell and every untouched
   release net held by dont_touch, with a setup margin of 10 ps on the new
   paths, and the router's markers are mended. Fill is laid again, and the
   release's final stage (``flow/final.tcl``) writes the checks and the DEF.

The stage takes about 2 minutes on 8 threads. Its log gives:

::

    eco: 505 cells, 73 flops
    eco: register file side drawn to (150.0, 10.0) um, 223 um2 free around it
    eco: u_cfg.u_registers.u_sat_counters.u_count_gate.u_icg drives 64 clock pins through 4 leaf buffers
    eco: 73 flops stitched into chains 5 6 9 10 11 12 13 14
    eco: 668 nets touched
    eco: routed overflow 0.0 edges 0 violations 0 setup -214.5 hold -5.2
    eco: 529 cells added, 69.1 um2

The new cells lie as the picture ``pimc_eco.png`` shows (``make
eco-picture``, window from x = 70 to 200 um, y = 0 to 78 um): the counters
south of the register file, the flag logic beside the RX difference
register at the top left, and single edit cells beside the register file
and the parser.

3. What failed on the way
=========================

The configuration ``signoff/pimc_eco.toml`` passed ``signoff validate``
and one early run on the placed ECO (``--early`` on ``eco_1_insert.def``:
lock, placement, exceptions, constrained and sdc passed) before the ECO was
complete. The ECO was then judged at the flow gate (``make
eco-flow-gate``) and by sign-off subsets until it passed, then by whole
sign-off runs. The equivalence proof with the synthesized patched RTL
decided every point of the unchanged logic; the one register that it
failed differed in fact, as the table shows.

===============================================  ===============================================
Seen                                             Cause and fix
===============================================  ===============================================
Flow gate: unconstrained endpoint                The cell list lost the flag register, whose
``event_flag/D``                                 name has no escape; ``patch.py`` now fails on
                                                 any statement it cannot read
Flow gate: a ring of wire on one rerouted net    The router's markers are mended after repair
Frozen check: release cell moved by 0.108 um     Release cells were locked only around the
                                                 first legalization; now through every step
Flow gate: setup -585 ps into the counters       The ECO logic was strewn over 27 um of full
                                                 rows; synthesized at 3/4 of the period and
                                                 drawn to a free window, -80 ps before repair,
                                                 met after
Equivalence: ``u_cfg.u_parser.status[1]``        The edit cleared ADDRESS in DECODE for any
differs from the reference                       state; it now repeats the parser's header
                                                 condition (opcode, count, ``tlast``)
Clock skew of 141 ps at SS (flow extraction)     The gates hung on the leaf; three levels up
Run 15: clock slew 113.6 ps at TT on 64 pins     The gate drove 64 flops; four leaf buffers
(limit 60 ps)
Flow gate: setup -35.7 ps at ``local_value[0]``  The edit gates and the first cells behind the
                                                 taps were drawn to the counters, lengthening
                                                 release nets; they now stay beside them
Floorplan check: chain lengths 1185 to 1197      The chain room counted from 1186, not from
                                                 the shortest chain (1185)
Flow gate: setup -37.8 ps in lane 2              A chain anchor in lane 2 fed the first new
                                                 flop over a long wire; a scan buffer now sits
                                                 beside each anchor
===============================================  ===============================================

Run 15, the first whole sign-off run of the ECO (commit b0e0554), passed 29
checks and failed one:

::

    FAIL  clocks       14 of 16 items passed, 712 s
            fail slew/func/TT: 113.59 ps (at most 60), u_cfg.u_registers.u_sat_counters.g_count[3].value[0]$_SDFFE_PP0P_/CLK; 64 of 19057 pins over

Run 16 (commit de5b70b, with the leaf buffers) ended in SIGNOFF PASS with
30 checks passed and recorded the ECO's figures in ``runs/signoff.csv``.
The chain spread and the scan buffers came after it, and a subset of
sign-off (slack, clocks, electrical, frozen, routing) passed on that
layout before run 17.

4. Release run
==============

Run 17 was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from
a clean checkout of 8a1d1e6, with ``build/`` a new link to an empty folder.
It built release 1.0 from the RTL, ran its sign-off and own scripts, then
built the ECO on it and ran the ECO's sign-off and own scripts.

It took 62 minutes. The release's final DEF had the MD5 sum of release 1.0
and the ECO's 5a222c35a41fc572cff96cf022a1ab6f, equal to the layout of the
sign-off subset before the run. The last lines of the ECO's sign-off run
were:

::

    PASS  frozen       5 of 5 items passed, 340 s
    PASS  slack        45 of 45 items passed, 434 s
    PASS  clocks       16 of 16 items passed, 859 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  rtl          7 of 7 items passed, 1172 s
            note: not a full proof: 1044 of 57994 compare points rest on 20000 random cycles
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc-eco: 31 passed; not applicable: antenna, levels, faults

Release 1.0 gave ``SIGNOFF PASS pimc: 30 passed`` in the same command,
with the figures of run 14. The own scripts on the ECO's block gave:

::

    checked 70645 core and 11768 fabric cycles after reset        (make eco-xcheck, and eco-xcheck-netlist)
    scan shift: 16 chains, 19048 flops, lengths 1185 to 1196, inverted chains 3, 1452 shifts
    Verdict: EQUIVALENT (exit 0) ...                              (routed netlist against the patched RTL)
    gated flops         18696    98.11 %   target >= 90 %
    SLVT cells          11599    12.24 %   target <= 25 %
    power workload_clipped cells   84.180 mW  macros  12.880 mW  unannotated pins  0.00%
    power partial   cells   30.367 mW  macros   3.351 mW  unannotated pins  0.00%
    power idle      cells    5.023 mW  macros   1.289 mW  unannotated pins  0.00%
    PASS scan_chains: 16 chains of 1185 to 1196 flops, 19048 of 19056 flops chained, 8 listed off the chains
    pin-access PASS  build/eco/views/pimc.lef: 90 nets (35 RX in, 35 RX out), 0 unrouted, ...

5. Figures
==========

The figures of the release (run 14) and of the ECO (run 17) are given
below. Slack and skew are sign-off's; the power figures are the own
script's, at TT over the full-load window.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup slack at SS               +11.7 ps        +6.1 ps
Hold slack at FF                +7.0 ps         +7.0 ps
Hold slack at SS                +23.0 ps        +23.0 ps
Placed cells                    94,210          94,739
Cell area (sign-off count)      15,069 um2      15,138 um2
Cells added, moved, removed     -               529, 0, 0
Nets rerouted                   -               746
Wire length                     704,300 um      711,650 um
Largest register skew           29.9 ps         72.9 ps
Port skew                       18.5 ps         39.4 ps
Static IR drop, VDD and VSS     1.66%, 1.54%    1.66%, 1.54%
Power check (full-load window)  127.89 mW       128.03 mW
Cell power, full load (own)     84.04 mW        84.18 mW
Idle and partial of full (own)  5.89%, 35.99%   5.97%, 36.07%
SLVT share, gated flops (own)   12.25%, 98.12%  12.24%, 98.11%
==============================  ==============  ==============

The power check of release 1.1 ran on ``workload_clipped``; the release's
on ``workload``.

The worst paths by group are given below from ``make eco-paths``, which
times both routed blocks with the flow's extraction. The counters and the
flag are new.

=============  ===================  ===========  ===========
Group          Check                Release      ECO
=============  ===================  ===========  ===========
Counters       setup at SS          -            +6.2 ps
Counters       hold at FF           -            +21.5 ps
Flag           setup at SS          -            +8.0 ps
Flag           hold at FF           -            +55.4 ps
Read value     setup at SS          +61.5 ps     +30.2 ps
Read value     hold at FF           +30.2 ps     +29.5 ps
Decode         setup at SS          +68.0 ps     +48.3 ps
RX difference  setup at SS          +51.1 ps     +44.2 ps
RX difference  hold at FF           +17.6 ps     +11.4 ps
RX output      setup at SS          +122.8 ps    +109.4 ps
RX output      hold at FF           +28.4 ps     +31.6 ps
=============  ===================  ===========  ===========

The taps add one load to each bit of the RX pair registers, which costs
the difference register 6.9 ps of setup and 6.2 ps of hold at the worst
bit. The repair reached its 10 ps margin on no new path but met every one.

6. Bound on nets rerouted
=========================

The edit touches 668 nets: the nets of the new cells and the release nets
that gain or lose a pin (taps, the edited D nets, scan links, the clock,
reset and scan-enable nets that feed new cells). The incremental router
also rips up neighbours where it adds congestion. With these touched nets
counted once and up to two neighbours rerouted for each, the bound is three
times the touched nets, about 2,000, which the configuration sets as the
goal ``nets_rerouted`` at most 2,000. The runs rerouted 897 (run 15) and
746 (run 17) nets.

7. Not run or not judged
========================

The counters' clock branch arrives later than the release's registers
(``make eco-clock-report``: 299 ps late at SS against 274 ps for the
latest release register), so the largest register skew that sign-off
reports rises from 29.9 ps to 72.9 ps. The port skew rises from 18.5 ps
to 39.4 ps because of the counters themselves, not of the release's
registers. The sign-off clock check of release 1.1 in run 19 reads it in
shift mode at SS, where the counter flops are among the 3,542 port
registers, at ``g_count[2].value[2]``, whose clock arrives at 275.0 ps
against a mean of 235.7 ps. This corrects an earlier version of this
record, which put the rise down to the load of the new gates on a trunk
net of the tree without a measurement. The release registers that moved
are measured by group in the run record *Runs 18 and 19: power recovery
ECO*, section 7 (up to 14 ps, on leaves 138 to 142 and under the register
file's gates). The clock check, which holds the registers at the ports
near their mean arrival, passes, and no path fails. The mutant check of the ECO
draws in the modules that the ECO changes or adds, most of whose lines are
the release's. Its four survivors change no output: two only open a clock
gate, which the four-state check catches (``tests/test_eco_xcheck.py``
shows it failing on each), and two, mutants 20 and 106, leave every output
as it was. ``make eco-mutant-proofs`` proves this for mutant 20, and mutant
106 rests on the reasoning of section 8, because its proof is undecided. The rtl
check and the DRC deck have the limits of release 1.0.

8. Mutants 20 and 106
=====================

The two mutants are listed below as the sign-off run's mutant table gives
them, on the patched RTL.

======  =================================  =================================================
Mutant  Place                              Change
======  =================================  =================================================
20      ``pimc_cfg_registers.sv``, 348     ``request_kind[1]`` stuck at 1 in
                                           ``request_kind == ENABLE`` (``enable_write``)
106     ``pimc_cfg_parser.sv``, 222        ``write_wait`` stuck at 0 in ``write_wait <= 1'b1``
======  =================================  =================================================

Mutant 20 makes ``enable_write`` follow ``UNMAPPED`` (0) as well as
``ENABLE`` (2), since the two kinds differ only in bit 1. A write is issued
only with ``request_checked`` set, which the register file sets only when a
request is answered with status OK, and ``UNMAPPED`` always answers
ADDRESS. The kind can change only on a new request or a core reset. A core reset
clears ``request_checked`` in the same edge, and the parser asks only while
``write_idle`` is high, that is while ``request_valid`` is low.
Because ``request_checked`` is never set without ``request_valid``, no new
kind arrives between the check and the issue. An issued request therefore
never has kind ``UNMAPPED``, and ``enable_write`` is unchanged.

Mutant 106 leaves ``write_wait`` at 0. In the original it is 1 only in the
cycle after a write request, and in that cycle the register file already
holds ``request_valid``, so ``write_idle`` is low and the parser cannot ask
again. The answer comes in the same cycle, which consumes the word and
clears ``write_wait``, and the next word is in the beat register two cycles
later at the earliest. The flag matters only when the core reset clears
``request_valid`` in that cycle while the parser, whose reset is
registered one cycle later, is still in ``WRITE``. The mutated parser then
asks again, and a reset of one cycle lets the register file take the
request. The core reset synchronizer holds its output for at least two
edges, so the register file is still in reset when the request comes, and
the parser is reset in the next cycle. The block specification (section
7.2, Resets) also requires every reset to last three cycles.
``write_wait`` has no other reader than ``write_request``, so the two
parsers are otherwise alike.

The proofs run on the parser and the register file together, as the
configuration unit joins them, because each mutant is masked only by the
other module's handshake. The parser's reset is a register of the core
reset ORed with a free input that stands for the fabric side. Each patch in
``eco/mutants`` changes one statement of a copy of the patched sources.
``make eco-mutant-proofs`` synthesizes the mutated pair, proves the netlist
equal to the mutated RTL, and compares it with the original pair from a
reset of two cycles, with every register free and ``scan_en`` held low.
Where the equivalence checker finds a difference, the formal tool proves a
miter of both pairs with every output asserted equal after the first reset
and every core reset held for at least two edges (prove mode, signal
correspondence and PDR, clock gates as latches). Only a completed proof
passes.

``make eco-mutant-proofs THREADS=4`` was run on mutants 20 and 106 (31
minutes, make exit 2 because 106 was not proved), and ``make
eco-mutant-proofs ECO_MUTANTS=control THREADS=4`` once on a control mutant,
which forces bit 2 of ``request_kind`` to 1 so that no ENABLE write takes
effect (4.6 minutes, make exit 2, as it must). The results are given below.

=======  ========================================  ==========================================
Mutant   Equivalence checker                       Formal tool
=======  ========================================  ==========================================
20       EQUIVALENT (exit 0)                       not run
106      NOT-EQUIVALENT (exit 1): a core reset of  undecided: killed at the 1,800 s time-out,
         one edge, ``observed[133]`` differs       PDR at frame 88 after 1,298 s
control  NOT-EQUIVALENT (exit 1)                   FAIL, assertion fails at step 21 (exit 2)
=======  ========================================  ==========================================

Mutant 20 therefore stands on the proof. Mutant 106 stands on the reasoning
above alone, and the target fails on it. The checker named the mutated
parser's ``write_wait`` register as the cause, and its trace holds
``core_reset`` high for a single edge after the first reset, which it
cannot exclude because it takes no assumption on inputs after the reset.
A trial with the block's reset synchronizer in front of both pairs, and no
reset assumption, was inconclusive too (exit 2, no relation found in 738
s), so it was not kept. A decided proof of 106 needs a stronger invariant
(register correspondence of the two pairs) than either tool found.

These targets run outside ``make ci`` and build no layout, so the final DEF
MD5 sums of releases 1.0 and 1.1 are unchanged.
