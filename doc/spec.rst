.. ===========================================================================
.. spec.rst    PIM canceller block specification
.. ===========================================================================

=====================================
Gangjin-PIMC block specification
=====================================

1. Design
=========

The block ``pimc`` removes passive intermodulation (PIM) from the four receive
branches of a 4T4R radio. The transmit (TX) samples of all four branches arrive
interleaved on one port, one sample a cycle, and the received (RX) samples
arrive the same way on a second port. For each branch the block delays the TX
stream by a programmable bulk delay, forms generalized-memory-polynomial terms,
weights and sums them in parallel lanes, rotates the sum to the RX carrier and
subtracts it from the RX sample. A solver captures 128 samples of one branch,
finds the lag, selects terms by orthogonal matching pursuit and computes their
weights, which are switched into all lanes on a slot strobe.

The block is one flat level in ASAP7. The core clock ``clk_core`` runs at
1474.56 MHz (period 678.168 ps) and the fabric clock ``clk_fabric`` at
245.76 MHz. Every sample port carries one sample of 368.64 Msps per branch.

The sizing parameter ``LANES`` sets the number of cancellation lanes and of
lane column memories. It may be set from 3 to 10, and it is 3 in this design
(section 10.2). The
block holds ``7 + LANES`` SRAM macros.

The ports, the configuration packets and the register map are specified in
the companion document *Gangjin-PIMC interface specification*. This document
gives the function, the arithmetic and the physical plan.

2. Units and pipeline
=====================

2.1 Units
---------

The block is made of the units below. Each unit is one module, and the
instance names are fixed for the floorplan and for sign-off.

=====================  ============  ==========================================================
Instance               Module        Function
=====================  ============  ==========================================================
``u_cfg``              pimc_cfg      AXI4-Stream packets, both FIFOs, register file, staging
``u_bulk``             pimc_bulk     TX input register, four 256x64 bulk delays, history count
``u_nco``              pimc_nco      Four phase accumulators and the phase delay line
``u_basis_live``       pimc_basis    Four-branch window of ten samples, envelopes, broadcast
``u_basis_cap``        pimc_capwin   Window of the captured branch, read from the capture memory
``g_lane[i].u_lane``   pimc_lane     Term select, basis, 12 x 14 complex multiply, weight sets
``u_sum``              pimc_sum      Pipelined complex adder tree over the lanes
``u_rot``              pimc_cordic   Rotation of the sum to the RX carrier, gain compensation
``u_rx``               pimc_rx       Estimate rounding and buffer, subtraction, output register
``u_derot``            pimc_cordic   De-rotation of the residual for capture
``u_solver``           pimc_solver   Capture, lag search, OMP, MGS QR, back-substitution
=====================  ============  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``pimc_sram_*``,
``pimc_clock_gate`` and ``pimc_sync``.

2.2 Estimate path latency
-------------------------

Cycles are counted at the ports. A sample is "on the port in cycle t" when it
is sampled by the rising edge that ends cycle t. The estimate path has a fixed
latency ``L_EST`` = 40 cycles, shared between the units as follows. Each figure
is the number of register stages that the unit adds, and the last column gives
the cycle in which the unit's output register holds a TX sample that was on the
port in cycle t.

=====================  ======  ======  =========================================================
Unit                   Cycles  Output  Stages
=====================  ======  ======  =========================================================
``u_bulk``                  5  t + 5   input register, SRAM access, word select, output
``u_basis_live``            5  t + 10  envelope products (4), window shift with broadcast
``g_lane[i].u_lane``        7  t + 17  select, basis parts, rounding, clip, weight parts,
                                       real products, complex sum with term gate
``u_sum``                   3  t + 20  tree input, lane groups, total with saturation
``u_rot``                  18  t + 38  quadrant with iteration 0, iterations 1 to 15 (one a
                                       stage), gain products, gain sum and saturation
``u_rx`` (estimate)         2  t + 40  rounding, estimate buffer write
Total                      40
=====================  ======  ======  =========================================================

The window sideband that the lanes decode their selects from is broadcast in
cycle t + 8, two cycles ahead of the window, and each lane registers its own
copy of it. The NCO phase of the slot is aligned to the ``u_sum`` output.

The estimate of TX sample m of branch b is written into estimate buffer entry
b at the edge that ends cycle ``t_x(m) + L_EST - 1``, where ``t_x(m)`` is the
cycle in which sample m is on the port. The RX sample of branch b that is on
the port in cycle ``t_r`` is corrected with the content of entry b in cycle
``t_r + 1``. It is therefore corrected with the estimate of the latest TX
sample m of that branch with ``t_x(m) <= t_r + 1 - L_EST``. This pairing is
written ``m*(t_r)``.

2.3 RX path latency
-------------------

The RX path has three register stages from the input register to the output
register. The input register sits at the notch pins. The second register, at
the inside corner, holds the sample and the estimate read for its branch tag.
The third holds the saturated difference, and the output register sits at the
notch pins. An RX sample on the port in cycle t appears on ``rx_out_*`` in
cycle t + 4, so the latency from input register to output register is 3
cycles, one under the limit of 4 cycles of the requirements (section Targets).
The spare cycle is held in reserve for closure.

2.4 Smallest lag
----------------

The smallest bulk delay is 4 samples (section 4.1). With a steady interleave
(one sample of each branch every four cycles on both ports), ``L_EST`` = 40
cycles is 10 samples of a branch, so the newest window sample of the estimate
(window lag -1) is at least 4 + 10 samples older than the RX sample that it
corrects, give or take one sample for the phase of the two interleaves. The
smallest PIM delay that the block can cancel is therefore 14 samples (38 ns)
plus the window lag, about 15 samples.

3. Number formats and rounding
==============================

All samples are 16-bit two's complement I and Q, full scale 1.0 (format
Q1.15). Internal values are two's-complement integers whose scale is given by
the weight of their least significant bit (LSB).

The following integer operations are used throughout. Shifts of signed values
are arithmetic, so ``v >>> s`` is ``floor(v / 2^s)``.

==================  ===========================================================
Operation           Definition
==================  ===========================================================
``sat_n(v)``        v clipped to [-2^(n-1), 2^(n-1) - 1]
``usat_n(v)``       v clipped to [0, 2^n - 1]
``rhu(v, s)``       ``(v + 2^(s-1)) >>> s``, round half up
``rta(v, s)``       ``(|v| + 2^(s-1)) >> s`` with the sign of v, round half away from zero
==================  ===========================================================

A complex product ``(a_I + j a_Q)(b_I + j b_Q)`` is
``(a_I b_I - a_Q b_Q) + j (a_I b_Q + a_Q b_I)``, and ``conj(a) b`` is
``(a_I b_I + a_Q b_Q) + j (a_I b_Q - a_Q b_I)``, each computed exactly before
any shift.

4. Estimate path
================

4.1 Bulk delay
--------------

Each branch has one ``fakeram_256x64`` macro that holds 512 TX samples, two to
a word (even sample in bits 31:0, odd sample in bits 63:32). The samples of a
branch are counted from core reset by a 9-bit sample counter that advances on
every valid TX sample of that branch while the branch is enabled. A valid TX
sample of a disabled branch is ignored by the whole estimate path.

The delayed stream is ``y[m] = x[m - D]``, where D is the bulk delay of the
sample's weight set (section 5.2), from 4 to 511 samples. The memory is single
port. The cycle of an even sample reads the word that holds ``x[m - D]`` (or,
for odd D, ``x[m + 1 - D]`` and keeps the high half of the previous word for
``x[m - D]``), and the cycle of an odd sample writes the pair
``{x[m], x[m - 1]}``. Samples older than the memory holds, or not written
since the branch was enabled, are covered by the history count below.

