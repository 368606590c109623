.. ----------------------------------------------------------------
.. interface.rst : ports, registers and ordering of duplicate_removal
.. ----------------------------------------------------------------

===========================================
duplicate_removal: interface specification
===========================================

1. Overview
===========

``duplicate_removal`` takes fitted track candidates from four fit workers,
removes or merges duplicates within each seed, and sends the survivors of each
event to the track output formatter. Everything that the block does is
visible at its ports and registers as described here. The arithmetic and the
outcome of each candidate are defined in the block specification, sections 4
and 5.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the following table. Budgets count from the mean
clock arrival at the registers, with a ``BUFx2_ASAP7_75t_L`` driving every
input and a load of 4 fF (10 fF on ``out_*``) on every output.

=====================  ===  =====  =========  ========  ==========
Port                   Dir  Width  Clock      Budget    Edge
=====================  ===  =====  =========  ========  ==========
``clk``                in   1                           south
``rst_n``              in   1      async                south
``reg_clk``            in   1                           north
``reg_rst_n``          in   1      async                north
``fwN_valid``          in   1      clk        470 ps    west
``fwN_data``           in   256    clk        470 ps    west
``fwN_ready``          out  1      clk        470 ps    west
``out_valid``          out  1      clk        590 ps    east
``out_data``           out  256    clk        590 ps    east
``out_ready``          in   1      clk        590 ps    east
``csr_req``            in   1      reg_clk    4 ns      north
``csr_we``             in   1      reg_clk    4 ns      north
``csr_addr``           in   16     reg_clk    4 ns      north
``csr_wdata``          in   32     reg_clk    4 ns      north
``csr_ack``            out  1      reg_clk    4 ns      north
``csr_rdata``          out  32     reg_clk    4 ns      north
``scan_en``            in   1      static               south
``test_mode``          in   1      static               south
``scan_in``            in   16     shift      4 ns      south
``scan_out``           out  16     shift      4 ns      south
=====================  ===  =====  =========  ========  ==========

2.2 Fit-worker ports
--------------------

A record is taken on a rising edge of ``clk`` at which ``fwN_valid`` and
``fwN_ready`` are both high. ``fwN_ready`` comes from a register. It is high
while the port's one-entry buffer is empty and the port is out of reset, so it
falls in the cycle after a transfer and rises again when the buffer is
released. The source may hold ``fwN_valid`` high at any time and may change
``fwN_data`` while ``fwN_ready`` is low.

A candidate is released when it is admitted. A marker record is released
without a compare pass, but only when the event half that the port's next
event will use has been drained. Until then ``fwN_ready`` stays low.

2.3 Output port
---------------

``out_valid`` and ``out_data`` come from registers. A record is taken on a
rising edge at which ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
record is taken. ``out_ready`` may be held low for any time. The records of
one event are sent in seed order, then slot order, and are followed by one
marker record (bit 250 set, all other bits zero but bit 254). Events are
sent in order.

Bit 254 of a marker record flags a truncated event. From release 1.4 on it
is set when at least one candidate of the event was dropped because its
seed had no free slot, the drops that OVERFLOW_DROPS counts. Releases 1.0
to 1.3 always send it as zero, so a formatter that reads it must take it as
zero from a block of an earlier release. Survivor records carry zero in
bits 254 and 255 in every release. The flag belongs to the event of the
marker alone: an overflow in the next event, even one that falls while the
marker waits at the port, sets the next marker's bit.

2.4 Register port
-----------------

The register port uses a four-phase handshake on ``reg_clk``:

#. The host raises ``csr_req`` with ``csr_addr``, ``csr_we`` and, for a
   write, ``csr_wdata`` stable.
#. The block raises ``csr_ack``. For a read, ``csr_rdata`` is valid from that
   edge until ``csr_ack`` falls.
#. The host drops ``csr_req``.
#. The block drops ``csr_ack``.

The host holds address, direction and data until ``csr_ack`` rises, and does
not raise ``csr_req`` again until ``csr_ack`` has fallen. A transfer takes
about four ``reg_clk`` cycles plus four ``clk`` cycles. ``csr_rdata`` is zero
from a write's acknowledge until the next read's acknowledge, but for a
read whose acknowledge returns during a reset (block specification 8.3).

3. Registers
============

The registers are listed in the following table. Addresses are byte
addresses. Any address not listed reads zero and ignores writes.

