.. ===========================================================================
.. interface.rst    PIM canceller ports, packets and registers
.. ===========================================================================

======================================
Gangjin-PIMC interface specification
======================================

1. Ports
========

Every sample port carries one 32-bit IQ sample (I in bits 31:16, Q in bits
15:0, each 16-bit two's complement), a valid bit and a 2-bit branch tag. The
ports are listed below with the edge of the outline on which each is placed.

==========================  =====  ==========  ===============  ==========================================
Port                        Dir    Clock       Edge             Function
==========================  =====  ==========  ===============  ==========================================
``clk_core``                in                 south            core clock, 1474.56 MHz
``clk_fabric``              in                 south            fabric clock, 245.76 MHz
``rst_core_n``              in     async       south            core reset, active low
``rst_fabric_n``            in     async       south            fabric reset, active low
``tx_data[31:0]``           in     clk_core    west             TX sample from the DPD block
``tx_valid``                in     clk_core    west             TX sample valid
``tx_branch[1:0]``          in     clk_core    west             TX branch tag
``rx_in_data[31:0]``        in     clk_core    notch, west      RX sample
``rx_in_valid``             in     clk_core    notch, west      RX sample valid
``rx_in_branch[1:0]``       in     clk_core    notch, west      RX branch tag
``rx_out_data[31:0]``       out    clk_core    notch, south     corrected RX sample
``rx_out_valid``            out    clk_core    notch, south     corrected sample valid
``rx_out_branch[1:0]``      out    clk_core    notch, south     corrected sample branch tag
``slot_strobe``             in     clk_core    south            applies staged settings and commits
``cfg_in_tdata[31:0]``      in     clk_fabric  south            command stream data
``cfg_in_tvalid``           in     clk_fabric  south            command stream valid
``cfg_in_tlast``            in     clk_fabric  south            command stream last beat of a packet
``cfg_in_tready``           out    clk_fabric  south            command stream ready
``cfg_out_tdata[31:0]``     out    clk_fabric  south            response stream data
``cfg_out_tvalid``          out    clk_fabric  south            response stream valid
``cfg_out_tlast``           out    clk_fabric  south            response stream last beat
``cfg_out_tready``          in     clk_fabric  south            response stream ready
``test_mode``               in     static      south            scan test mode
``scan_en``                 in     both        south            scan shift enable
``scan_in[15:0]``           in     both        south            scan chain inputs
``scan_out[15:0]``          out    both        south            scan chain outputs
==========================  =====  ==========  ===============  ==========================================

``test_mode`` and ``scan_en`` are low in functional operation. The input and
output budgets are 270 ps (TX), 240 ps (RX in and out), 300 ps (strobe) and
1.8 ns (configuration) of the respective clock period.

2. Sample timing
================

2.1 Transmit and receive streams
--------------------------------

A sample is taken in every cycle in which its valid bit is high. Each branch
carries one sample every four cycles in normal operation, but the block does
not rely on the order of the tags. The TX and RX interleaves may differ in
phase. A valid gap on TX is expected at the same sample position of that
branch on RX.

2.2 Latency and pairing
-----------------------

An RX sample on the port in cycle t appears corrected on ``rx_out_*`` in cycle
t + 4. It is corrected with the estimate of the latest TX sample m of the same
branch that was on the port in cycle ``t + 1 - L_EST`` or earlier, with
``L_EST`` = 40. That estimate is formed from the delayed TX samples
``x[m - D]`` to ``x[m - D - 9]`` (window lags -1 to 8), where D is the bulk
delay of the weight set that sample m took. The arithmetic is given in the
block specification, section 4.

When ``rx_in_valid`` is low, ``rx_out_valid`` is low four cycles later and
``rx_out_data`` and ``rx_out_branch`` hold their last values. After core reset
all three are zero.

2.3 Slot strobe
---------------

A strobe on the port in cycle t applies to TX and RX samples on the port in
cycle t + 1 and later. It copies the staged branch enables and NCO steps and
switches every branch whose commit is pending. The first TX sample of a
switched branch on the port after cycle t is the first to use the new weight
set and delay, and the RX sample that it corrects is the first corrected with
it. A commit made in cycle t is applied by a strobe in cycle t + 1 or later.

A branch that is enabled by a strobe outputs its RX samples uncorrected until
its history count is valid (block specification, section 4.1): at least D + 10
TX samples of the branch after the strobe. A branch disabled by a strobe
passes its RX samples unchanged from cycle t + 1 on.

3. Configuration packets
========================

3.1 Stream rules
----------------

The command stream ``cfg_in`` and the response stream ``cfg_out`` are 32-bit
AXI4-Stream interfaces on ``clk_fabric``. A beat is taken when ``tvalid`` and
``tready`` are both high. Packets are separated by ``tlast``. Every command
packet gets exactly one response packet, in order, except a packet cut by a
reset (section 5). The block holds ``cfg_out_tvalid`` and the beat until it is
taken. ``cfg_in_tready`` falls when the command FIFO (16 beats) is full, and
the parser stops while the response FIFO (16 beats) is full, so backpressure
on ``cfg_out`` eventually reaches ``cfg_in``.

3.2 Command packets
-------------------

Each packet begins with a header word, given below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
31:28      opcode      1 write, 2 read; any other value is an error
27:24      (reserved)  ignored
23:16      count       number of registers, N, from 1 to 64
15:12      (reserved)  ignored
11:0       address     register address of the first word
=========  ==========  ======================================================

A write packet is the header followed by N data words, with ``tlast`` on the
last data word. The data words go to addresses A, A + 1, ..., A + N - 1. A
read packet is the header alone, with ``tlast`` on it.

A read must lie within one block of the register map. The blocks are 0x000
to 0x00C, 0x010 to 0x01B, TERM and WEIGHT (0x100 to 0x100 + 8 ``LANES`` - 1)
and their active copies (0x180 to 0x180 + 8 ``LANES`` - 1). A read whose
first or last address lies outside every block, or whose two ends lie in
different blocks, answers ADDRESS with N data words. Before release 1.1 the
second block ended at 0x017.

Words are executed in order, each as soon as it arrives. An error in one word
does not stop the others, and the response reports the first error of the
packet. Within one word, ADDRESS is checked before VALUE and VALUE before
BUSY. An address past 0xFFF (A + N - 1 above it) is unmapped. A write response
is sent once the last word of the packet has landed, or after the ``tlast`` of
a discarded tail.

3.3 Response packets
--------------------

Each response begins with a header that echoes the command, given below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
31:28      opcode      opcode of the command, as received
27:24      status      0 if every word succeeded, else the first error code
23:16      count       N of the command
15:12      (zero)
11:0       address     address of the command
=========  ==========  ======================================================

A write response is the header alone, with ``tlast``. A read response with
status 0, 2 or 5 is the header followed by N data words, with ``tlast`` on the
last; the words of addresses that are not readable read as zero. Any other
error gives the header alone, with ``tlast``.

The status codes are listed below.

======  ==========  =======================================================================
Code    Name        Cause
======  ==========  =======================================================================
0       OK          every word succeeded
1       OPCODE      opcode other than 1 or 2; the rest of the packet is discarded up to tlast
2       ADDRESS     a word addressed a register that does not exist, or wrote a read-only one
3       VALUE       a written value is out of range; that word is ignored
4       LENGTH      N is 0, tlast came before N data words, or did not come after them
5       BUSY        a write was refused because a solve runs or a commit is pending
======  ==========  =======================================================================

For LENGTH the rule is as follows. N = 0 or N above 64 gives the header
response only, and the packet is discarded up to ``tlast``. A write whose ``tlast`` comes early
executes the words received. A write with more than N data words executes N
and discards the rest up to ``tlast``. A read header without ``tlast``
executes no read, and the following words are discarded up to ``tlast``.

4. Registers
============

4.1 Register map
----------------

The registers are 32 bits wide and addressed by word. Staged registers take
effect at the next strobe, and reads return the staged value. Shadow
registers belong to the shadow weight set and take effect at the strobe that
switches their branch after a commit. Bits not listed read as zero and are
ignored on write.

===============  ==============  ======  ====================================================================
Address          Name            Access  Content
===============  ==============  ======  ====================================================================
0x000            ID              RO      0x50494D00 + LANES
0x001            ENABLE          RW      staged branch enables, bits 3:0
0x002            ENABLE_ACTIVE   RO      active branch enables, bits 3:0
0x003            PENDING         RO      commit pending per branch, bits 3:0
0x004 + b        NCO_STEP[b]     RW      staged 32-bit phase step of branch b (turns x 2^32)
0x008            SOLVE           RW      bits 1:0 branch, 12:4 base B, 19:16 term limit K, 31 start
0x009            SOLVE_STATUS    RO      solver state and result, section 4.3
0x00A            CORR_FLOOR      RW      F_c, 32 bits (reset 256)
0x00B            NORM_FLOOR      RW      F_n, 32 bits (reset 256)
0x00C            COMMIT          WO      bits 3:0 mark branches pending
0x010 + b        DELAY[b]        RW      shadow bulk delay of branch b, 4 to 511
0x014 + b        DELAY_ACTIVE    RO      active bulk delay of branch b
0x018 + b        SAT_COUNT[b]    RW      saturated RX output samples of branch b, bits 15:0 (from release 1.1)
0x100 + 8i+2b    TERM[i][b]      RW      shadow term of lane i, branch b: bits 6:0 index, bit 8 in use
0x101 + 8i+2b    WEIGHT[i][b]    RW      shadow weight: bits 13:0 I, 29:16 Q, Q2.12
0x180 + 8i+2b    TERM_ACT[i][b]  RO      active term, as TERM
0x181 + 8i+2b    WEIGHT_ACT      RO      active weight, as WEIGHT
===============  ==============  ======  ====================================================================

Lanes i from 0 to ``LANES - 1`` exist. Every other address is unmapped. Reads
of WO registers return zero. The value ranges are checked on write, on the listed bits only: DELAY
bits 8:0 from 4 to 511, term index bits 6:0 from 0 to 71, SOLVE term limit
bits 19:16 from 0 to ``LANES`` (0 means ``LANES``). Weights and steps take any
value.

4.2 Register rules
------------------

A SOLVE write with bit 31 set starts a solve (block specification, section 6)
with the fields of that word. A SOLVE write with bit 31 clear only stores the
fields. Bit 31 reads as zero.

Writes of DELAY, TERM, WEIGHT, COMMIT and of SOLVE with the start bit are
refused with BUSY while a solve runs. A SOLVE start is also refused with BUSY
while any branch has a commit pending. A refused word changes nothing.

The floors and the SOLVE fields are sampled at the start, so writing them
during a solve affects only the next one.

SAT_COUNT[b] (from release 1.1) counts the corrected RX output samples of
branch b whose exact 17-bit difference ``r - E`` lies outside the 16-bit
range in I or in Q, so that ``sat_16`` clipped it (block specification,
section 4.7). A sample clipped in both I and Q counts once. A disabled
branch passes its samples unchanged and never counts. The counter holds at
0xFFFF. A write of any value clears it and answers OK. The value is not
checked. Release 1.0 answers ADDRESS for 0x018 to 0x01B.

The count follows the output port. A clipped sample that leaves on
``rx_out`` in core cycle c is counted at the end of cycle c. A read returns
the count of the cycle in which the register file samples the counter for
that word, so a read in traffic may include a sample that leaves close to
it or not. A clear issued in core cycle u (block specification, section 5.1)
acts at the end of cycle u + 1, at the edge that loads a staged ENABLE issued
in u, so a clipped sample that leaves on ``rx_out`` in cycle u + 1 or later
is counted after it.

4.3 SOLVE_STATUS
----------------

The solver state and the result of the last solve are given below.

=======  ============  ==============================================================
Bits     Field         Meaning
=======  ============  ==============================================================
31       busy          a solve runs (armed, capturing or computing)
30       armed         waiting for the strobe that starts the capture
29:27    result        result code of the last solve (block specification, 6.7)
26:25    stop          for COMMITTED: 0 term limit, 1 corr floor, 2 norm floor
24:21    terms         accepted terms ``K_a``
20:12    lag           ``l*`` of the last lag search
11:2     delay         ``D_n`` of the last lag search
1:0      branch        branch of the last solve
=======  ============  ==============================================================

A new start clears result, stop, terms, lag and delay to zero, and sets the
branch field. While busy is 1 the fields show the running solve: lag and
delay from the end of its lag search, stop and terms from the end of its
term selection (a stop that ends in NO_TERM reads 0 again with the result),
and result from the last cycle before busy falls. The stop field is zero for
every result but COMMITTED. For LAG_RANGE the delay field holds ``D_n``
modulo 1024.

5. Resets and the configuration interface
=========================================

5.1 Fabric reset
----------------

A fabric reset, synchronized into the core, empties both sides of both FIFOs
and clears the packet parser. A packet that was in progress is lost and gets
no response, and no packet is executed twice. Because words are executed as
they arrive (section 3.2), the data words of a cut write packet that reached
the core before the reset keep their effect, and the rest are discarded. A
host that needs a packet to take effect whole writes it again after the
reset. ``cfg_in_tready`` and
``cfg_out_tvalid`` are low until both domains are out of reset. Settings,
weight sets, pending commits, a running solve and the saturation counters
are not affected.

5.2 Core reset
--------------

A core reset returns every register to its reset value (block specification,
section 7.2), clears the saturation counters (from release 1.1) and empties
the response FIFO. From release 3.0 the fabric side learns of it through a
synchronizer on ``clk_fabric``, so that ``cfg_in_tready`` and the response
port change only at ``clk_fabric`` edges. ``cfg_in_tready`` falls after the
second or third rising edge of ``clk_fabric`` that follows the assertion of
``rst_core_n`` and stays low until both domains are out of reset. The block
discards every command word taken before the reset or while it lasts, whole
packets that wait in the command FIFO included, except as the next
paragraph allows for its last three core cycles, and keeps every word taken
after ``rst_core_n`` rises (from release 3.1). A discarded packet is never
executed and gets no response.

A command packet that the host is sending when the core reset comes, or
whose first beat is taken while ``rst_core_n`` is low, is discarded up to
its ``tlast`` and gets no response. A packet whose first beat is taken in the
last three core cycles before ``rst_core_n`` rises can be executed instead. A
command packet that starts after both domains are out of reset, even in the
first cycle, is executed normally, also when its first beat is taken before
``cfg_in_tready`` falls. A response beat that the block was offering stays
offered until it is taken. Response beats that were in the FIFO can still be
offered in the first three cycles of ``clk_fabric`` after the assertion. If
the response packet was not complete, it is closed by one more beat,
0xF6000000 with ``tlast`` (opcode 15, status 6, reset).

6. Requests that meet
=====================

The outcome where two requests meet on one resource is given below.

===================================================  ==========================================================
Case                                                 Outcome
===================================================  ==========================================================
Shadow write (DELAY, TERM, WEIGHT) during a solve    refused with BUSY; the solver owns the shadow sets
COMMIT write during a solve                          refused with BUSY
SOLVE start while a solve runs                       refused with BUSY; the running solve is not affected
SOLVE start while a commit is pending                refused with BUSY
Strobe in the cycle of a commit                      the commit waits for the next strobe
Strobe and a shadow write within 48 cycles           the write waits for the shadow copy, then lands
COMMIT write within 48 cycles after a switch         the COMMIT word waits until the shadow copy of every
                                                     branch that it marks is done
Strobe during a capture                              applies staged enables and steps; disabling the captured
                                                     branch makes the capture void
Branch disabled while it is captured                 result VOID, nothing committed
Two packets that write one register                  executed in order; the last one stays
ENABLE or NCO_STEP written twice before a strobe     the last staged value is applied
Clear of SAT_COUNT[b] and a clipped sample of b      the sample is counted after the clear, so the counter
counted in the same cycle                            reads 1
Read of SAT_COUNT[b] during traffic of branch b      the count at the cycle in which the register file
                                                     samples the counter for that word
Core reset during traffic                            the counters read zero; samples clipped before the
                                                     reset are not counted after it
===================================================  ==========================================================