History count. Each branch counts the valid TX samples accepted since it was
last enabled, saturating at 1023. When a switch of weight sets changes the
branch's delay from D to D', the count is first set to ``min(count, D')``. The
estimate of sample m is valid only when the count, including m, is at least
``D + 10``. An invalid estimate is written as zero into the estimate buffer.
Samples from before a shutdown, or from the old delay, therefore never reach
the output.

A switch that changes the delay needs one extra memory access for the first
sample after it. Each branch holds one deferred write and a read bypass for
this, so a switch is exact in normal traffic. The memory has no spare access
when one branch carries a sample in every cycle, so two delay-changing
switches of that branch within about 512 of its samples can give up to two
wrong delayed samples. Normal traffic (one sample of a branch every four
cycles) never meets this limit.

4.2 Window and envelopes
------------------------

Each delayed sample is reduced to 12 bits and its envelopes are formed:

==========  ==============================================================  ======================
Value       Definition                                                      Format
==========  ==============================================================  ======================
``xs_I``    ``sat_12((I + 8) >>> 4)``, likewise ``xs_Q``                    s12, LSB 2^-11
``m2``      ``min(4095, (I^2 + Q^2 + 2^19) >> 20)``                         u12, LSB 2^-10
``m4``      ``min(4095, (m2 * m2 + 512) >> 10)``                            u12, LSB 2^-10
``m6``      ``min(4095, (m4 * m2 + 512) >> 10)``                            u12, LSB 2^-10
==========  ==============================================================  ======================

The window of branch b holds the ten most recent delayed samples of that
branch, position 0 being the newest: ``W[i] = y[m - i]`` for i = 0 to 9, each
as the five values above (60 bits, 600 bits a window). Position i corresponds
to window lag ``i - 1``, from -1 to 8. The windows are not reset. Their content after core reset never reaches
the output, because no estimate is valid until ten samples after an enable.
The window of the current sample is broadcast to every lane.

4.3 Dictionary
--------------

The dictionary has 72 terms. Term c is given by its order index
``p = c / 24`` (``|x|^2``, ``|x|^4``, ``|x|^6`` for p = 0, 1, 2), its lag
``k = (c mod 24) / 3`` (0 to 7) and its envelope alignment
``e = c mod 3`` (0 aligned, 1 leading, 2 lagging), with integer division.

=============  ================================  ===============================
Alignment      Sample position of x              Sample position of the envelope
=============  ================================  ===============================
aligned        ``k + 1``                         ``k + 1``
leading        ``k + 1``                         ``k``
lagging        ``k + 1``                         ``k + 2``
=============  ================================  ===============================

The envelope is m2, m4 or m6 for p = 0, 1, 2. The basis value of term c on a
window is

``b_I = sat_12((xs_I * env + 512) >>> 10)``, ``b_Q = sat_12((xs_Q * env + 512) >>> 10)``

which is s12 with LSB 2^-11.

4.4 Lanes
---------

Each lane holds, for each branch and each of the two weight sets, a term
index (7 bits), a term-in-use bit and a weight (two 14-bit two's-complement
values, LSB 2^-12, format Q2.12). For the sample of branch b with weight set
s, the lane forms the basis value ``bv`` of its term ``term[s][b]`` on the
live window and the exact complex product ``P = bv * w[s][b]`` (27 bits, LSB
2^-23). The product is forced to zero when ``use[s][b]`` is 0.

The select is decoded one cycle ahead from the lane's own copy of the branch
tag, valid and set bit, so that the select itself is a multiplexer on
registered broadcast bits. A lane whose term is not in use holds its operand
registers, because its stage clock gates stay closed.

4.5 Adder tree
--------------

``S = sum over lanes of P`` is exact (31 bits, LSB 2^-23). The rotator input
is ``Sc = sat_24(S >>> 5)`` (LSB 2^-18).

4.6 NCO and rotator
-------------------

The NCO of branch b is a 32-bit phase accumulator that adds the 32-bit step of
branch b in every cycle whose ``tx_branch`` is b, whether or not ``tx_valid``
is set and whether or not the branch is enabled. It starts at zero after core
reset. The phase of TX sample m is the accumulator value before the addition
of the cycle in which m is on the port, and the rotation angle is its upper
16 bits, ``phi`` (units of 2^-16 turn). The accumulators sit outside every
clock gate, so that the RX carrier phase is never lost while a branch is off.

The CORDIC rotation ``rot(v, phi)`` of a 24-bit complex value v is defined
exactly as follows.

1. Quadrant. With ``q = phi[15:14]``: q = 0 gives ``(x, y) = (v_I, v_Q)``,
   q = 1 gives ``(-v_Q, v_I)``, q = 2 gives ``(-v_I, -v_Q)`` and q = 3 gives
   ``(v_Q, -v_I)``. x and y are 27-bit signed values.
2. Angle. ``z = phi[13:0] * 16`` (20-bit signed, units of 2^-20 turn).
3. Iterations i = 0 to 15: ``d = +1`` if ``z >= 0``, else -1. Then
   ``x' = x - d * (y >>> i)``, ``y' = y + d * (x >>> i)`` and
   ``z' = z - d * A[i]``, all at once, with
   A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
   81, 41, 20, 10, 5.
4. Gain compensation: ``out_I = sat_24((x * 39797 + 2^15) >>> 16)``, likewise
   ``out_Q`` from y. 39797 is ``2^16 / K`` for the CORDIC gain K of 16
   iterations.

The estimate path rotates ``Sc`` by the phase of its TX sample:
``Sr = rot(Sc, phi)``, LSB 2^-18. The de-rotation of a residual uses the same
function with the angle ``(2^16 - phi) mod 2^16``.

4.7 Estimate and RX path
------------------------

The estimate of a TX sample is ``E_I = sat_16(rta(Sr_I, 3))`` and
``E_Q = sat_16(rta(Sr_Q, 3))`` (Q1.15). It is zero when the history count
makes it invalid (section 4.1). The estimate buffer holds, for each branch,
the latest estimate of its TX samples with the 16-bit phase and the 10-bit
index of that sample. Estimate and phase are zero after core reset and while
the branch is disabled, and the estimates of samples that were accepted
before a disable are discarded. The index is written by every TX sample of
the branch that reaches the buffer, including one whose estimate is
discarded, so the index read for an RX sample is that of its pairing ``m*``
(section 2.2) through every disable (from release 3.0). A core reset clears
the index and marks the entry as holding no TX sample until the first one is
written.

For an RX sample (``r_I``, ``r_Q``) of branch b, the output is
``o_I = sat_16(r_I - E_I)`` and ``o_Q = sat_16(r_Q - E_Q)``, with the entry of
``m*`` (section 2.2). When branch b is disabled the entry is zero, so the
sample passes unchanged. ``rx_out_valid`` and ``rx_out_branch`` follow
``rx_in_valid`` and ``rx_in_branch`` four cycles later. When ``rx_in_valid``
is low, ``rx_out_data`` and ``rx_out_branch`` hold their last values.

The residual tap passes the output samples of the captured branch, with the
phase and index of their entry, to ``u_derot``. A sample whose entry holds no
TX sample is not passed (section 6.2, from release 3.0). From release 1.2 the tap is
open only while the solver is in its capture state, and only for samples of
the branch under capture (section 6.2). Release 1.1 opened it for the
samples of every branch while a solve ran.

From release 1.1 the difference register has a flag beside it, loaded
under the same clock gate, that is set when the exact 17-bit difference
``r - E`` lies outside the 16-bit range in I or in Q (bit 16 differs from
bit 15). The flag goes to the register file with the branch and the valid
of the difference stage, one register stage later, and the saturation
counter of that branch (interface specification, section 4.2) counts it
when flag and valid are both set. The counter stage and the stage before
it are gated by the valid of the stage before them, and each valid has a
reset, so a clipped sample is counted once whatever follows it. The flag
adds one load to each register that the subtraction reads and no logic to
the RX path, whose latency is unchanged.

5. Settings, weight sets and the slot strobe
============================================

5.1 Staged settings
-------------------

Every setting that changes the estimate path is written into a staged copy
and takes effect on the slot strobe, so that the change falls on a known
sample. A strobe is a cycle in which ``slot_strobe`` is high on the port. A
strobe on the port in cycle t applies to TX and RX samples on the port in
cycle t + 1 and later. The branch enables and the four NCO steps are copied
from their staged registers at every strobe.

A write word is issued in the core cycle in which the register block takes
it. A staged setting issued in cycle t is copied at the first strobe in
cycle t + 2 or later, and a COMMIT issued in cycle t switches at the first
strobe in cycle t + 1 or later. The issue cycle follows the crossing of the
command FIFO, so a host that needs a write to act at a given strobe
completes it well ahead of that strobe.

5.2 Weight sets
---------------

Each branch has two weight sets, active and shadow. A set holds, for every
lane, the term index, the term-in-use bit and the weight, and holds the bulk
delay of the branch. Each TX sample takes the active set of its branch when it
is on the port and carries the set bit down the whole pipeline, so that its
delay, term select and weight always come from the same set across a switch.

A commit marks a branch pending. It is made by the solver at the end of a
solve, or by a write of the COMMIT register. A strobe switches every pending
branch: its shadow set becomes active for TX samples from cycle t + 1 on and
its pending bit clears. A commit made in cycle t is applied by a strobe in
cycle t + 1 or later. 48 cycles after a switch, when no sample of the old set
is left in the pipeline, the new active set is copied into the shadow set of
that branch, so that the shadow again starts from the active values. Writes to
shadow registers wait until that copy is done. Until that copy, reads of the
branch's DELAY, TERM and WEIGHT return the set that was active before the
switch.

A strobe does not start anything else. A strobe with no pending branch leaves
every set as it was.

6. Solver
=========

6.1 Sequence
------------

A solve is started by a write of the SOLVE register with its start bit. It
works on one branch b, with a capture base B (0 to 511), a term limit K (1 to
``LANES``) and the two floors F_c and F_n, all sampled at the start. A start
is refused while a solve runs or while any branch has a commit pending, so a
second solve can only start after the strobe has applied the previous one.

The solver runs these steps in order: arm, capture, add-back, lag search,
term selection, back-substitution and weight write. Each step below is exact.
A solve ends with one of the results of section 6.7.

6.2 Capture
-----------

The capture starts with the first strobe after the start, in cycle t_s. The TX
capture stores the 512 valid TX samples of branch b that are on the port after
cycle t_s, unchanged, as ``xc[0]`` to ``xc[511]``. The first of them is TX
sample m0 of the branch. The residual capture stores 128 consecutive output
samples of branch b, beginning with the first RX sample whose pairing ``m*``
(section 2.2) is at least ``m0 + B``. The offset of that first pairing,
``Delta = m*(first) - m0``, is recorded. Each residual ``o`` is stored
de-rotated as ``d_j = rot(o * 8, (2^16 - phi_j) mod 2^16)``, a 24-bit complex
value with LSB 2^-18, where ``phi_j`` is the phase held with the estimate that
corrected it.

The residual tap is open while the solver is in its capture state. That
state begins two register stages after the strobe, in cycle ``t_s + 3``,
and ends in the cycle in which the solver finds the capture complete or
void. The tap register ``tap_open`` takes the capture-state decode
(``cap_residual``) one cycle later and acts on the sample in the RX input
register. An RX sample that is on the port in cycle t is therefore tapped
when its branch is b, the solver is in its capture state in cycle t and the
sample has a pairing ``m*(t)``. The last condition is a flag per entry, set
by the first TX sample written after core reset and read with the entry, so
a sample without a pairing never reaches the de-rotator.
The tapped sample sets ``pair_tapped`` and opens the gate of the phase and
index pair (``u_pair_tap_gate``).

The branch compare sits beside ``sample_valid`` and ``tap_open`` and
takes the branch of the input register (``sample_branch``) against the
solver's branch register (``cap_branch``). A compare folded into the
registered enable, or made on the branch register of a later stage, sees
the sample before and would pass the samples of the next branch in the
interleave in place of those of branch b. No sample of another branch
enters the de-rotator.

A residual whose pairing meets the start rule (``m*`` at least ``m0 + B``)
is on the port at least 40 cycles after t_s, when the tap is open, so every
such residual reaches the capture. A residual that is on the port before
the tap opens has no pairing or pairs with a TX sample fewer than 128
samples older than m0, and neither starts the capture (section 6.8).

The operands of ``u_derot`` (the residual I and Q, times 8) are held at
zero while the difference register holds no tapped sample (``res_valid``
low). The first stage of the de-rotator is combinational ahead of its gated
registers, and without the hold it would switch with every RX sample of
every branch. The hold covers every path from the difference register into
the de-rotator, including those of bits 0, 1, 16 and 17, which start the
carry chains of the first stage. The first stage's registers load during a
core reset too, so a path left on the register would load a value there
where the RTL loads zero.

The capture is void if branch b is disabled by the enables that the strobe at
t_s applies, or by a later strobe before the
capture is complete. The active set of branch b cannot change during a
capture, because no commit can be pending while a solve runs.

6.3 Capture window
------------------

For a lag index ``l`` (0 to 375) and a capture index j (0 to 127), the capture
window holds ``Wc[i] = xc[j + l + 9 - i]`` for i = 0 to 9, with the values of
section 4.2. The basis value of term c on it, ``phi_c(l, j)``, follows section
4.3. The window of capture index j at lag l pairs with residual j exactly as
the live window of the estimate path does when the bulk delay is
``D = Delta - l - 9``.

6.4 Add-back
------------

The target of the fit is the whole intermodulation, not what the active set
left of it. The target starts as ``t_j = d_j``. If any lane has its active
term in use for branch b, the lag of the active delay
``l_a = Delta - D_a - 9`` (``D_a`` the active delay of branch b) must lie in 0
to 375, or the capture is void. Then for each lane i in order, with its
active term in use, ``t_j = sat_24(t_j + ((bv_i(j) * w_i) >>> 5))``, where
``bv_i(j)`` is the lane's active term on the capture window at ``l_a`` and
``w_i`` its active weight. The lanes provide ``bv_i(j)`` from their capture
side term select.

6.5 Lag search
--------------

For each lag ``l`` from 0 to 375, the solver correlates term 0 (``|x|^2``,
lag 0, aligned) with the target:
``C(l) = sum over j of conj(phi_0(l, j)) * t_j``, exact (44 bits each part).
The magnitude is ``M = |C_I| + |C_Q|``. The lag ``l*`` is the one with the
largest M, the lowest on ties. The new delay is ``D_n = Delta - l* - 9``; if it
lies outside 4 to 511 the result is LAG_RANGE.

6.6 Term selection and QR
-------------------------

All columns below use the capture window at ``l*``. Orthogonal columns
``q_k[j]`` and the target are 24-bit complex values with LSB 2^-18. The
division ``div(v, n)`` of a complex value v by a positive integer n gives each
part as ``sign(v) * min(2^23 - 1, floor(|v| * 2^16 / n))``, a 24-bit value
with LSB 2^-16. For k = 0 to K - 1:

1. Correlation. For every candidate c not yet chosen,
   ``C_c = sum over j of conj(phi_c(l*, j)) * t_j`` and
   ``M_c = |C_c,I| + |C_c,Q|``. The chosen candidate ``c_k`` has the largest
   ``M_c``, the lowest index on ties. If ``M_c >> 12`` is less than F_c the
   selection stops (corr floor).
2. Column. ``a_j = phi_c_k(l*, j) * 128``.
3. Projection. For each earlier column i = 0 to k - 1, in order:
   ``r = sum over j of conj(q_i[j]) * a_j`` (exact),
   ``R[i][k] = div(r, n_i)`` and
   ``a_j = sat_24(a_j - ((R[i][k] * q_i[j]) >>> 16))``.
4. Norm. ``n_k = sum over j of (a_j,I^2 + a_j,Q^2)``. If ``n_k >> 16`` is less
   than F_n the selection stops (norm floor) and ``c_k`` is not accepted.
5. Accept. ``q_k = a``, ``c_k`` is masked from later searches,
   ``g = sum over j of conj(q_k[j]) * t_j``, ``gamma_k = div(g, n_k)`` and
   ``t_j = sat_24(t_j - ((gamma_k * q_k[j]) >>> 16))``.

The number of accepted terms is ``K_a``. If ``K_a`` is 0 the result is
NO_TERM and nothing is committed. Otherwise the accepted terms are committed,
whether the loop ended at K terms or at a floor, and the lanes from ``K_a``
to ``LANES - 1`` are marked unused. A floor below 1 acts as 1, so a zero
column or a repeated candidate always stops the selection.

6.7 Back-substitution and weight write
--------------------------------------

``R`` is unit upper triangular, so no division is needed. For i from
``K_a - 1`` down to 0:
``w_i = sat_24(gamma_i - sum over m = i+1 .. K_a-1 of ((R[i][m] * w_m) >>> 16))``
with the sum exact, LSB 2^-16. The lane weight is
``sat_14(rhu(w_i, 4))`` for each part (Q2.12).

The solver then writes the shadow set of branch b: lane i < ``K_a`` gets term
``c_i``, in-use 1 and its weight; every other lane gets term 0, in-use 0 and
weight 0; the delay is ``D_n``. It then marks branch b pending. The result
codes are given below.

===========  ====  =================================================================
Result       Code  Meaning
===========  ====  =================================================================
NONE            0  no solve has ended since core reset
COMMITTED       1  ``K_a`` terms written and pending; the stop reason says why it ended
NO_TERM         2  the first correlation or column was below its floor
LAG_RANGE       3  the new delay lies outside 4 to 511
VOID            4  the branch was disabled during the capture, or ``l_a`` was out of range
===========  ====  =================================================================

6.8 Timing of a solve
---------------------

Two candidate correlations are formed each cycle, so one correlation pass
over the 72 candidates takes 36 passes of 128 samples, about 4,608 cycles. The
lag search takes 188 passes. A solve ends at most ``30,000 + 8,000 * K``
cycles after its capture is complete. The steps take the cycles below, from
simulation of the RTL.

=========================================  ===================================
Step                                       Cycles
=========================================  ===================================
Capture, one sample a branch every 4       about 2,050
Add-back, each lane with a term in use     293
Lag search, 188 passes of 129 samples      24,277
Correlation pass of term k                 about 4,681
Column, norm, gamma and target update      about 680
Projection on each earlier column          333
Back-substitution and weight write         under 100
=========================================  ===================================

Term k therefore costs about ``5,440 + 333 k`` cycles. A solve of three terms
ends about 41,700 cycles after its capture, 23% inside the bound.

The capture follows these rules at its edges. A strobe counts only from the
cycle after the start. A residual sample starts the residual capture when
``(index - index(m0)) mod 1024`` is at least B and below 896, so that a
pairing up to 128 samples older than m0 never starts it. The index is that
of ``m*``, also after a disable of branch b (section 4.7). An RX sample of
branch b on the port in cycle t never starts the capture when no TX sample m
of the branch with ``t_x(m) <= t + 1 - L_EST`` has been accepted since core
reset, because such a sample has no pairing and is not tapped. A disable that
voids the capture ends the solve at once.

The capture is complete when the last of its 512 TX and 128 residual
samples is stored. A residual is stored only after it has passed the RX
path and the de-rotator, and the samples of branch b that are on the port
in the meantime still pass the tap. They drain through the de-rotator after
the capture and are not stored. The gates of the residual tap
(``u_pair_tap_gate`` and ``u_difference_tap_gate``) and the stage gates of
``u_derot`` therefore open only from the capture strobe to
``LAT_CORDIC + 4`` = 22 cycles after the capture is complete or void
(``LAT_CORDIC`` = 18, the de-rotator's stage count), and
``u_pair_tap_gate`` opens only for an RX sample of branch b.

6.9 Memories of the solver
--------------------------

==================  ===================  =========================================================
Instance            Macro                Content
==================  ===================  =========================================================
``u_cap_tx``        ``fakeram_256x64``   ``xc``, two samples a word
``u_cap_res``       ``fakeram7_128x64``  ``d_j``, then the target ``t_j``, I in bits 23:0, Q in 47:24
``u_corr``          ``fakeram7_128x64``  correlations of the last pass (0 to 71), R and gamma (72 to 127)
``g_col[i].u_mem``  ``fakeram7_128x64``  orthogonal column ``q_i``, same packing as ``u_cap_res``
==================  ===================  =========================================================

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The clocks and modes are given below. The names are those of the sign-off
limits.

=========  ===============  ================  ==========================  =========================
Mode       ``clk_core``     ``clk_fabric``    Case analysis               Uncertainty setup / hold
=========  ===============  ================  ==========================  =========================
func       678.168 ps       4069.01 ps        test_mode 0, scan_en 0      20 / 10 ps core,
                                                                          120 / 10 ps fabric
shift      10 ns            10 ns             test_mode 1, scan_en 1      as in func
=========  ===============  ================  ==========================  =========================

The fabric clock comes from a separate PLL and is asynchronous to the core
clock. The only crossings are the two configuration FIFOs (Gray-coded
pointers through two-stage synchronizers), the reset synchronizers and the
cross-domain reset indications.

7.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_fabric_n``,
asserted asynchronously and released through a two-stage synchronizer of
that domain. All other flops use a synchronous reset from the synchronized
reset, or none, because no ASAP7 scan flop has an asynchronous reset. A reset
must last at least three cycles of its clock. The synchronized reset is ORed
into the enable of every clock gate whose flops it resets, so that they see
the reset edge. The entries of the configuration FIFOs have no reset and
load only on a push (from release 3.0).
In ``test_mode`` the synchronizers are bypassed. The state of the block is
undefined after ``test_mode`` has been high, so a core reset must come
before functional operation resumes.

A core reset returns every core register to its reset value: branches
disabled, NCO steps and phases zero, both weight sets zero with delay 4, no
commit pending, the solver idle with result NONE, the estimate buffer zero,
the saturation counters zero (from release 1.1), no TX sample in any entry of the estimate buffer (from release 3.0) and ``rx_out_valid`` low. The first samples accepted after a core reset are those
on the port in the second cycle after ``rst_core_n`` is first sampled high.

A fabric reset alone leaves the cancellation running with its settings. The
effects of either reset on the configuration interface are given in the
interface specification.

Each reset reaches the other domain through a reset synchronizer there, so
that a reset shorter than one of the other side's cycles is caught. From
release 3.0 the fabric side takes the core reset indication through two more
stages on ``clk_fabric`` (``u_cfg.u_core_held_sync``), so that its registers
and ``cfg_in_tready`` change only at ``clk_fabric`` edges. A core reset
empties only the response FIFO, in a handshake of levels, each through a
synchronizer:

1. The fabric side holds its half of the response FIFO while the indication
   is high.
2. The core side stays in reset for 24 core cycles after the core reset,
   longer than the round trip of the indication, and then for as long as
   the fabric side's hold, returned on ``clk_core``, is high. It empties its
   half of the response FIFO while that hold is high.
3. The fabric side stays held until the core half's reset has ended and
   returned on ``clk_fabric``, so that it reads on only once the emptied
   write pointer has reached it.

So no FIFO pointer jumps under a side that runs, and the acknowledge of an
earlier core reset, or a dip in the fabric side's hold between two core
resets, cannot end the core side's reset early. The command FIFO and the
fabric's packet state are not reset by a core reset.

Each command word carries a packet start flag, set on the first beat of a
packet. A core reset drains the command FIFO (from release 3.1). In every
cycle of the synchronized core reset the FIFO's drain mark takes the write
pointer that the core had seen one cycle earlier, and it keeps the value of
the reset's last cycle. From the reset's first cycle until the read pointer
reaches the mark, the parser pops one word a cycle and drops it, also after
the reset has ended, so every word taken before the reset is dropped
however many wait. The 16 entries are drained before the parser leaves its
own reset, 24 core cycles after the core reset at the earliest, and a
drained word never becomes a beat. After any reset the parser also drops
the words up to the next start flag, which belong to a packet that the
reset cut. The cycle of delay keeps a word that is taken after
``rst_core_n`` rises out of the drain: such a word reaches the core at
least two core cycles after the synchronized reset has seen the pin rise. A
fabric reset empties both FIFOs, and the parser neither pops nor pushes
while in reset.

8. Clock gating and power
=========================

8.1 Clock gating
----------------

Gating has two levels. A unit gate per lane, generator, rotator and solver
stops the unit when it has no work (no branch enabled, lane unused for every
branch, solver idle). Below it, stage gates enable each pipeline register bank
only in cycles whose sample is valid and of an enabled branch, so idle lanes
hold their operands and no isolation logic sits on multiplier inputs. A stage
enable is computed from a lane-local copy of the tag and valid pipeline one
flop and one gate ahead of its clock gate, because it must settle within one
678 ps cycle. Each SRAM clock is gated by its chip enable. The NCO phase
accumulators are not gated. The saturation counters of release 1.1 sit
behind one gate, enabled by a counted sample, a clear or the core reset.
From release 1.2 the gates of the residual tap and of ``u_derot`` open only
during a capture and its drain (section 6.8). At least 90% of flops sit
behind a clock gate. SLVT cells are at most 25% of cells, and LVT is the
base flavour for flops and clock buffers.

8.2 Power workloads
-------------------

Power is measured at the typical corner from gate-level simulation of the
routed netlist, with parasitics extracted from the routed layout. Three
testbench runs give the activity. In each of them TX and RX carry a valid
sample on all four branches in every slot, whether a branch is enabled or
not. The block cannot tell a shut-down carrier from a live one, so the
partial and idle figures are upper bounds.

The runs are listed below. Each window is the throughput window that the
run's case gives the testbench. The partial and idle windows start 440 cycles
after the strobe that applies their settings, by when the histories of the
enabled branches (delays up to 75) have filled.

============  ================  ========  ===============================================
Run           Branches enabled  Solver    Window
============  ================  ========  ===============================================
Full load     0 to 3            running   capture strobe to 40,000 cycles after capture
Partial load  0 and 2           idle      440 cycles after the strobe to end of traffic
Idle          none              idle      440 cycles after the strobe to end of traffic
============  ================  ========  ===============================================

The full-load solve has three lanes in use in its add-back and accepts two
terms, so by the step times of section 6.8 it ends about 41,050 cycles after
its capture. The window therefore ends while the solver still runs, and the
enable of the solver's unit gate must be high over at least 99% of it. In the
idle run every RX sample passes the block unchanged, which the testbench
checks bit for bit. Standard-cell power must be at most 15% (idle) and 55%
(partial) of full load. The sign-off power check uses the full-load window.

8.3 Power figures
-----------------

The figures of the routed block are given below, from the run record
*Runs 12 to 14: RX pins on the notch edges*.

==============  =================  ===============  ==========  ===========
Run             Window (cycles)    Cell power (mW)  Of full     Target
==============  =================  ===============  ==========  ===========
Full load       2,454 to 44,500    84.04            100%
Partial load    1,862 to 6,422     30.24            36.0%       at most 55%
Idle            1,682 to 4,644     4.95             5.9%        at most 15%
==============  =================  ===============  ==========  ===========

The ECOs change the figures as given below, with the full-load run of
release 1.1 (``workload_clipped``, the full load with one clipped RX sample
of each branch in 500 cycles), from the run records *Runs 15 to 17:
saturation counters by functional ECO* and *Runs 18 and 19: power recovery
ECO*. Release 1.2 must draw at most 79.97 mW at full load, 5% below
release 1.1.

==============  ======================  ======================
Run             Release 1.1 (mW)        Release 1.2 (mW)
==============  ======================  ======================
Full load       84.18 (100%)            75.13 (100%)
Partial load    30.37 (36.1%)           30.20 (40.2%)
Idle            5.02 (6.0%)             4.85 (6.5%)
==============  ======================  ======================

SRAM power in the full-load window is 12.88 mW. It comes from the macros'
abstract Liberty models and is an estimate. The sign-off power check adds the
IR-analysis allowance of 4 mW per 256x64 and 2.5 mW per 128x64 (32.5 mW) to
it, and its standard-cell figure lies 1.8% below this one because of its own
extraction and its count of activity.

9. Floorplan
============

The outline is an L in a 2:1 bounding box with the north-east rectangle of
two thirds of the width and half of the height notched out for the uplink
channel filter. The core area was set at RTL freeze so that standard cells
after scan plus macros fill 62% of the L. The notch carries hard placement
and routing blockages on every layer.

The regions follow the data flow from the west edge to the inside corner. The
four bulk-delay SRAMs stand in a two-by-two block at the west edge around the
TX pins, with their pins facing east. The generators sit east of them in the
west column. Lanes 0 to 5 sit in the west column around the generators and
the remaining lanes in the south bar just east of the inside corner. The adder
tree's root, the rotator and the RX path sit at the inside corner next to the
RX pins. The solver and its memories fill the east part of the south bar.
Configuration, slot strobe, clocks, resets and scan pins are on the south
edge.

Signals use M1 to M7. The grid has M1 and M2 rails, an M5 and M6 mesh, M7
straps at the mesh pitch, and M8 and M9 straps for power only, with the
block's supply pins on M9. SRAM supply pins on M4 are joined by M5 straps
over each macro. Section 3 of the integration notes gives every layer's
width, spacing, pitch and offset.

9.1 Frozen outline and pins
---------------------------

The outline and the pins are frozen with the RTL (section 10.3). The die
bounding box is 315.414 x 157.68 um with its origin at the south-west
corner. The notch spans x = 105.138 to 315.414 um and y = 78.84 to 157.68
um. The core stands 2.16 um inside every edge of the L, the notch edges
included.

Pins are 0.024 um wide and 0.4 um deep. Pins on the die edges start at the
edge, and the RX pins end on the notch edges. The table below gives the
centre of the first and last pin of each group along its edge (y on the
west edges, x on the south edges). Within a sample port the order is
``data[0]`` to ``data[31]``, ``valid``, ``branch[0]`` and ``branch[1]``;
within a configuration port it is ``tdata[0]`` to ``tdata[31]``,
``tvalid``, ``tlast`` and ``tready``. Scan ports alternate ``scan_in[i]``
and ``scan_out[i]`` 1.008 um apart, chains 0 to 7 under the west column and
8 to 15 under the bar.

============================  ===========  =====  ===========  ===========  =========
Group                         Edge         Layer  First (um)   Last (um)    Step (um)
============================  ===========  =====  ===========  ===========  =========
``tx_*``                      west         M4     75.468       81.996       0.192
``rx_in_*``                   notch west   M4     81.996       88.524       0.192
``rx_out_*``                  notch south  M5     108.300      114.828      0.192
``clk_core``                  south        M5     105.132      105.132      -
``rst_core_n``                south        M5     108.156      108.156      -
``slot_strobe``               south        M5     109.116      109.116      -
``test_mode``                 south        M5     110.124      110.124      -
``scan_en``                   south        M5     111.132      111.132      -
``clk_fabric``                south        M5     141.132      141.132      -
``rst_fabric_n``              south        M5     142.140      142.140      -
``cfg_in_*``                  south        M5     145.116      151.644      0.192
``cfg_out_*``                 south        M5     151.836      158.364      0.192
``scan_in[i]``                south        M5     8.172        243.900      -
``scan_out[i]``               south        M5     9.180        244.908      -
============================  ===========  =====  ===========  ===========  =========

10. Sizes and margins
=====================

10.1 Stage budget
-----------------

At the slow corner (SS, 0.63 V, 100 C) an LVT FO4 delay is about 22.3 ps. From
the period of 678.2 ps, the setup uncertainty (20 ps), flop setup (about 26
ps), clock derate (about 12 ps) and the late derate on data and clock-to-output
(about 69 ps) leave about 522 ps, or 23.4 FO4. Every stage therefore holds at
most 20 FO4 of LVT logic (about 450 ps), which leaves about 75 ps for wire and
skew.

10.2 Size and area
------------------

Trial synthesis gave about 64,000 cells of base and 7,300 cells a lane, so
8 lanes placed about 132,000 cells before the clock tree. ``LANES`` is set
to come nearest 85,000 placed cells as the sign-off command counts them,
which gives 3, the lowest value of the accepted range. The routed block
holds 94,210 standard cells (15,069 um2), 4,046 tap cells (118 um2) and 10
SRAM macros (five 256x64 of 702 um2 and five 128x64 of 361 um2, 5,317 um2
in all), not counting fill. These figures are those of the routed block of
the last run record.

The areas in this specification count as follows. The L core is the die's
L less the 2.16 um core margin on every edge (31,131 um2). The core box is
the rectangle of 311.094 x 153.36 um (47,709 um2), which counts the notch.
Starting utilization counts the synthesized cells with the scan allowance,
the taps and the macros at the floorplan stage, over the L core.

==========================================  =========  ============  ===========
Figure                                      Area       Over L core   Over core
                                            (um2)                    box
==========================================  =========  ============  ===========
Floorplan: cells, taps and macros           19,415     62.4%         40.7%
Routed: cells and macros                    20,386     65.5%         42.7%
Routed: cells, taps and macros              20,504     65.9%         43.0%
==========================================  =========  ============  ===========

Release 1.1 adds the saturation counters by an ECO on the routed block of
release 1.0: 73 flops (64 counter bits, four clear strobes, the flag and
its stage) and their logic, planned at 300 to 600 cells and bounded at
1,000. The cells added and their area are given in the ECO's run record.
Release 1.2 changes the residual tap, the de-rotator's operands and the
counters' clock by a second ECO on the routed block of release 1.1
(section 11). It adds 90 cells, bounded at 200, and moves or removes no
cell of release 1.1. Its figures are given in the run record *Runs 18 and
19: power recovery ECO*.

The outline was sized once, at RTL freeze, so that the floorplan-stage
figure came to 62%, and is now fixed (section 10.3). Placement repair,
the clock tree and hold buffers add the difference to the routed figures.

10.3 RTL freeze
---------------

The RTL is frozen at commit ce09358. The frozen outline follows from its
synthesized netlist, as derived below. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, written in the run
record.

===============================================  ==================
Quantity                                         Value
===============================================  ==================
Standard cells, synthesized                      12,597 um2
Scan flop allowance (11.0%)                      1,387 um2
SRAM macros (five 256x64, five 128x64)           5,317 um2
Sum                                              19,301 um2
L core at 62% starting utilization               31,131 um2
Notch (2/3 of the width, 1/2 of the height)      210.276 x 78.84 um
Core box (2:1)                                   311.094 x 153.36 um
Core margin on every side                        2.16 um
Die bounding box                                 315.414 x 157.68 um
Die bounding-box area                            49,734 um2
===============================================  ==================

The floorplan script holds these values as constants and no longer derives
them from the netlist, so a later synthesis that moves the cell area moves
only the utilization, never the outline, the notch or the pins. The
floorplan and scan check fails on any other die, on a pin off its frozen
layer and track, and on a utilization outside 62 +- 2% at the floorplan
stage. The sign-off command reports utilization over the core box, so its
figure counts the notch as free area.

11. Release 1.2
===============

Release 1.2 lowers the full-load power by a second ECO on the routed block
of release 1.1. Release 1.1 opened the residual tap for the whole solve, so
``u_derot`` de-rotated every RX sample of all four branches, although the
capture keeps only 128 samples of one branch. Release 1.2 opens the tap in
the capture state for the captured branch alone and holds the de-rotator's
operands between tapped samples (section 6.2). The few samples that pass
the tap just before it closes drain through the de-rotator (section 6.8).
The capture state and the captured branch are read from the solver's
existing registers.

Function at the ports and in every register that a port can read is
unchanged from release 1.1. The residual capture stores the same samples
as in release 1.1, so ``Delta``, the add-back, the lag search, the weights
and every result of a solve are those of release 1.1.

Release 1.1 hung the gates of the counters and of the flag stage on a tree
net three levels above the register file's leaf, and the clear strobes on
the register file's leaf. Release 1.2 gives each of these branches its own
buffer on the clock tree, as listed below. The counters' arrival is set
against each register that they exchange data with (flag stage, clear
strobes, read pipeline and scan neighbours). The largest register skew
may exceed that of release 1.0 by at most 5 ps, and the port skew by at
most 2 ps.

===================  =====================================================  ==================================
Branch               Clock taken from                                       Drives
===================  =====================================================  ==================================
Counters' gate       buffer beside the driver of the tree net four levels   one buffer beside the gate, which
                     above the register file's leaf                         drives the four leaf buffers of
                                                                            the 64 counter flops
Flag stage's gate    delay buffer on the nearest release net that feeds     the four flops of the flag stage
                     one release clock gate
Clear strobes        leaf buffer of their own, beside the nearest free      the four clear-strobe flops
                     leaf buffer and on its input net
===================  =====================================================  ==================================

The arrivals by register group of releases 1.0, 1.1 and 1.2 are given in
the run record *Runs 18 and 19: power recovery ECO*.

12. Release 2.0
===============

Release 2.0 is the block for the next revision of the chip. It carries the
function of release 1.2, built afresh from the RTL through the whole flow in
the outline of release 1.0 and with its pins, so that its abstract takes the
place of release 1.0's unchanged. Spare cells are placed in it for later
metal-only changes. Releases 1.0, 1.1 and 1.2 stay as they are. Every value
that the re-spin changes in a script that they share comes from a variable
whose default is release 1.0's value, so their final DEF files rebuild bit
for bit.

12.1 Sources
------------

The RTL of release 2.0 is the frozen RTL of release 1.0 with the patches of
releases 1.1 and 1.2 applied to a copy, the copy that the sign-off of
release 1.2 names. Its function is therefore exactly that of release 1.2:
the ports, the register map with ``SAT_COUNT``, the residual tap of section
6.2 and the operand hold of ``u_derot``. No other RTL change is made. The
testbench is that of release 1.2, with every case and the four-state checks
of the tap, de-rotator, capture and engine gates.

Synthesis runs the release's script with its options on that copy. So far
the re-spin takes no synthesis option of its own, and one would need a
reason from a report. Registers keep their names, and the routed netlist is
proved equal to the twice-patched RTL as that of release 1.0 is to its own.

12.2 Outline and floorplan
--------------------------

The outline, the notch, the core margin, the pins, their layers and the
power grid are those of release 1.0 (sections 9 and 9.1), and the abstract
must equal release 1.0's. The regions and the macro places are also those
of release 1.0, unless a report of the re-spin gives a reason to move one.

Release 1.0's abstract closes the core 2 um inside the edges on every
routing layer and, in that band, blocks only release 1.0's own wires. A
block routed afresh leaves its pins by other ways, so the re-spin's
detailed router is kept out of the band's area that release 1.0's abstract
leaves open, with a margin of one track pitch beside each released shape.
What it does not fit there, a routing ECO on the routed database reroutes
inside the same keep-outs, net by net. The views then take release 1.0's
obstructions, and only where every shape that the re-spin's own abstract
blocks lies inside them or release 1.0's pins; the abstract is then equal
to release 1.0's, byte for byte, and a top routed against release 1.0's
meets no wire of the re-spin.

The logic of the two ECOs, which sat in free sites of the routed block in
releases 1.1 and 1.2, is now placed with its units by the regions of release
1.0. The saturation counters, their flag stage and the clear strobes belong
to ``u_cfg`` and stand in its region beside the register file. The clip flag
of the difference register, the tap register and the branch compare stand
with ``u_rx`` at the inside corner, and the capture-state decode with the
solver. The operand hold has no unit of its own and takes the region of most
of its neighbours, that of the RX path or of the de-rotator. The clock of
the counters is built by the tree builder with every other register, and no
clock branch is added by hand, so that the register skew and the port skew
return to those of release 1.0 within the goals of section 12.6. With the
spares as sinks of the core tree they did not (38.1 ps of register skew,
run 22), so the spares leave the core tree for its build and get a tree of
their own from the clock port (section 12.3); the register skew is then
27.5 ps and the port skew 13.3 ps (run 24; run record *Runs 20 to 24*,
section 5), and 27.7 and 13.8 ps on the final layout of run 25,
whose edge wires follow release 1.0's abstract (section 12.2).

Starting utilization is counted as in section 10.2 with the spares added,
and it must lie within 62 +- 2%. The estimate below takes the logic of the
ECOs at the area that their ECO stages placed (69.1 and 7.7 um2) and the
spares at their largest count (section 12.3).

==============================================  ==============
Part                                            Area (um2)
==============================================  ==============
Release 1.0 at the floorplan stage              19,415
Logic of the two ECOs                           about 77
Spares, at most 48 islands of 2.03 um2          at most 97
Sum                                             about 19,589
Over the L core of 31,131 um2                   about 62.9%
==============================================  ==============

12.3 Spare cells
----------------

Spare cells stand in islands on a square grid of 25 um pitch over the L
core, which has 48 grid points. A grid point over a macro or its halo moves
to the nearest free point within one pitch, or has no island, and a moved
point within half a pitch of another island is dropped. The islands are
placed after placement repair and before the clock tree, each with the mix
of section 12.5, and their cells are named ``spare_iNN_KIND`` after the
island.

The logic inputs of every spare (D, SI, SE, ENA and the gate inputs) are
tied low through the island's tie cells, and its outputs are left open. The
spare flop and clock gate hang on ``clk_core`` from placement on, so that
every register clock pin is clocked there. As sinks of the core tree they
stand where it has few other sinks, and the tree builder then balances its
gated branches worse, so they leave it for the core tree's build and get a
tree of their own (``clock_spares``) from the clock port after it, built by
the tree builder and delayed at its head until their mean arrival meets the
working registers'. They carry no ``dont_touch``, because the tree builder
refuses a register that has one. The other spares and the tie
cells are ``dont_touch``, so that repair neither sizes nor removes them. No
spare is on a scan chain. The floorplan and scan check lists the spares by
name and fails on a spare that is unclocked where it has a clock pin, on a
chain or loaded, except the spares that a metal-only change lists as used
(section 13.3).

Spares are counted apart from the functional cells in every cell count, in
the share of gated flops and in the SLVT share, and never toward the planned
size of section 10.2, since they carry no function. They count in
utilization, because they take sites.

The table below gives the spares by design and as placed in the re-spin.

=========================================  ===================  ============
Figure                                     Design               Placed
=========================================  ===================  ============
Islands                                    at most 48           46
Spare cells                                19 an island         874
Spare area                                 2.03 um2 an island   93.2 um2
Largest distance, register to island       17.7 um off macros   23.9 um
Mean distance, register to island          -                    9.4 um
Starting utilization with the spares       about 62.9%          62.8%
=========================================  ===================  ============

The placed figures are those of the placement of runs 20 to 24, from the
placement stage's spare report and the floorplan and scan check. Registers
along a macro edge lie farther from an island than 17.7 um, because the
grid points over the macros move or drop: the farthest, 23.9 um, are TX
input registers of ``u_bulk`` between the bulk SRAMs at the west edge, and
147 registers (0.8%) lie farther than 18 um.

12.4 First metal-only change
----------------------------

The spares are first used by release 2.1, a metal-only change that is
planned and reviewed when release 2.0 lands. Its candidate is
``u_bulk.u_gate_input``. The run record *Runs 18 and 19: power recovery
ECO*, section 6, shows this gate at a duty of 1.0 in the partial run, in the
slots of the two disabled branches too, although section 8.1 enables a
stage only in slots whose branch is on.

The enable of the gate is given below. It is high in every cycle while any
branch is on.

::

    (|active_enable) | (|enable_1) | (|enable_2) | reset

The gate clocks the TX
input register (``data_1``, ``branch_1`` and ``set_1``, 35 flops), which is
read only under ``valid_1``. It also clocks the copies ``enable_1``,
``enable_2``, ``select_1`` and ``select_2`` of the branch enables and set
selects (16 flops), which must follow ``active_enable`` and ``active_sel``
across every strobe.

The slot term is already in the netlist: the net on the D pin of
``u_bulk.valid_1`` carries ``tx_valid & active_enable[tx_branch]``, the
branch enable of the slot now passing, with the reset folded in by
synthesis. ANDed alone into the enable, it would leave the four copies
unclocked after a strobe until the next enabled slot. A branch disabled and
enabled again with no enabled slot in between would then keep its history
count, and its estimates would
use samples taken before the shutdown (*Gangjin-PIMC design review*,
section 2, S5). The strobe covers those cycles. ``active_enable`` and
``active_sel`` change only at the edge that ends a strobe cycle,
``strobe_seen`` is high in the next cycle, and the copies load in that
cycle and the one after it. The new enable is

::

    enable & ((tx_valid & active_enable[tx_branch]) | strobe_seen
              | strobe_seen_delayed | reset)

where ``strobe_seen_delayed`` is ``strobe_seen`` one cycle later. The four
copies then hold exactly their release 1.2 values in every cycle, and the
input register loads only for samples that ``u_bulk`` accepts.

The change takes five spare cells: the flop that delays ``strobe_seen``,
three OR2 and one AND2, with an inverter where a polarity of the netlist
needs one. ``strobe_seen`` stands in the region of ``u_cfg``, about 120 um
from the gate in the routed block of release 1.0, so the change uses two
islands. Beside ``strobe_seen`` the flop and one OR2 form the strobe term,
and the OR2 drives the long wire to the gate. Beside the gate, an OR2 adds
the reset to the strobe term, a second OR2 adds the slot term, and the AND2
takes the present enable and drives the gate's ENA. The strobe term is
registered and has most of a cycle for its wire. The slot term starts at
the TX pins, 270 ps into the cycle, so the new enable path must be timed at
SS in the change's own run. Once in use, the flop joins the scan chain
nearest to it.

In the partial run half of the slots belong to disabled branches, so the
change saves up to about half of the gate's 0.25 mW there. This is an
estimate. Full load and idle are unchanged, since every slot is enabled at
full load and the gate is shut while idle.

The other gates of that section that open in the slots of disabled branches
are listed below. An island holds one flop and one clock gate, so none of
them can be mended by spares, and each is an RTL change with its own review.

=====================================  ====================================================
Gate                                   Why a metal-only change cannot stop it
=====================================  ====================================================
``u_nco.u_delay_gate``                 The phase delay line has 19 stages of 16 bits and
                                       carries all four slots in turn, so stopping it in a
                                       disabled slot delays the phase of the enabled
                                       branches. Each stage needs its own gate and an
                                       enable flop carried down the line, about 19 of each.
``u_basis_live.u_gate_envelope``       One gate clocks the four envelope stages and opens
                                       while any of them holds a sample, so with samples
                                       in alternate cycles it never shuts. Each stage
                                       needs its own gate.
``g_lane[*].u_lane.u_gate_output``     The gate opens for a product and again to load zero
                                       after it (design review, R4), which with products in
                                       alternate cycles is every cycle. Dropping the zero
                                       load changes what the adder tree is given.
=====================================  ====================================================

12.5 Island mix and pitch
-------------------------

An island holds the cells for one change like that of section 12.4 with a
second change's worth of small gates beside it. Every island has the same
mix, so either half of such a change can use the island nearest to it. The
mix is given below. The logic cells and the clock gate are RVT, and the
flop and the tie cells LVT.

==========  =====  =============================================================
Cell        Count  Use
==========  =====  =============================================================
TIELOx1         2  hold the island's 34 tied inputs low, 17 each
INVx2           3  polarity, since the flops of the netlist give QN only
BUFx2           2  a buffer beside a tapped release register, so that the wire
                   to the island loads no release path, or a long wire
NAND2x1         2  terms of an enable in the other polarity
NOR2x1          2  terms of an enable in the other polarity
AND2x2          2  the new enable, one for each change
OR2x2           2  the terms of a qualifier (two beside the gate in 12.4)
AOI22x1         1  an enable of two product terms in one cell
OAI22x1         1  an enable of two sum terms in one cell
SDFHx1          1  a qualifier delayed by one cycle
ICGx1           1  a few registers beside the island moved onto an enable of
                   their own
Total          19  2.03 um2
==========  =====  =============================================================

The pitch follows from the wire between a gate and its island. On a square
grid of pitch p every point lies within p divided by the square root of 2
of a grid point, 17.7 um at 25 um. The flow loads the ASAP7 platform's
average signal wire RC for placement, 0.0323 kohm and 0.173 fF per um, so 18
um of wire is 0.58 kohm and 3.1 fF. Behind an x1 gate (4.4 to 6.5 ps/fF at
SS in the Liberty tables) it adds about 14 to 20 ps, behind an x2 gate
(about 3 ps/fF) about 10 ps, and its own RC adds about 1.5 ps. The slot term
of section 12.4 crosses such a wire twice, to the island and back, so a 25
um pitch costs it about 20 to 40 ps. These figures are estimates, which the
change's own timing replaces. A 35 um pitch would have 24 grid points and
reach 24.7 um, and a 20 um pitch would need 84 (170 um2) to save about 4 ps
a wire. At 25 um the spares come to about 1% of the placed cells and 0.3%
of the L core.

12.6 Sign-off and targets
-------------------------

Release 2.0 has its own sign-off configuration, ``pimc-respin``. It includes
the locked limits of the block, has the modes ``func`` and ``shift``, names
the twice-patched copies and takes its layout from the re-spin's own build
folder. Its goals are given below.

=================  ==========  ===============================================
Goal               Bound       Basis
=================  ==========  ===============================================
``power_mw``       120.61      full-load target, derived below
``clock_skew_ns``  0.0349      release 1.0's 29.9 ps plus 5 ps
``port_skew_ns``   0.0205      release 1.0's 18.5 ps plus 2 ps
=================  ==========  ===============================================

Full-load standard-cell power on ``workload_clipped`` must be at most 76.63
mW, release 1.2's 75.13 mW plus 2%. The power goal follows the
reconciliation of the run record *Run 8: power figures on the full-load
window*. The sign-off power check read release 1.2 at 119.14 mW, of which
45.38 mW SRAM and 73.76 mW standard cells, against 75.13 mW from the
project's own script. Their ratio, 0.9818, is the same as in release 1.1.
The target is scaled by that ratio, and the SRAM of release 1.2 is added,
as given below.

===============================================  ==========
Quantity                                         Value
===============================================  ==========
Full-load cell power, release 1.2, own script    75.13 mW
Target, plus 2%                                  76.63 mW
Cell power, release 1.2, sign-off power check    73.76 mW
Ratio of the two readings                        0.9818
Target scaled by the ratio                       75.23 mW
SRAM, release 1.2, sign-off power check          45.38 mW
``power_mw`` at most                             120.61 mW
===============================================  ==========

Every other target of the requirements must hold on release 2.0 from its
own runs: setup at SS and hold at SS and FF in both modes, the SLVT share, the
share of gated flops, the three power figures and their ratios, the RX
latency of 3 cycles, throughput 1.0, static IR drop, the outline, and the
hand-off views (LEF with the notch open, Liberty for each corner, netlist,
SPEF, SDC and pin access).

13. Release 2.1
===============

Release 2.1 is the first metal-only change of the re-spin. It keeps the
silicon base of release 2.0: every cell in its place, fill and spares
included, the pins, the outline, the clock tree and the power grid's M8 and
M9. Only the wiring of the signal layers changes, so a revision of the chip
takes it by new metal and via masks. Releases 1.0 to 2.0 stay as they are,
and release 2.0's final DEF joins the three released MD5 sums that CI
compares.

13.1 Function
-------------

The change is that of section 12.4. The enable of ``u_bulk.u_gate_input``
becomes

::

    ((|active_enable) | (|enable_1) | (|enable_2) | reset)
      & ((tx_valid & active_enable[tx_branch]) | strobe_seen | strobe_seen_delayed | reset)

where ``strobe_seen_delayed`` is ``strobe_seen`` one cycle later, a new
register of ``u_bulk`` without reset. The TX input register (``data_1``,
``branch_1``, ``set_1``) then loads for every sample that ``u_bulk``
accepts, in the two cycles after each strobe whatever their slot, and in
reset. It holds in every other slot of a disabled branch or an invalid
sample. It is read only under ``valid_1``, so the loads after a strobe are
harmless. The copies ``enable_1``, ``enable_2``, ``select_1`` and
``select_2`` hold exactly their release 2.0 values in every cycle. No port
changes in any cycle, so the model is unchanged.

The RTL of release 2.1 is release 2.0's twice-patched copy with one more
patch, applied by make to a copy of its own. The frozen RTL and release
2.0's copies stay as they are.

13.2 Spare cells and nets
-------------------------

The change is a script on release 2.0's routed database. It finds the
registers by name and the islands by distance: ``spare_i17`` stands 12.7 um
from ``strobe_seen`` and ``spare_i13`` 11.2 um from the gate. It uses the
nine spares given below. No cell is added, removed, moved or resized.

================  ==========  ===================================================
Spare             Cell        Function
================  ==========  ===================================================
spare_i17_inv0    INVx2       ``strobe_seen`` from the register's QN
spare_i17_flop    SDFHx1      ``strobe_seen_delayed``, on the spares' own tree
spare_i17_nand0   NAND2x1     strobe term, the OR of ``strobe_seen`` and its
                              delayed copy taken from both QN outputs
spare_i17_buf1    BUFx2       driver of the strobe term's 100 um wire to
                              ``spare_i13``
spare_i17_buf0    BUFx2       hold pad of the scan link after the flop
spare_i13_or0     OR2x2       strobe term or reset
spare_i13_and0    AND2x2      present enable and ``tx_valid``
spare_i13_aoi0    AOI22x1     new enable, inverted
spare_i13_inv0    INVx2       new enable, on the gate's ENA pin
================  ==========  ===================================================

The gate beside ``u_bulk.u_gate_input`` takes the branch enable of the slot
and ``tx_valid`` ahead of the cell that ANDs them with the inverted reset
for ``valid_1``, and gives the enable as

::

    not ((enable & tx_valid & branch_enable) | (enable & (strobe_term | reset)))

inverted. Since the reset is in the second term, this equals the equation
of section 13.1. Two cells differ from section 12.4: the flops give QN
alone, so the strobe term is a NAND2 of the two inverted values and not an
OR2, and the slot term enters the last gate but one, as section 13.4
explains. Two buffers are added where a report asked for them. Driven by the
NAND2 alone, the strobe term's wire reached the OR2 with a slew of 324 ps
at SS against the limit of 320 ps, and the scan link after the flop missed
hold at FF by 2.8 ps on the global route, because the spares' tree reaches
the flop 25 ps ahead of the next flop's clock.

The change touches 20 nets: nine new nets of the spares, seven nets that
gain or lose a pin (``strobe_seen`` inverted, the present enable, the branch
enable, ``tx_valid`` after its input buffer, a reset net, the chain link and
its scan enable) and the four tie nets of the two islands. Each is rerouted
in full, inside release 1.0's edge keep-outs, so the abstract stays equal to
release 1.0's byte for byte. Release 2.0 sets ``dont_touch`` on the
combinational spares and the tie nets, so the script clears it on exactly
the cells and nets that it edits and sets it again after them.

13.3 Scan chain
---------------

The used flop joins the chain link that its wiring lengthens least, between
``u_cfg.u_registers.bus_data[19]`` and ``u_cfg.u_registers.bus_data[0]`` of
chain 12, with the scan enable of ``bus_data[0]``. Chain 12 grows from 1,191
to 1,192 flops, and the flop stands at position 109 from ``scan_in[12]``.
It adds one inversion on the chain after it, which the scan shift check
simulates. The floorplan and scan check and the scan shift check take the
used spares, their connections and the chain place from the list that the
change writes. Every other spare keeps the rule of release 2.0.

13.4 Timing of the new enable
-----------------------------

The gate's clock pin stands early in the tree, at 126 ps at SS, while the
TX ports arrive 270 ps after the tree's mean arrival of 265 ps. The enable
must settle 32 to 42 ps before the gate's clock, about 752 ps after the
launching edge. The branch enable of the slot leaves the cell that selects
it by ``tx_branch`` at 781 ps, which is already 29 ps late before any spare
cell is added. No metal-only change of this gate can meet setup at SS. The
three structures tried are given below, with the setup slack of the gate's
enable at SS on the change's global route with estimated parasitics.

==============================================  =================
Structure                                       Setup slack at SS
==============================================  =================
OR2, OR2 and AND2 of section 12.4                       -159.5 ps
AOI22 and INV, slot term after its AND3                 -134.0 ps
AND2, AOI22 and INV, slot term ahead of it              -104.5 ps
==============================================  =================

The last is the built one. On the routed block with extracted parasitics
its slack is -80.6 ps. At SS the gate can then miss the first cycle of an
accepted sample. This miss stands in the open items with its cause, and the
mend is an RTL change of the base, such as a gate of the input register
alone whose clock pin stands late in the tree. Hold at FF of the new paths
and of the scan link is met.

13.5 Sign-off and targets
-------------------------

Release 2.1 has its own sign-off configuration, ``pimc-metal``. It includes
the locked limits of the block, has the modes ``func`` and ``shift``, names
the thrice-patched copies, and holds release 2.0's final layout frozen: the
base layers, the pins and their order, the outline, the ports, the clock
tree and the layers M8, M9, V7 and V8. Its goals are given below.

===================  ==========  =============================================
Goal                 Bound       Basis
===================  ==========  =============================================
``cells_added``      0           metal-only change
``cells_removed``    0           metal-only change
``cells_moved``      0           metal-only change
``cells_resized``    0           metal-only change
``nets_rerouted``    40          20 touched nets and as many again
``power_mw``         119.74      full-load target, derived below
``clock_skew_ns``    0.0349      release 1.0's 29.9 ps plus 5 ps
``port_skew_ns``     0.0205      release 1.0's 18.5 ps plus 2 ps
===================  ==========  =============================================

The detailed router of an ECO may rip up and reroute an untouched net where
a pin of a touched net has no access point, so the bound on rerouted nets
gives it one such net for each touched net. The power goal is derived as in
section 12.6 from release 2.0's readings, as given below.

===============================================  ==========
Quantity                                         Value
===============================================  ==========
Full-load cell power, release 2.0, own script    75.34 mW
Target, plus 0.5%                                75.72 mW
Cell power, release 2.0, sign-off power check    73.99 mW
Ratio of the two readings                        0.9821
Target scaled by the ratio                       74.36 mW
SRAM, release 2.0, sign-off power check          45.39 mW
``power_mw`` at most                             119.74 mW
===============================================  ==========

Partial-load standard-cell power must be at most 30.39 mW, release 2.0's
30.45 mW less half of the change's estimated 0.125 mW, and full-load and
idle power at most 75.72 and 5.57 mW, release 2.0's 75.34 and 5.54 mW plus
0.5%. Every other target of the requirements must hold on release 2.1 from
its own runs, as for release 2.0, and its abstract must equal release 1.0's
byte for byte.

14. Release 3.0
===============

Release 3.0 is the block for the next revision of the chip in place of
release 2.0. It carries release 2.0's function with three repairs, built
afresh from the RTL through release 2.0's flow, in release 1.0's outline
and with its pins and abstract, and with spare cells for later metal-only
changes. Release 2.1's change of the TX input gate is not in it, because its
enable misses setup at SS (section 13.4).

14.1 Sources
------------

The RTL is release 2.0's twice-patched copy with one more patch, applied by
make to a copy in the release's build folder. The patch repairs the
following, at their causes, and changes no port.

=================================  ==========================================  ===============
Fault                              Repair                                      Section
=================================  ==========================================  ===============
A fabric reset loads the port's    The entries of both configuration FIFOs     7.2
bits into every command FIFO       load only on a push, and the parser pops
entry, and the parser can execute  nothing in reset.
one before its own reset.
A core reset reaches the fabric    The fabric side takes the indication        7.2
side's registers and               through ``u_cfg.u_core_held_sync``. A core
``cfg_in_tready`` at any point of  reset empties only the response FIFO, its
the ``clk_fabric`` period.         core half once the fabric side is held.
                                   The parser drops the words of the packets
                                   that it cuts by their start flag.
The residual capture starts on a   The index of an estimate buffer entry is    4.7, 6.2, 6.8
pairing that is not ``m*`` after   that of ``m*`` through disables, and an
a disable or a core reset.         entry with no TX sample since core reset
                                   is not tapped.
=================================  ==========================================  ===============

The patch adds 35 registers and 4 clock gates. In ``u_cfg`` these are the
two stages of each of the handshake's new synchronizers, the start flag of
each command FIFO entry, a copy of the synchronized write pointer one cycle
later, the drop flag of the parser, two more FIFO reset registers and the
5-bit guard of the reset request in place of its flag, less the fabric's
discard flag. In ``u_rx`` they are the flag of each estimate buffer entry,
whose index has a clock gate of its own. Synthesis runs
the release's script with its options. The testbench is release 1.2's with
one more patch, whose tests of the three faults fail on release 2.0's RTL.

14.2 Layout
-----------

The layout is release 2.0's flow with the spare islands of section 12.3 and
the edge keep-outs of section 12.2. The routing ECO of the edge band has
steps of its own (``repair/edge_eco.tcl``): the scan pin pairs of chains 10
and 14, as in release 2.0, and two line ends that the router left past
release 1.0's obstructions. The abstract must then equal release 1.0's
byte for byte.

14.3 Sign-off and targets
-------------------------

Release 3.0 has its own sign-off configuration, ``pimc-repair``. It
includes the locked limits of the block, has the modes ``func`` and
``shift``, names the repaired copies and takes its layout from its own build
folder. Its reset crossing entry lists exactly the reset synchronizer stages
and the first stages of the handshake's two synchronizers, the only
registers of one clock domain that a reset or the handshake of the other
reaches. Its goals are given below.

=================  ==========  ===============================================
Goal               Bound       Basis
=================  ==========  ===============================================
``power_mw``       120.12      full-load target, derived below
``clock_skew_ns``  0.0349      release 1.0's 29.9 ps plus 5 ps
``port_skew_ns``   0.0205      release 1.0's 18.5 ps plus 2 ps
=================  ==========  ===============================================

Full-load standard-cell power must be at most 76.09 mW, release 2.0's
75.34 mW plus 1% for the index registers, which load with every TX sample.
The power goal is derived from release 2.0's readings as in section 13.5,
as given below.

===============================================  ==========
Quantity                                         Value
===============================================  ==========
Full-load cell power, release 2.0, own script    75.34 mW
Target, plus 1%                                  76.09 mW
Cell power, release 2.0, sign-off power check    73.99 mW
Ratio of the two readings                        0.9821
Target scaled by the ratio                       74.73 mW
SRAM, release 2.0, sign-off power check          45.39 mW
``power_mw`` at most                             120.12 mW
===============================================  ==========

Every other target of the requirements must hold on release 3.0 from its
own runs, as for release 2.0, and its abstract must equal release 1.0's
byte for byte.

15. Release 3.1
===============

Release 3.1 is the block for the next revision of the chip in place of
release 3.0. It carries release 3.0's function with the drain of the
command FIFO after a core reset repaired, built afresh from the RTL through
release 3.0's flow, in release 1.0's outline and with its pins and
abstract, and with the spare islands of section 12.3.

15.1 Sources
------------

The RTL is release 3.0's copy with one more patch, which repairs the
following and changes no port.

=================================  ==========================================  =======
Fault                              Repair                                      Section
=================================  ==========================================  =======
After a core reset of a few        The command FIFO keeps a drain mark, the    7.2
cycles, whole packets that wait    write pointer of the reset's last cycle,
in the command FIFO are executed   and the parser drops words until its read
and answered. The drain lasted     pointer reaches the mark, after the reset
only while the synchronized reset  too. A drained word never becomes a beat.
was high and popped one word a
cycle.
=================================  ==========================================  =======

The patch adds 6 registers and one clock gate in ``u_cfg``: the 5-bit mark
behind its own gate, enabled by the core reset or the FIFO's read reset,
and the drain flag. The testbench is release 3.0's
with one more patch, whose rounds of the fault fail on release 3.0's RTL.

15.2 Synthesis
--------------

Release 3.0's synthesis came out 3,111 cells larger than release 2.0's
(86,311 against 83,200), although its patch added 35 registers. About 170 of
them lie in the configuration unit. The rest lie in units that the patch
does not touch, the de-rotator, the solver and the lanes, whose cell mix
moved from complex gates and full adders to small, fast gates and SLVT
cells. The trigger is the term ``response_held`` in the fabric side's
response load. With it, synthesis gives each clock a timing aim of its
own, plans the core clock's operators against a looser period, and then
maps them back to 678 ps with many more small cells. Without the term the
aim stays one figure, but the term is needed for the function (section
7.2, step 3 of the handshake).

Release 3.1 is synthesized at the higher effort, which plans the
operators again. The counts are given below, each from the release's own
synthesis script.

=============================  ==========  ==========
Synthesis                      Cells       Registers
=============================  ==========  ==========
Release 2.0, normal effort     83,200      19,056
Release 3.0, normal effort     86,311      19,091
Release 3.1, normal effort     84,522      19,097
Release 3.1, higher effort     82,693      19,097
=============================  ==========  ==========

15.3 Layout
-----------

The layout is release 3.0's flow. Global routing repairs hold ahead of
setup (the make variable ``GROUTE_HOLD_FIRST``, which release 3.1's build
alone sets), because the setup repair is taken back whole when it costs hold
slack, and the SRAM write-data inputs reach it missing hold. The routing
ECO of the edge band has steps of its own (``drain/edge_eco.tcl``), for the
scan pin pairs of chains 6 and 7 and of chain 14 and for three line ends by
the notch that the router left past release 1.0's obstructions. The clock
tree needs no ECO. The abstract must then equal release 1.0's byte for
byte.

15.4 Sign-off and targets
-------------------------

Release 3.1 has its own sign-off configuration, ``pimc-drain``, in the form
of release 3.0's (section 14.3) with the same goals. Every target of the
requirements must hold on release 3.1 from its own runs, and the placed
cell count must not exceed release 2.0's 94,949.