=======  ======================  ====  ===========  ===================================
Address  Name                    Type  Reset        Content
=======  ======================  ====  ===========  ===================================
0x0000   CHI2_CUT                RW    0x0001_0000  chi-square cut (31:0)
0x0004   STUB_THRESHOLD          RW    0x0000_0003  shared-stub threshold (2:0)
0x0008   MERGE_LIMIT             RW    0x0000_0003  merge limit (2:0), 0 turns merging off
0x0010   ADMITTED                RCS   0            candidates admitted
0x0014   MERGES                  RCS   0            merges, cascade merges included
0x0018   OVERFLOW_DROPS          RCS   0            candidates dropped for a full seed
0x001C   DUPLICATE_DROPS         RCS   0            probes dropped by the merge limit
0x0020   SURVIVORS_SENT          RCS   0            records sent, markers not counted
0x0024   EVENTS_CLOSED           RCS   0            marker records sent
0x0028   STALL_CYCLES            RCS   0            cycles with a port's valid high and ready low
0x002C   SINGULAR_BLOCKS         RCS   0            merged weight blocks with det <= 0
0x0030   MAX_DECISION_LATENCY    RC    0            largest decision latency seen (cycles)
0x0034   MAX_MERGE_LATENCY       RC    0            largest merge latency seen (cycles)
=======  ======================  ====  ===========  ===================================

RW bits above the listed field read zero. A write of any value to an RC or
RCS register clears it. The RCS registers are 32-bit event counters that
hold at 0xFFFF_FFFF rather than wrap. SINGULAR_BLOCKS can add 2 in one
cycle, and a sum past all ones also reads 0xFFFF_FFFF (0xFFFF_FFFE plus 2
reads 0xFFFF_FFFF). The RC registers hold the largest latency seen since
their last clear.

The table gives release 1.1. Release 1.0 differs only in that its RCS
registers wrap to zero past 0xFFFF_FFFF.

4. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Candidates of one seed on several ports
     - The arbiter admits one candidate every four cycles in round-robin
       order. The outcome equals processing the candidates one at a time in
       admission order, which the ports show as the order in which
       ``fwN_ready`` returns high after a candidate.
   * - Two records released in one cycle
     - Only one candidate is admitted in a cycle. A marker may be released in
       the same cycle as another port's candidate. The order between them is
       free, because a marker affects only its own port's later candidates.
   * - A read of a slot that an older candidate is writing
     - The younger candidate is compared with the older one's record as if
       the older one had finished. If the older one is dropped, the younger
       one is not compared with it. If it merges, the younger one is replayed
       after the merge.
   * - The drain against compare passes
     - The drain reads a closed event's half while passes work on the other
       half. They share the SRAM banks, and a pass, a write or a merge always
       has priority over a drain read. The records sent do not depend on the
       timing.
   * - A register write during a pass
     - Each candidate uses the cut, threshold and merge limit in force at its
       admission, also when it is replayed. A write applies from the next
       admitted candidate on.
   * - A counter update against a register read
     - A read returns the counter's value at one ``clk`` edge during the
       transfer. Which of the updates near that edge it includes is free.
       A counter takes each update at most four ``clk`` edges after its
       event: the admission, the stall cycle or the output transfer at the
       ports, or a pass's decision or a merge's write into the store (block
       specification 6.3 and 6.5).
   * - A counter update against a clearing write
     - The clear wins, and the counter reads zero after the write, losing an
       update in the same cycle. This holds also for a counter at
       0xFFFF_FFFF.
   * - A transfer overlapping ``rst_n``
     - A fit-worker or output transfer can complete at the first or second
       ``clk`` edge after ``rst_n`` falls, and its record is then lost to the
       reset. None completes from the third edge on. ``csr_ack`` falls, if
       high, at the second ``reg_clk`` edge. A register transfer not
       acknowledged by then completes after the core reset ends, against the
       reset values. One acknowledged before it is not performed again: if
       the host still holds ``csr_req``, ``csr_ack`` stays low until the host
       drops it (block specification 8.2).
   * - A transfer overlapping ``reg_rst_n``
     - ``csr_ack`` falls at the second ``reg_clk`` edge and stays low until
       the reset ends. A transfer that the host drops during the reset is
       abandoned, and its write may or may not have taken effect. One that it
       holds through the reset and that was not acknowledged before it is
       taken again after the reset and acknowledged once; its write may take
       effect twice. One acknowledged before the reset is not taken again,
       and ``csr_ack`` stays low until the host drops ``csr_req``. The core
       side is left with no pending acknowledge.
   * - The first cycle after a reset
     - A port opens at the fourth edge of its clock after the reset rises,
       or at the fifth where the rise falls within the setup and hold window
       of the chain's first flip-flop: ``fwN_ready`` rises at that edge, and
       ``out_valid`` and ``csr_ack`` can rise from it on. A record offered
       from the first cycle on is taken when the port opens.

5. Resets and their length
==========================

Each reset input is active low and may be asserted at any time. Both must be
held low for at least 64 ns. The core reset clears the ``clk`` domain,
including the configuration and the counters. The register reset clears only
the register port's front end.
