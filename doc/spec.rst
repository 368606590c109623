.. ----------------------------------------------------------------
.. spec.rst : duplicate_removal block specification
.. ----------------------------------------------------------------

==========================================================
duplicate_removal: Kalman-fitted candidate arbiter
==========================================================

1. Design
=========

``duplicate_removal`` removes duplicate track candidates in one phi sector of
the track trigger. Four Kalman fit workers deliver fitted candidates as 256-bit
records. Candidates of one seed are compared in pairs by a chi-square distance
on their helix parameters and by the number of stub indices that they share. A
new candidate that matches a stored one is merged into it by an
information-weighted refit, and the merged record is compared again against the
rest of its seed. When an event ends, the survivors are sent to the track
output formatter.

The block is one flat hardened level in ASAP7. The core clock runs at 850 MHz.
The candidate store uses eight ``fakeram_256x128`` macros. No 256x256 macro is
used anywhere.

The block contains the following units.

======================  ========================================================
Unit                    Function
======================  ========================================================
``input_port`` x4       one-entry buffer for each fit-worker port
``input_arbiter``       round-robin grant among buffers that hold a candidate
``slot_table``          valid bits, in-flight records, replay queue
``store_bank`` x4       two ``sram_256x128`` wrappers read in parallel
``compare_lane`` x2     residual, quadratic form and shared-stub count
``dedup_control``       passes, decisions, merge cascade, squash, event closing
``merge_unit``          weighted combination, reciprocal, refit, stub union
``output_drain``        survivors of a closed event to ``out_*``
``csr_bridge``          register port crossing between ``reg_clk`` and ``clk``
``csr_file``            configuration, counters and latency monitors
======================  ========================================================

The number of compare lanes is ``NUM_LANES`` = 2. One lane cannot keep the
four-cycle admission rate, and the first synthesis put two lanes nearer the
planned size than three (see the run records).

1.1 Status
----------

The RTL was frozen at commit f34acb6. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. One
change has followed: commit cd7223c builds the test-mode selects of the
reset chains from kit cells, after the sign-off run signoff-3 found the
bypassed reset input folded into the core logic by synthesis. Release 1.1
changes the counters by an ECO on release 1.0's layout (section 13).

The outline was fixed at RTL freeze from the 52% starting utilization of the
first floorplan of the frozen netlist with scan flip-flops, at an aspect of
about 1.3. The die is 170.100 um wide and 219.780 um tall (37,384.6 um2), and
the core is 165.780 um by 215.460 um (35,719 um2), 2.16 um inside the die
on every side.

2. Ports
========

All data ports are synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``. A transfer on a valid/ready port takes place on a
rising edge at which both are high. The ports are listed in the following
table. Budgets count from the mean clock arrival at the registers.

=====================  ===  =====  =========  ========  ===============================
Port                   Dir  Width  Clock      Budget    Notes
=====================  ===  =====  =========  ========  ===============================
``clk``                in   1                           core clock
``rst_n``              in   1      async                core reset, active low
``reg_clk``            in   1                           register clock
``reg_rst_n``          in   1      async                register reset, active low
``fwN_valid``          in   1      clk        470 ps    N = 0 to 3, west edge
``fwN_data``           in   256    clk        470 ps    candidate or marker record
``fwN_ready``          out  1      clk        470 ps    registered
``out_valid``          out  1      clk        590 ps    east edge, registered
``out_data``           out  256    clk        590 ps    registered
``out_ready``          in   1      clk        590 ps
``csr_req``            in   1      reg_clk    4 ns      north edge
``csr_we``             in   1      reg_clk    4 ns
``csr_addr``           in   16     reg_clk    4 ns      byte address
``csr_wdata``          in   32     reg_clk    4 ns
``csr_ack``            out  1      reg_clk    4 ns      registered
``csr_rdata``          out  32     reg_clk    4 ns      registered
``scan_en``            in   1      static               0 in functional mode
``test_mode``          in   1      static               0 in functional mode
``scan_in``            in   16     shift clk  4 ns      shift mode only
``scan_out``           out  16     shift clk  4 ns      low in the RTL, chain outputs
=====================  ===  =====  =========  ========  ===============================

Every port is driven by a ``BUFx2_ASAP7_75t_L`` at its source. Outputs see
4 fF, or 10 fF on ``out_*`` because the formatter is across the sector.

3. Record format
================

A record is 256 bits wide. Its fields are listed in the following table.
Parameters and the off-diagonal weights are two's complement. Diagonal weights,
stub indices and the fit chi-square are unsigned.

=============  ==============================  =====  ======================
Bits           Field                           Width  Name in this document
=============  ==============================  =====  ======================
17:0           q/pT                            18     x0
35:18          phi0                            18     x1
53:36          cot theta                       18     x2
71:54          z0                              18     x3
87:72          r-phi weight w11                16     a11
103:88         r-phi weight w12 (signed)       16     a12
119:104        r-phi weight w22                16     a22
135:120        r-z weight w11                  16     b11
151:136        r-z weight w12 (signed)         16     b12
167:152        r-z weight w22                  16     b22
227:168        stub index, layer l at 168+10l  6x10   stub[l]
243:228        fit chi-square                  16     chi2
249:244        seed number                     6      seed
250            end-of-event marker             1      marker
253:251        merge count                     3      count
254            truncated event (markers)       1      truncated
255            reserved                        1
=============  ==============================  =====  ======================

The r-phi block pairs (x0, x1) with weights (a11, a12, a22). The r-z block
pairs (x2, x3) with weights (b11, b12, b22). A stub index of all ones (1023)
means that the layer has no stub.

A record whose marker bit is set is a marker record. It carries no candidate
and closes the current event on its port. Its other bits are ignored on input.
The block sends a marker record with bit 250 set and every other bit zero,
except bit 254 from release 1.4 on (section 16).

The merge count and the reserved bits of an incoming candidate are ignored and
set to zero at admission. Stored and sent records carry the merge count that
section 5.3 defines and zero in the reserved bits.

4. Operation
============

4.1 Events and halves
---------------------

The store holds two events at once, in two halves. Event number E uses half
E mod 2. Each port keeps its own event number, which starts at 0 after reset
and rises by one each time that the port passes a marker record. A candidate
belongs to the event of its port at the time that it is admitted.

A port holds a marker in its buffer until the half of its next event (E + 1)
is free, meaning that event E - 1 has been drained. While the marker waits,
``fwN_ready`` stays low. A marker leaves the buffer without a grant from the
arbiter and is never compared or stored.

4.2 Admission
-------------

Each port has a one-entry buffer. ``fwN_ready`` is high when the buffer is
empty and the port is out of reset. The arbiter grants the buffers that hold a
candidate in round-robin order, starting after the port that was granted last
(port 0 first after reset). A grant is given only when a compare pass can
start (section 6.1). The granted buffer is released at the grant edge, so
``fwN_ready`` is high again in the next cycle.

Admission is the release of a buffer by a grant. Admission order is the order
in which candidates are admitted, and the ports show it as ``fwN_ready``
returning high after a candidate was taken. At admission the block samples the
chi-square cut, the shared-stub threshold and the merge limit, and the
candidate keeps these values through squash and replay (section 6.4). A
register write therefore applies from the next admitted candidate on.

4.3 Outcome
-----------

The outcome of the block is defined by the sequential process below, applied
to each admitted candidate P in admission order, with the configuration that P
sampled. The block may overlap candidates in its pipeline, but the records
that it sends, their order and its counters always equal those of this
process. The reference model in ``model/`` implements it bit-exactly.

A seed of a half has eight slots, 0 to 7. A slot is valid or free.

#. Compare P with every valid slot of its seed in its half, using the distance
   and the shared-stub count of section 5.1. A slot S matches P when
   distance(P, S) < cut and shared(P, S) >= threshold.
#. If no slot matches, P is stored in the lowest free slot of its seed. If the
   seed has no free slot, P is dropped and counted as an overflow drop.
#. Otherwise take the best match S: the smallest distance, and the lowest slot
   on a tie. If count(P) + count(S) + 1 > merge limit, P is dropped and counted
   as a duplicate drop. Otherwise P and S are merged (section 5.3), the merged
   record R replaces S in its slot, the merge is counted, and a cascade starts
   from R.
#. Cascade. Compare R, in slot b, with every valid slot of its seed other than
   b. If none matches, the cascade ends. Otherwise take the best match T in
   slot c. If count(R) + count(T) + 1 > merge limit, slot b is freed, the
   removal is counted as a duplicate drop, and the cascade ends. Otherwise R
   and T are merged with R as the probe and T as the stored record, the result
   replaces T in slot c, slot b is freed, the merge is counted, and the
   cascade goes on from the result in slot c.

With a merge limit of 0 every match drops the probe, so merging is off. The
limit applies to the merge count of the result, which counts the candidates
absorbed into a record. A cascade ends because each merge frees one slot.

4.4 Event closing and drain
---------------------------

Event E is closed when all four ports have passed the marker of E and every
candidate of E has reached its final state: stored with its last write in the
SRAM, dropped, or absorbed by a merge whose last write is in the SRAM. Events
are drained in order. The drain sends the valid slots of the half of E on
``out_*``, by seed from 0 to 63 and by slot from 0 to 7 within a seed, then
sends one marker record, and then frees every slot of the half. The event is
counted as closed when its marker record is sent.

``out_valid`` stays high with stable ``out_data`` until ``out_ready`` takes
the record. The drain may pause between records.

5. Arithmetic
=============

All arithmetic is on integers. A right shift ``>>>`` of a signed value is
arithmetic, so it rounds toward minus infinity. sat(v, lo, hi) clamps v to
the range [lo, hi].

5.1 Distance and shared stubs
-----------------------------

For a probe P and a stored record S, the residual of parameter i is

    d_i = x_i(P) - x_i(S)                       (19-bit signed)

    r_i = sat(d_i >>> k_i, -2047, 2047)         (12-bit signed)

with the fixed scales k = (2, 2, 3, 3) for q/pT, phi0, cot theta and z0.
The saturation range is symmetric, so two residuals r_i of opposite sign and
the same size weigh the same. The shift rounds toward minus infinity, so d_i
and -d_i can give residuals that differ by one. The range follows the rule of
section 6.1 of "A Study on the
Effects of Decoder Quantization of Digital Video Broadcasting - Return
Channel over Satellite (DVB-RCS) Turbo Codes": the largest magnitude that the
reference model produces between duplicate candidates sets the range, and
values beyond it are saturated. In the reference model's duplicate
generator the parameter spread of a duplicate is at most 8,188 counts of q/pT
or phi0 and 16,376 counts of cot theta or z0, which the scales map to 2,047.

The products and the quadratic form of each block use the stored record's
weights:

    q_rphi = a11(S) r0 r0 + 2 a12(S) r0 r1 + a22(S) r1 r1

    q_rz   = b11(S) r2 r2 + 2 b12(S) r2 r3 + b22(S) r3 r3

    Q      = q_rphi + q_rz                      (42-bit signed)

    distance = 2^32 - 1                         if Q < 0
             = min(Q >> 8, 2^32 - 1)            otherwise

A negative form, which only a weight block that is not positive semidefinite
gives, is clamped to the largest distance, so it never matches.

The shared-stub count is the number of layers l for which stub[l](P) =
stub[l](S) and stub[l](P) is not 1023.

5.2 Weight sum
--------------

A merge first adds the weight blocks of the probe P and the stored record S
element by element:

    A11 = a11(P) + a11(S),  A12 = a12(P) + a12(S),  A22 = a22(P) + a22(S)

The block overflows when A11 > 65535, A22 > 65535, A12 > 32767 or
A12 < -32768. An overflowing block is halved as a whole, with both diagonal
elements rounded up and the off-diagonal element rounded toward zero:

    W11 = (A11 + 1) >> 1,  W22 = (A22 + 1) >> 1,  W12 = A12 / 2 truncated

and s = 1. Otherwise W = A and s = 0. The rounding keeps a positive
semidefinite sum positive semidefinite, because the determinant of the halved
block is at least a quarter of the determinant of the sum. The r-z block is
treated the same way with its own s.

5.3 Merge
---------

For each block, with parameters (u, v) = (x0, x1) or (x2, x3), probe weights
(p11, p12, p22) and the summed weights W of section 5.2:

#. Difference: e_u = u(P) - u(S), e_v = v(P) - v(S) (19-bit signed).
#. Weighted difference: g_u = (p11 e_u + p12 e_v) >>> s and
   g_v = (p12 e_u + p22 e_v) >>> s (36-bit signed).
#. Determinant: det = W11 W22 - W12 W12 (33-bit signed).
#. If det <= 0, the block is not refitted. It keeps the parameters of S, and
   the block is counted as singular. Otherwise go on.
#. Adjugate product: h_u = W22 g_u - W12 g_v and h_v = W11 g_v - W12 g_u
   (53-bit signed).
#. Normalization: n is the number of leading zeros of det as a 32-bit value
   (0 to 31), m = (det << n) mod 2^32, and mh = m >> 16, so that
   32768 <= mh <= 65535.
#. Reciprocal table: j = (mh >> 7) - 256 (0 to 255) and
   y0 = TABLE[j] = floor((2^31 + c / 2) / c) with c = 32768 + 128 j + 64,
   which is 2^31 / c rounded to nearest. Every entry fits 16 bits.
#. Newton step: t = 2^32 - mh y0, then y1 = (y0 t) >> 31. Over every
   mantissa y1 lies between 32768 and 65535, so it fits 16 bits.
#. Scaling: z_u = (h_u y1) >>> (47 - n) and z_v = (h_v y1) >>> (47 - n).
#. Result: u(R) = sat(u(S) + z_u, -131072, 131071) and
   v(R) = sat(v(S) + z_v, -131072, 131071).

y1 approximates 2^47 / (det 2^n), so z approximates W^-1 g, and the
result is x_S + W^-1 W_P (x_P - x_S) for the block.

The other fields of the merged record R are:

==============  ========================================================
Field           Value
==============  ========================================================
weights         W of each block (section 5.2)
stub[l]         stub[l](S) if stub[l](P) is 1023 or equals stub[l](S),
                stub[l](P) if stub[l](S) is 1023, otherwise the stub of the
                record with the smaller chi2 (S on a tie)
chi2            min(chi2(P), chi2(S))
seed            seed(S)
marker          0
count           min(count(P) + count(S) + 1, 7)
reserved        0
==============  ========================================================

The probe of a merge is P for a new candidate and the cascade's record R in a
cascade. The stored record is the best match.

6. Pipeline
===========

Cycle n is the clock period that follows rising edge n. A value that is "at
the SRAM pins in cycle n" is loaded into the macro's input registers at edge n
and read or written by the macro at edge n + 1.

6.1 Compare pass
----------------

A pass compares one probe (a new candidate, a replayed candidate or a cascade
record) with the eight slots of its seed. It lasts four cycles. In cycle k
(k = 0 to 3) of a pass, lane j has slot c = 2k + j at the SRAM pins of bank
c mod 4, at address {half, seed, c div 4}. No bank is read twice in one cycle,
and each bank is free in two cycles of each pass. Free bank cycles carry
insertion writes, merge reads and writes, and the drain's reads, in that
order of priority.

A new pass may start every four cycles, so two passes overlap. A candidate is
admitted at the edge at which its pass's first address is loaded. Passes do
not start while a merge or cascade is pending, and replayed candidates start
before any new candidate.

6.2 Lane stages
---------------

Each lane takes one pair a cycle through these stages, counted from the cycle
k in which the pair's address is at the SRAM pins.

=====  =========================================================================
Cycle  Work
=====  =========================================================================
k      address at the SRAM pins
k+1    read data or forwarded record selected, residuals, saturation, stub compare
k+2    products r_i r_j
k+3    weighted products and block sums
k+4    distance, cut, threshold and fold into the pass's best match
=====  =========================================================================

The fold of cycle k+4 is registered at edge k+5. The pass decision, which is
keep, merge with slot S, drop, or end of cascade, is registered at edge 8 of
a pass whose first address was loaded at edge 0.

6.3 Decision latency
--------------------

The decision latency of a pass is the number of edges from the edge that loads
its first address to the edge that loads its decision. It is exactly 8 for
every pass. The monitor MAX_DECISION_LATENCY (section 7) keeps the largest
value measured.

6.4 Same-seed hazard, forwarding, squash and replay
---------------------------------------------------

A pass decides eight cycles after it starts, but the next pass starts four
cycles later, so the older candidate is still undecided while the younger one
reads its seed. The rules below make the pipeline give the outcome of section
4.3.

#. A kept candidate's slot becomes valid at its decision edge, and its record
   is written into the SRAM in the next free cycle of its bank (one or two
   cycles after the decision).
#. A younger pass that reads the lowest free slot of its seed takes, in
   place of the SRAM data, the record of the older candidate that is still
   undecided. No other decision can fall between that read and the older
   candidate's decision, so this is the slot that the older candidate takes
   if it is kept.
#. A younger pass also takes from ``slot_table`` the record of every older
   candidate whose decision is keep and whose write has not yet reached the
   SRAM.
#. A pass never sees its own record. A cascade pass masks the slot of its
   own record.
#. In the fold stage a pair whose record came from an older candidate that
   has since been dropped is ignored, and a pair from an older candidate that
   has since been kept is ranked by the slot that the older candidate finally
   took. The fold stage of a pass comes after the decision of every older
   candidate, so this is always known.
#. At its decision a kept candidate takes the lowest free slot of its seed as
   the slots stand after every older decision, and a candidate with no match
   and no free slot is dropped as an overflow.
#. When a pass decides to merge, admission stops and every younger candidate
   in flight is squashed. A squash releases the candidate's record in
   ``slot_table``, and the record waits in the replay queue with
   its sampled configuration. After the cascade ends, the queue is replayed in
   admission order ahead of new candidates, and each replay is compared as if it
   were new.

6.5 Merge timing and merge latency
----------------------------------

The merge start is the decision edge m of the pass that decides to merge. The
schedule, in cycles after m, is given in the following table.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
1      address of S at the SRAM pins of its bank
2      S read data, difference, weight sum, stub union
3      determinant and first weighted difference
4      second weighted difference, determinant sign, normalization
5      table read and adjugate products
6      Newton step, t = 2^32 - mh y0
7      Newton step, y1
8      scaling product, low half
9      scaling product, high half
10     denormalization and saturation into the result register
11     result into the bank's write register
12     write at the SRAM pins
=====  ===================================================================

The merged record is in the SRAM at edge m + 13, and a cascade pass whose
first address is loaded at edge m + 13 reads it. The merge latency is the
number of edges from m to the edge at which the merged record is written into
the SRAM. It is exactly 13, against the specification's bound of 14. The
monitor MAX_MERGE_LATENCY keeps the largest value measured.

6.6 Admission interval
----------------------

The admission interval is the number of cycles between two successive
admissions. While at least one buffer holds a candidate, no merge or cascade
is pending, the replay queue is empty and no port waits for a half, the
interval is exactly 4.

7. Registers
============

The register file is in the ``clk`` domain and is reached through the
register port (section 8.3). Addresses are byte addresses. Every address that
is not in the following table is unmapped: it reads zero and ignores writes.

=======  ======================  ====  ===========  ========================================
Address  Name                    Type  Reset        Description
=======  ======================  ====  ===========  ========================================
0x0000   CHI2_CUT                RW    0x0001_0000  chi-square cut, 32 bits
0x0004   STUB_THRESHOLD          RW    0x0000_0003  bits 2:0, shared-stub threshold
0x0008   MERGE_LIMIT             RW    0x0000_0003  bits 2:0, merge limit, 0 turns merging off
0x0010   ADMITTED                RC    0            candidates admitted (replays not counted)
0x0014   MERGES                  RC    0            merges done, cascade merges included
0x0018   OVERFLOW_DROPS          RC    0            candidates dropped for a full seed
0x001C   DUPLICATE_DROPS         RC    0            probes dropped by the merge limit
0x0020   SURVIVORS_SENT          RC    0            records sent, markers not counted
0x0024   EVENTS_CLOSED           RC    0            marker records sent
0x0028   STALL_CYCLES            RC    0            cycles with some fwN_valid high and fwN_ready low
0x002C   SINGULAR_BLOCKS         RC    0            merged blocks with det <= 0
0x0030   MAX_DECISION_LATENCY    RC    0            largest decision latency, in cycles
0x0034   MAX_MERGE_LATENCY       RC    0            largest merge latency, in cycles
=======  ======================  ====  ===========  ========================================

RW registers take the written value in the bits listed and read zero in the
others. RC registers are read-only registers of 32 bits. The eight event
counters, ADMITTED to SINGULAR_BLOCKS, wrap in release 1.0 and hold at
0xFFFF_FFFF in release 1.1 (section 13). A write of any value to an RC
register clears it. When a clear and an increment fall in
the same cycle, the clear wins and the register reads zero. A read returns
the value of the register at one ``clk`` edge during the transfer.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed in the following table. They are asynchronous to each
other.

===========  ===========  ================  ============  ===================================
Clock        Port         Functional        Shift         Domain
===========  ===========  ================  ============  ===================================
``clk``      ``clk``      1.176 ns          10 ns         everything but the bridge front end
``reg_clk``  ``reg_clk``  10 ns             10 ns         ``csr_bridge`` front end
===========  ===========  ================  ============  ===================================

In func mode ``clk`` may also run slower, at any period up to 10 ns.
``reg_clk`` may stop while no register transfer is in progress and neither
reset is low.

8.2 Resets
----------

Each reset is taken into its domain through a chain of three flip-flops
without an asynchronous clear, so that every output of the block changes only
after a clock edge of its own domain. Counted in edges of the domain's clock
after the reset input falls:

* at the second edge the ports of the domain are closed: ``fwN_ready`` and
  ``out_valid`` fall for ``rst_n``, ``csr_ack`` for either reset;
* at the third edge the logic of the domain is in reset.

A transfer can therefore complete at the first or second edge after the reset
falls, while the logic behind the port still runs. Its record or request is
then cleared by the reset. No port completes a transfer from the third edge
on, which is the first edge at which the logic is in reset.

When the reset input rises, the logic leaves reset at the third edge. A port
opens at the fourth edge of its clock after the reset rises, or at the fifth
where the rise falls within the setup and hold window of the chain's first
flip-flop: ``fwN_ready`` rises at that edge, and ``out_valid`` and
``csr_ack`` can rise from it on. The synchronizer flip-flops are kept
out of the scan chains. In test mode the chain is bypassed and the reset input
drives the logic directly.

``rst_n`` alone clears the ``clk`` domain: slots, pipelines, buffers,
counters, monitors and configuration. ``rst_n`` is also taken into the
``reg_clk`` domain by its own three-flop chain. While that copy is active,
``csr_ack`` is held low and the acknowledge synchronizer is cleared, but the
rest of the bridge keeps its state. A transfer whose ``csr_ack`` is already
high at the second ``reg_clk`` edge after ``rst_n`` falls completed before
the reset: a read returns the value before the reset, and a write is then
cleared by the reset. A register transfer that overlaps a core reset and has
not been acknowledged by then completes after the reset, against the reset
state of the register file: the core performs it once it leaves reset, and
``csr_ack`` rises when the port has opened.

The bridge records that the host has seen ``csr_ack`` for the request that
it still holds. Only ``csr_req`` falling clears that record; neither reset
does. A host that holds ``csr_req`` across a reset therefore gets:

* for a request acknowledged before the reset, nothing more. A core reset
  drops the bridge's request to the core, so the core does not perform it
  again, and ``csr_ack`` stays low after either reset until the host drops
  ``csr_req``. The host's next request is then taken as usual;
* for a request not yet acknowledged, one acknowledge after the reset. Across
  a core reset the request stays raised and is performed once the core
  leaves reset. Across ``reg_rst_n`` it is taken again when the front end
  leaves reset, and a write in it may then take effect twice, with the same
  data.

``reg_rst_n`` alone clears only the bridge front end in the ``reg_clk``
domain, but not the record above. The request level that it drops makes the
core side drop its acknowledge, so no stale acknowledge is left behind.

Releases 1.0 to 1.4 keep no such record: they perform and acknowledge a held
request again after either reset, acknowledged before it or not (release
notes, section 5.8).

Each reset must be held low for at least 64 ns. This covers three ``reg_clk``
edges (the ``reg_clk`` copy of ``rst_n``), the four-phase handshake that a
``reg_rst_n`` must clear, and the three-edge chain of ``clk``.

8.3 Register port
-----------------

The register port uses a four-phase handshake. The host raises ``csr_req``
with ``csr_addr``, ``csr_we`` and ``csr_wdata`` stable. The block raises
``csr_ack``, with ``csr_rdata`` valid for a read. The host then drops
``csr_req``, and the block drops ``csr_ack``. The host must hold address,
direction and data until ``csr_ack`` rises, and must not raise ``csr_req``
again before ``csr_ack`` has fallen.

The bridge takes the request into the ``clk`` domain as a level through a
two-flop synchronizer, holds address and write data stable while the core
samples them, and takes the core's acknowledge level back through a two-flop
synchronizer. Read data is captured into a ``reg_clk`` register when the
synchronized acknowledge rises. A write takes effect at one ``clk`` edge
during the transfer. ``csr_rdata`` is zero from a write's acknowledge until
the next read's acknowledge. The one exception is a read whose acknowledge
returns to the ``reg_clk`` side after a reset has closed the port: the
bridge loads ``csr_rdata`` with it while ``csr_ack`` stays low, and the
read is acknowledged again after the reset (release notes, section 5.8).

8.4 Modes
---------

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1, both clocks at 100 MHz). Every flip-flop
but the reset and crossing synchronizers is a scan flip-flop. Sixteen chains
are stitched in the layout, one of them for the ``reg_clk`` domain. Clock
gates take their test enable from ``scan_en``.

9. Memories
===========

The candidate store has four banks. A slot (half h, seed s, candidate c)
lies in bank c mod 4 at address {h, s, c div 4} (8 bits). Each bank is a pair
of ``fakeram_256x128`` macros behind ``sram_256x128`` wrappers, bits 127:0 in
the low macro and 255:128 in the high one, with address and enables shared.
The macro is single-ported with a one-cycle read, and its Liberty is typical
only, so it is derated by 10% at every corner and all SRAM timing is an
estimate.

10. Performance figures
=======================

The testbench's workload run prints the figures in the following table.

==================================  ======  =========================================
Figure                              Value   Counted as
==================================  ======  =========================================
``admission_interval_cycles``       4       section 6.6, longest interval measured
``decision_latency_cycles``         8       MAX_DECISION_LATENCY after the run
``merge_latency_cycles``            13      MAX_MERGE_LATENCY after the run
==================================  ======  =========================================

The specification's bounds are an admission interval of at most 4 cycles, a
decision latency of at most 8 cycles and a merge latency of at most 14
cycles.

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle about 1.3 times as tall as it is wide. It is
sized for a starting utilization of 52%, counted as standard cells plus
macros over the core area at the first floorplan of the netlist with scan
flip-flops, and it is fixed at RTL freeze. The eight macros cover
8 x 16.72 um x 84 um = 11,236 um2. The run records give the cell area from
which the outline was computed.

11.2 Macro placement
--------------------

Each bank's low and high macros face each other across a 12 um pin channel,
so a bank pair is 45.4 um wide and 84 um tall. The macro pins are all on one
edge, on M4, so the low macro of each pair is mirrored about the y axis. The
four pairs stand in the corners of the core against the north and south
edges: bank 0 north-west, bank 1 north-east, bank 2 south-west and bank 3
south-east. The south pairs are also flipped about the x axis, so that the
read-data pins, which occupy the 37 um of the pin edge nearest the macro
origin, face the band between the rows in every pair.

Lane 0 reads banks 0 and 2 and lane 1 reads banks 1 and 3, so each lane's
read stage sits in the band between its own two pairs. The centre column
between the pairs holds the arbiter, ``dedup_control``, ``slot_table``, the
merge unit and the drain. A west strip holds the input buffers beside the
fit-worker pins, and an east strip holds the output register.

11.3 Pins and routing layers
----------------------------

The fit-worker pins (1,032) run down the west edge in port order, the output
pins down the east edge, and the register-port pins across the north edge.
Clocks, resets and scan pins are on the south edge over the centre column.
Signals route on M1 to M7, and power uses M8 and M9 with lower straps. Every
third M7 track over the block is reserved for the sector-to-sector links of
the top level, and the block places no wire or via on it.

12. Clock tree, scan and power
==============================

``clk`` has one tree rooted near the core centre. The SRAM clock pins are
taken off the tree about 60 ps ahead of the registers around them at SS,
which meets most of the macros' 50 ps hold without delay cells on the macro
inputs. At FF the same advance is smaller, so hold into the macros is
checked at FF as well, and the write data pins that fall short get delay
cells. ``reg_clk`` has a small tree over the bridge front end.

Hold is repaired once, on global route parasitics, to 10 ps at both
corners, with the kit's delay cells. Most repair cells sit on the port
inputs, whose minimum input delay of 0 at the mean clock arrival leaves
the derates, the 8 ps uncertainty and the register's hold time to the
block.

Clock gates, built on the kit's integrated clock gate, gate the lane and
merge pipelines, the input buffers and the drain register by their enables,
with ``scan_en`` as the test enable. Sixteen scan chains are stitched by
location after global placement, and each is ordered again once the tree
is built, so that it visits its flip-flops leaf by leaf of the tree and
few chain neighbours see the skew between two leaves. One chain holds the
``reg_clk`` domain, so no chain crosses clocks, and no chain ends on a
synchronizer's first stage.

The power grid has M1 and M2 followpins, M5 and M6 straps over the core and
the macros (whose supply pins are on M4), and M8 and M9 straps that carry the
block's supply pins. M7 carries only via stacks, off the reserved tracks.
The M6 straps run on the 5.6 um step of the M8 straps, halfway between two
of them, so that every M8 strap over the core has stacks down to M5.
Static IR drop must stay within 3% on each rail with each SRAM taken at
3.5 mW, an estimate.

13. Release 1.1
===============

Release 1.1 changes release 1.0 by one ECO. In release 1.0 the event
counters wrap at 32 bits. STALL_CYCLES can count every core cycle, so it
wraps after 2^32 / 850 MHz = 5.05 s, and ADMITTED, at one candidate every
four cycles, after 20.2 s. A host that polls every few seconds then reads a
wrapped counter as a small value, so that a stall storm looks like a quiet
link.

In release 1.1 every event counter holds at 0xFFFF_FFFF instead. A sum that
carries out of 32 bits loads all ones, so SINGULAR_BLOCKS, which can add 2
in one cycle, clamps: 0xFFFF_FFFE plus 2 reads 0xFFFF_FFFF. A write still
clears a counter and still wins over an increment in the same cycle. The
configuration registers and the two latency maxima are unchanged, and no
flip-flop or port is added or removed.

The change touches the next-state logic of the 256 counter flip-flops of
``csr_file`` and nothing else: the 33-bit sum of each counter and its
increment, the clearing decode of the register write, and the selection
of all ones on a carry. The increments come from registers of
``dedup_control`` and from the output handshake of ``output_drain``, which
are not changed. The RTL, model and testbench of release 1.0 stay as they
are, and the change is kept as patches to them. Release 1.1's layout is
release 1.0's routed layout with the counters' new cones copied in (852
cells) and the cells that fed only their old next-state logic removed (764
cells). Placement, clock tree, scan chains, power grid, pins and outline
are those of release 1.0. The ECO cells stand beside the register port at
the north edge, where the counters are placed.

14. Release 1.2
===============

Release 1.2 is a faster grade of release 1.1 for the sectors that run the
core clock at 900 MHz. It has release 1.1's function, saturating counters
included, and every cycle count of this specification: decision within 8
cycles, merge within 14, and admission every 4 cycles with no merge
pending. Only the core clock period changes, to 1,111 ps in func mode.
The register clock and scan shift stay at 100 MHz, and the uncertainty of
35 ps and 8 ps, the 5% derates and the absolute port budgets (470 ps for
the fit-worker ports, 590 ps for the output port, from the mean clock
arrival) are those of release 1.0. The output port's ``out_ready`` thus
keeps 1,111 - 590 - 35 = 486 ps and ends on the drain's clock-gate enable,
and each ``fwN_valid`` ends on its input buffer's gate in the same way.

The grade is laid out anew from release 1.1's patched RTL at the shorter
period, in release 1.0's slot: the outline, the pins, their layers and
order, the macro places and orientations, the M8 and M9 straps and the
886 reserved M7 tracks are those of release 1.0, so the top takes either
grade with one abstract. Cells, placement, clock tree and scan chains are
its own. The SRAM clock advance is kept for hold at FF and not spent as
useful skew, since the SRAM read leaves ample setup at 1,111 ps.

15. Release 1.3 and metal-only fixes
====================================

Release 1.3 is release 1.2 laid out again with groups of spare cells over
the standard-cell area, so that a later change of the block's function can
be made in the metal layers alone. Function, limits, period and slot are
release 1.2's: release 1.1's RTL unchanged, 1,111 ps in func mode, and
release 1.0's outline, pins, macro places, M8 and M9 straps and reserved
M7 tracks. Since hold and the port budgets do not depend on the period,
the same layout also serves the sectors that run at 850 MHz.

15.1 Spare groups
-----------------

A likely fix changes a condition in the control unit, the slot table, the
arbiter or the drain, a compare in a lane, a field of the register bank,
a counter's condition or a bank's write select. It needs 5 to 20 gates and
up to four flip-flops near the logic it changes. Each group holds the
cells below, all LVT, since RVT is too slow on a timed path at 1,111 ps and
SLVT leaks most in cells that may never switch.

=========  =============  =====  =========================================
Role       Cell           Count  Use
=========  =============  =====  =========================================
inv0, 1    INVx1          2      inversion, polarity of a new term
buf0       BUFx4          1      a long or heavily loaded new net
nand0      NAND2x1        1      any function with the inverters
nor0       NOR2x1         1      any function with the inverters
ao21       AO21x1         1      a condition with one added term
oa21       OA21x2         1      a condition with one added qualifier
aoi22      AOI22x1        1      two-term select, inverted
oai22      OAI22x1        1      two-term qualifier, inverted
xor0       XOR2x1         1      a compare bit or a parity
ao22       AO22x1         1      a two-input select
dff0, 1    SDFHx1         2      a new register bit, the design's scan type
tiehi      TIEHIx1        1      tie of the group's inputs held high
tielo      TIELOx1        1      tie of every other spare input
icg0       ICGx1          1      a clock gate, in one group of four
=========  =============  =====  =========================================

The plan's mix had two NAND2 and two NOR2. The synthesized netlist maps
conditions mostly to AND-OR cells (1,245 AO21 and 623 OA21 against 629
NAND2 and 390 NOR2 among its 49,368 cells), so one NAND2 and one NOR2 were
exchanged for an AO21 and an OA21.

Every input of a spare is tied to its own group's tie cells, the inputs
of nand0 to TIEHI and all others to TIELO, so no input floats and no spare
switches. The flip-flops' clock, data, scan input and scan enable and the
clock gate's clock, enable and test enable are tied low, so the clock tree
does not see them. Outputs are left open. Combinational spares, the clock
gate, the tie cells and the two tie nets are dont_touch. The flip-flops are
not, because the tree builder stops at a dont_touch flip-flop, and the
spare check (section 15.3) shows that they survive to the routed layout.
Instances are named ``spare_<group>_<role>`` and their tie nets
``spare_<group>_lo`` and ``spare_<group>_hi``. The scan stitch and
reorder steps leave every ``spare_*`` flip-flop off the chains.

15.2 Places
-----------

The groups are placed and fixed after global placement, so that every
later step builds around them. The core is divided into 12 by 15 tiles of
13.81 by 14.36 um. A tile whose centre lies in the centre column or in the
band between the macro rows gets a group at its centre. The west and east
port strips get a group per tile row down their middle beside the macros,
and each bank's pin channel gets two: one beside the address and enable
pins and one at the middle of the write-data pins. Each group takes three
stacked rows 2.5 um wide (3.5 um with a clock gate), at the free spot
nearest its site. The channel rows hold no fill, so a channel group
stands against the tap cells at the west end of its rows, through which
its wells reach a tap.

The table gives the groups by region.

=============  ======  =====  ===========
Region         Groups  Cells  Clock gates
=============  ======  =====  ===========
Grid            84     1,281   21
West strip      12       186    6
East strip      12       180    0
Pin channels     8       122    2
Total          116     1,769   29
=============  ======  =====  ===========

No group stands in the mouth of a pin channel. The channels' partial
blockages cover the whole channel, so they are cut around the two channel
groups and keep their density elsewhere, because the detailed placer
refuses a fixed cell under a blockage. Every functional cell, channel
cells included, must lie within 11 um of a group, measured from the cell's
centre to the nearest point of the group's outline.

15.3 Checks
-----------

The spare check (``make check-spares``) reads the routed DEF and the group
table that the placement step writes beside it. It counts the spares by
cell type, group and region, and fails on a spare input that floats or is
tied to anything but its own group's tie net, a flip-flop or clock-gate
input on the tie-high net, a loaded spare output, a tie net that reaches
another group or a functional pin, a group of the table that is missing or
incomplete, a pin channel with fewer than two groups, a spare flip-flop on
a scan chain, and a functional cell beyond 11 um from every group.

15.4 Rules for a metal-only fix
-------------------------------

A metal-only fix moves and resizes no cell and changes only wires and
vias on M1 to M7. It uses spares under these rules.

* A spare flip-flop takes its clock from a leaf net of the same clock gate
  as the logic that it joins, or from the ungated branch if that logic is
  ungated, and never from the nearest leaf alone. A new control register
  near a merge-gated leaf would otherwise load only during a merge.
* It joins a scan chain of its own clock at a hop whose two flip-flops
  share that leaf, so that the chain neither crosses clocks nor sees the
  skew between leaves.
* A spare clock gate takes its clock one level above a leaf, so that its
  delay replaces a buffer's. On a leaf it would add about 21 ps at FF and
  45 ps at SS and leave no hold margin.
* One inserted LVT gate with 11 um of wire on each side costs about 40 to
  55 ps at SS, and nothing can be resized to win it back.
* Setup at SS and hold at FF in both modes are timed with extracted
  parasitics before a fix is kept.

15.5 Setup margin at the fix sites
----------------------------------

Every register-to-register endpoint of the control unit, the slot table,
the arbiter, the drain and the register bank keeps at least 60 ps of
setup at SS in func mode, so that one spare gate fits. ``make
check-fix-sites`` times the sign-off run's layout with its parasitics and
fails below that margin. In run spares-4 the worst of these endpoints has
85.0 ps (control unit), and the slot table, arbiter, drain and register
bank have 186.9, 418.8, 169.4 and 138.6 ps. The 30 endpoints below are
under 60 ps and are not fixable in metal alone. A fix that reaches them
needs a new layout.

==============================  =========  ========
Registers                       Endpoints  Worst ps
==============================  =========  ========
lane 0, stage2_cross                3        +42.3
lane 0, stage3_form                 5        +53.3
lane 1, stage2_cross                3        +44.8
lane 1, stage3_form                 9        +53.2
merge unit, dot0_result             9        +53.9
merge unit, adjugate_u              1        +59.0
==============================  =========  ========

The port paths keep more. Their worst setup slack at SS is 147.2 ps at a
port input, 159.2 ps at a port output and 63.8 ps at a clock-gate enable
(the control unit's), and the ``out_ready`` and ``fwN_valid`` enables of
the drain and input buffers keep 89.7 ps or more (run spares-4).


16. Release 1.4 and truncated events
====================================

The formatter cannot tell an event in which every candidate was kept or
merged from one in which a seed ran out of slots. OVERFLOW_DROPS gives only
a total over many events. Release 1.4 therefore sets bit 254 of a sent
marker record when its event lost at least one candidate to an overflow
drop (section 4.3). Every earlier release sends zero in that bit. Survivor
records still carry zero in bits 254 and 255, the marker's other bits stay
zero, and the reserved bits of an input record are still ignored. The
change is made as a metal-only fix of release 1.3's layout under the rules
of section 15.4. Limits, period and slot are release 1.3's.

16.1 Truncated flags
--------------------

Each event half has a flag. The following table gives what changes it, in
order of priority. A set comes one cycle after the overflow decision, from
the registered overflow strobe that feeds OVERFLOW_DROPS and from a
register that holds the decision's half for that cycle.

=================================================  ===========
Condition at a clock edge                          Flag of half h
=================================================  ===========
core reset asserted                                cleared
overflow strobe for a candidate of half h          set
``clear_half`` of the drain, for half h            cleared
otherwise                                          kept
=================================================  ===========

The reset clears both flags whatever else happens, since a strobe can still
be in flight when the reset is asserted. A set and a clear of one half
never meet, because no candidate of a half's next event is admitted before
the half is cleared. The RTL asserts this outside reset.

The drain pushes a marker with the flag of the half being drained in bit
254, into the head register or into the skid entry, and a marker that waits
there while ``out_ready`` is low keeps it. The last overflow decision of an
event comes before the event closes, and the drain then scans 64 seeds
before it pushes the marker, so the flag is stable when it is read.

16.2 Registers and logic
------------------------

The change adds three registers to ``dedup_control`` and one bit of
selection to the drain's push data. The following table lists them with
the spare cells that carry them in the layout.

=====================  ========================================  ===================
Register or signal     Function                                  Spares
=====================  ========================================  ===================
``overflow_half``      ``decision_half`` one cycle later         1 SDFH, 1 INV
``truncated[1]``       flag of half 1                            1 SDFH, INV, OA21,
                                                                 AOI22, NOR2
``truncated[0]``       flag of half 0                            the same
``drain_truncated``    flag of ``oldest_half``                   1 AOI22, 1 BUFx4
push data bit 254      ``drain_truncated`` for a marker push,    1 INV, 1 AO21
                       the read data's bit otherwise
=====================  ========================================  ===================

The set term is built from registers alone, so the decision logic, which
keeps about 85 ps of setup at SS, gains no load. The selection of bit 254
lies on the drain's push path into its head and skid registers.

16.3 Metal-only fix
-------------------

``make truncation`` rebuilds release 1.3 and checks its DEF and every GDS
layer against digests recorded from the released layout
(``flow/truncation/release_1_3.digests``). It then rewires spares on a
copy of release 1.3's routed database, taking for each function the
nearest group with a free spare of the needed type. No cell is added,
removed, moved or resized, fill included.

* The three flip-flops take ungated leaves of ``clk``, as the overflow
  strobe does. Each has a leaf of its own near the strobe, with a free
  spare flip-flop within 1 um of one of the leaf's sinks, so that every
  existing sink keeps its clock arrival within 2 ps.
* Each joins a scan chain of ``clk`` at a hop whose two flip-flops are on
  its leaf, and takes that hop's scan enable.
* Inputs of used spares move from their group's tie nets to functional
  nets. An input that must be high moves to the group's TIEHI net.
* Only the changed nets are routed. In a scratch session every other net,
  clock nets included, is held as special wiring, the changed nets are
  routed with leaves on M4 and M5 as in release 1.3, and their wiring is
  spliced into release 1.3's DEF. Every other net keeps its wiring exactly.

The stage writes the list of used spares, which the spare check takes as
functional cells, the changed nets and the new flip-flops with their leaves
and hops.

16.4 Figures
------------

The fix uses 16 spares in four groups (3 SDFHx1, 4 INVx1, 2 OA21, 3 AOI22,
2 NOR2, 1 AO21 and 1 BUFx4), changes 39 nets and reroutes exactly those.
The masks that change are the metal and via layers from M1 to M7 listed in
the integration note. Setup and hold by mode and corner are those of the
run record.


17. Release 1.5 and power recovery
==================================

Release 1.5 is release 1.4's function, with the register bridge's record
of an acknowledged request (section 8.2), laid out anew in release 1.4's
slot:
the same ports, pin places and order, outline, macro places and
orientations, M8 and M9 grid and reserved M7 tracks. Cells, placement,
clock tree and scan chains are its own, so every mask is new. The spare
groups of section 15 are placed again by the same step and to the same
rules. Limits and period are release 1.2's.

17.1 Clock gates
----------------

Release 1.4 clocked 1,878 registers without a gate, and they drew about
2.1 of the 6.9 mW that its standard cells draw at TT on the workload.
Release 1.5 adds clock gates to the groups of them that load on few cycles
of the workload. The enable of each gate holds every term that can change
one of its registers, the synchronous reset included, and its test enable
is ``scan_en``, as for the block's other gates. The following table lists
the gates with the share of workload cycles on which each enable is
asserted.

========================================  =====  =========  ===========
Gate                                      Gates  Registers  Enable duty
========================================  =====  =========  ===========
``u_slot_table`` valid bits, per half     16     64 each    0.6% at most
and eighth of the seeds
``u_csr_file.u_config_gate``              1      38         0.16%
``u_dedup_control.u_fold_gate``           1      58         12.3%
``u_csr_bridge.u_access_gate``            1      49         0.09%
``u_csr_bridge.u_hold_gate``              1      32         0.09%
========================================  =====  =========  ===========

The event counters and the fields of the dedup entries keep their enables,
since a gate for each of them made an array of registers with several
clocks, which the reading of the RTL for sign-off takes as a memory. The
register names and every function stay release 1.4's.

17.2 Clock tree
---------------

The tree is built from large buffers (BUFx24 at the root and in the trunk)
with register leaves aimed at 45 ps of slew at SS, about 34 ps at TT. That
leaves room under the 60 ps clock-pin limit at TT for one more SDFHx1 and
11 um of wire on any leaf, which a later metal-only fix may add but cannot
resize for. Before the tree is built each clock gate is moved to the
centre of its registers, except the gates that placement puts beside the
ports of their enables (the fit-worker buffers and the output drain).

A clock gate whose clock pin reads over 60.5 ps at SS on placement
estimates gets a buffer of its own beside it, since a metal-only fix could
not join a spare flip-flop to a net that slow. The output drain's head
gate, placed by its port at the far end of a loaded net, and lane 1's
stage-3 gate take one.

The two lanes' clock gates of one stage feed the same control registers,
so after the tree the earlier gate of each pair is retarded by a buffer
ahead of its clock pin until the two are within about 10 ps at SS. Left
apart, the early lane's hold repair at the control unit's data pins costs
the late lane's setup there.

The SRAM clock advance over the registers that write and read a bank is
set at FF, where hold is decided, and must be at least 23 ps on every
bank. The taps are aimed at 31 ps at FF, from any net of the tree but the
root buffer's, since a tap's wire there slows the whole tree, and are
BUFx8 or larger.

The registers of the four fit-worker buffers (1,004 of about 7,300) are
clocked ahead of the mean from a branch of their own. Two BUFx24, the first
beside the clock pin, carry the clock to the port strip, where it drives
the four gates directly. Each gate is sized to ICGx4 and drives its leaf
buffers without the level that the tree put between them. The
fit-worker data inputs take the largest delay cell (HB4xp67) as their
port buffer, in place of the smallest, since they keep about 150 ps of
setup at SS and would otherwise take hold cells. The valid inputs keep
their buffers for the gate enables.

17.3 Scan chains
----------------

Each chain keeps its flip-flops. The chain visits the leaves of one clock
branch together, branches from the latest clock arrival at FF to the
earliest, so that a hop from one branch to another launches late and
captures early. The fit-worker registers make one branch that comes last
in every chain that holds them, so that they stand as one run before the
chain's scan output, and only the hop to that output loses their advance.

17.4 Repair and recovery
------------------------

Setup is repaired after the tree and at global route as for release 1.3.
On the routed layout, a combinational SLVT cell goes back to its LVT twin,
which has the same footprint, where every path through it keeps 72 ps of
setup at SS on the flow's extracted parasitics if the cell drives a
register of a fix-site unit (section 15.5), and 20 ps otherwise. The 12 ps
over the fix sites' 60 ps cover the difference between the flow's timing
and sign-off's. Spares, clock cells and cells under dont_touch stay.

17.5 Figures
------------

Release 1.5's standard cells draw 4.90 mW at TT on the workload against
6.90 mW in release 1.4, with 992 hold repair cells against 3,453, 56,449
standard cells against 58,798 (spares aside) and 3,829 SLVT cells against
14,821. Setup, hold, the fix sites and the pins are given in runs
recovery-6 and recovery-8, and the figures by class in the integration
note.


18. Release 1.6 and the 256x64 store
====================================

Release 1.6 is release 1.5's function and flow with a candidate store
built from the kit's ``fakeram_256x64`` macro, so that the block can be
built from a memory set that does not offer the 256x128 macro. Release
1.5 stays the release for the 256x128 store. Ports, pin places and
order, outline, the M8 and M9 grid with its vias, the reserved M7
tracks, period and limits are release 1.5's, so release 1.6 takes
release 1.5's slot. Cells, macros, placement, clock tree and scan chains
are its own, and every mask is new.

18.1 Store
----------

Each ``sram_256x128`` wrapper holds two ``fakeram_256x64`` macros with
address, enables and clock shared, and keeps the one-cycle read of
section 9. The wrapper's module name and ports and the wrappers'
instance names are unchanged, so ``store_bank`` and every other unit are
release 1.5's, and the testbench, which is unchanged, binds its eight
SRAM monitors to the wrappers as before. A bank is four macros and the block holds sixteen. The following
table gives the macros of bank B and the record bits that each holds.

====================================  ===========  ==========================
Instance                              Record bits  Place in its column
====================================  ===========  ==========================
``u_bankB.u_sram_low.u_macro_lo``     63:0         inner, next to the band
``u_bankB.u_sram_low.u_macro_hi``     127:64       outer
``u_bankB.u_sram_high.u_macro_lo``    191:128      inner, next to the band
``u_bankB.u_sram_high.u_macro_hi``    255:192      outer
====================================  ===========  ==========================

The change is one patch, ``eco/x64/rtl.patch``, applied to a copy of
release 1.5's patched copy, which make derives from release 1.5's own
recipe (``make x64-source``). The step stops if the result differs from
release 1.5's copy in its testbench or model. The macro's simulation
model is ``tb/models/fakeram_256x64.v``. Like the 256x128 model, it
replaces the word on a write, returns the old word to a read of the same
address in the same cycle, holds ``rd_out`` while ``ce_in`` is low, and
makes every word unknown on an unknown enable or address.

The macro is 16.72 um wide and 42.0 um tall. Its 139 signal pins lie on
its west edge on M4: read data in the 18.2 um nearest its origin, write
data above it, then address and enables, and the clock at 41.7 um. Its
supplies are M4 stripes across its width. Its Liberty equals the 256x128
macro's in clock-to-output, setup, hold and pin capacitance and is
typical only, so it is derated as in section 9 and every SRAM timing
figure remains an estimate.

18.2 Platform and macro census
------------------------------

Release 1.6 is built from a run-time copy of the kit's platform of its
own, ``build/platform_x64``, which ``flow/platform.sh`` writes without
the 256x256 and 256x128 macros. The kit ships no GDS for either, so
what is withdrawn is their LEF, Liberty and Verilog views, with any line
of the kit's lists that names them. The script fails if the copy differs
from the kit in anything else. A step of release 1.6 that still names the
256x128 macro therefore stops, as it would on a memory set without it.
Synthesis, layout and checks take the store's macro from one setting,
``SRAM_MACRO`` in ``flow/x64.mk``.

``make check-census`` reads the synthesized netlist, the floorplan, the
placed and final DEF files and the final netlist as text, without linking
any library. It fails unless each holds exactly sixteen
``fakeram_256x64`` instances and no other macro, so a 256x128 macro named
in a DEF is found although its views cannot be read. For the same reason
sign-off holds release 1.6 to release 1.5's slot as read from release
1.5's layout without its eight 256x128 macros and their pins (``make
x64-slot``), since release 1.5's DEF cannot be linked against release
1.6's platform.

18.3 Floorplan
--------------

The corners, pin channels and band of section 11.2 stay. Each of release
1.5's 84 um columns holds a stack of two macros in the orientation that
the column had, so that every macro's pins face the channel and its read
data lies at its end nearer the band. ``u_macro_lo`` stands next to the
band and ``u_macro_hi`` further out, with its outer edge where release
1.5's column ended at the core's edge. The inner macro's read data sits
where the column's did, 96 nm nearer the band, and 64 read bits of every
wrapper travel about 42 um further, on M5 to M7 over the inner macro.

The two macros of a stack stand 96 nm apart, two M4 pitches, so the
outer macro's origin lies 42.096 um from the inner one's (877 pitches)
and its pins stay on the M4 tracks (``SRAM_STACK_GAP`` in
``flow/x64.mk``, read by ``flow/floorplan.tcl``). Each outer macro's
``rd_out[0]`` pin lies 48 nm from its edge. With the macros abutting
(42.000 um, 875 pitches), that pin stood 48 nm from the inner macro's M4
obstruction where the kit asks 72 nm beside wide metal, and sign-off's
routing check found one marker at every stack (run x64-8). One pitch left the two obstructions 48 nm apart (run x64-9). The
space carries no wire and is closed to M1 to M3 by routing obstructions.
An M4 obstruction there stood as close to the outer pins as the inner
macro's (run x64-11).

The rows are cut back by the 1 um halo around every macro, and no row
fits in the 96 nm between two stacked macros, so the halo surrounds the
stack only. A stack is 84.096 um tall against release 1.5's 84 um column,
and the band between the rows is 0.192 um shorter. The channel's partial
blockage covers the channel beside the whole stack. The following table
gives the macro origins of run x64-14 in um, with the orientations in DEF
terms.

======  ===========  ============  ===========  ===========
Bank    Low column   High column   Inner y      Outer y
======  ===========  ============  ===========  ===========
0       14.160, FN   42.880, N     133.488      175.584
1       116.500, FN  145.220, N    133.488      175.584
2       14.160, S    42.880, FS    44.280       2.184
3       116.500, S   145.220, FS   44.280       2.184
======  ===========  ============  ===========  ===========

Each side of a channel carries 278 signal pins against 267 in release
1.5. At global placement of run x64-1 the trial route overflowed by 84
tracks against 72 for release 1.5, with its tightest area at the mouth
of bank 0's channel.

18.4 Pin channels
-----------------

The channel's cells run from the inner write-data pins, about 19 um
from the band, to the outer control pins at about 84 um, which two spare
groups cannot cover within 11 um. Each channel therefore holds four
groups (``flow/spares/place_spares.tcl``), one at the middle of each
macro's write-data pins and one beside each macro's address and enable
pins, numbered from the band outwards. The rest of section 15.2 stands.
The following table gives the channel groups of bank 0 in run x64-14,
with the distance of each group's centre from the inner macro's edge at
the band.

=====  ===========================  ========
Group  Site                         Distance
=====  ===========================  ========
b0w0   inner macro, write data      28.1 um
b0a0   inner macro, address         39.7 um
b0w1   outer macro, write data      70.2 um
b0a1   outer macro, address         81.8 um
=====  ===========================  ========

The block holds 124 groups of 1,891 cells, 31 of them with a clock gate:
84 in the grid, 12 in each port strip and 16 in the channels.

Each bank's address and enable registers (``address_q``,
``chip_enable``, ``write_enable``) drive the control pins of four
macros, which lie at the joint of each stack and at its outer end. After
global placement ``flow/x64/post_global_place.tcl`` moves them to the
middle of the channel, halfway between the lowest and the highest of
those pins, so that no macro is far from them and they lie within reach
of a channel group. Legalization and repair follow, and they move some
of them out again: in the layout of run x64-14, 22 of the 40 stay in
their channels and the rest stand beside the columns at the height of
the joints, all within reach of a spare group. Cutting the channel
blockage around the registers' place kept all 40 in the channels, but
that layout missed the hold-cell and SLVT bounds (run x64-16).

The legalizer keeps clock buffers out of the channel's partial blockage.
The inner macros' clock pins face each other at the joint of each stack,
and the taps meant for them were legalized up to 18 um away beyond the
high column (runs x64-6 and x64-7). The same step therefore cuts each
channel's blockage over the 10 um on the band side of the inner clock
pins, across the channel.

18.5 Clock tree
---------------

The sixteen SRAM clock pins hang on the tree of section 17.2 through
one tap per bank, as in release 1.5, each driving a BUFx8 for each level
of the bank's stacks (``flow/recovery/post_cts.tcl``, with the banks
found by ``flow/sram_clock.tcl``). A level buffer drives the two clock
pins of its level, which face each other across the channel. It is
placed 4 um from them on the band side, and the bank's tap 8 um from the
inner pins, before legalization. One net for all four pins of a bank
reached the inner pins 57 ps later than the outer ones at SS (run
x64-1), and a tap on the tree for each level put eight long branches on
the ungated tree, which drew 0.25 mW more than release 1.5's (run
x64-8).

The taps and level buffers are legalized and held before the taps are
tuned, so that tuning measures each tap where it will stay. Legalization
after tuning had moved the inner taps out of the crowded joint of each
stack and cost them up to 27 ps of advance (run x64-4). The tuning then
moves each tap's input among the tree nets within reach and sizes it
from BUFx8 up, in three rounds, aiming at 31 ps ahead of the mean of the
bank's registers at FF, as section 17.2 sets. A tap of this form is one
buffer longer than release 1.5's, and from the nets that release 1.5
allows the north banks' taps came 15 to 17 ps late (run x64-12), so the
root buffer's net may feed them as well. After tuning the taps are freed
for the last legalization, since a tap sized up may overlap its held
level buffer.

The store's write gates (``u_bankB.u_write_gate.u_icg``) are sized from
ICGx1 to ICGx4 after the tree (``flow/x64.mk``). A bank's write registers
now lie along the write-data pins of both macros of a stack, about
60 um, and bank 2's ICGx1 took 41 ps at FF to drive them, which left 539
hold cells at its write registers (run x64-2).

18.6 Power
----------

The M5 and M6 straps over the macros reach each macro's M4 supply
stripes, and M8, M9 and their vias are release 1.5's. Static IR drop is
analysed with each of the sixteen macros at 3.5 mW, the specification's
figure for an SRAM, which doubles release 1.5's estimate for the store
and errs high. The macro model's own power is per instance, so the macro
power that sign-off reads about doubles with it. This is a property of
the typical-only model, and the targets below are on standard-cell power
(``power_mw - macro_power_mw``).

18.7 Targets
------------

Every target of the specification holds unchanged. Release 1.6 is also
held to release 1.5's layout by the targets in the following table,
which sign-off's configuration ``duplicate_removal_x64`` and the own
checks (``make own-checks OWN_CONFIG=signoff/duplicate_removal_x64.toml
X64=1``) apply. Each is taken against release 1.5's figure from the same
kind of run (run recovery-8).

=======================================  ==========================================
Target                                   Bound
=======================================  ==========================================
Setup at SS, both modes, 1.111 ns        at least 0
Hold at FF, both modes                   at least +6 ps
Standard cells, spares excluded          at most 57,013 (1% above 56,449)
SLVT cells                               at most 4,300, and at most 32%
Standard-cell power, TT, workload        at most 5.145 mW (5% above 4.90 mW)
Hold repair cells                        at most 1,200
SRAM clock advance at FF                 at least 23 ps on each of the sixteen
                                         macros
Leaf slew at TT, one more SDFHx1 and     at most 60 ps
11 um of wire
Setup at SS at the fix sites             at least 60 ps (section 15.5)
Functional cell to nearest spare group   at most 11 um
Global-route overflow after repair       at most 97 tracks (release 1.3's)
Static IR drop                           at most 3% per rail
Latencies, admission interval            8 and 13 cycles, every 4 cycles
Macros in netlist and layouts            sixteen ``fakeram_256x64``, no other
Equivalence                              routed netlist with synthesized netlist,
                                         RTL outside the wrappers with release
                                         1.5's, wrapper with release 1.5's on the
                                         macro models
=======================================  ==========================================

The cell bound follows from the change. Each bank has ten address and
enable nets that now load four macro pins instead of two, and the store
has extra clock buffers for the stack levels, about 100 cells together.
Hold repair may rise from release 1.5's 992 cells to its bound of 1,200,
208 more, and repair buffering moved by a few hundred cells between
close layouts of release 1.5. Together these make about 1%, 564 cells.

The change needs no SLVT cell. The outer macros' read data adds about
42 um of M5, about 6 ps with the macro's output slew, against 90 to
100 ps of setup at SS on the SRAM read paths (run spares-4). The routed
recovery of section 17.4 brought every close layout of release 1.5 under
4,300 SLVT cells, so a higher count would give back part of release
1.5's recovery. A power bound alone would not see such cells, since
their leakage is a few uW.

The power bound is on the standard cells alone, since the macro power
of sign-off doubles with the macro count and is an estimate of the
typical-only model (section 18.6).

18.8 Figures
------------

Run x64-18 signed off the layout of run x64-14 with the held-request
mend with SIGNOFF PASS. The following table gives its figures against
release 1.5's (run recovery-8).

========================================  ===============  ================
Figure                                    Release 1.5      Release 1.6
========================================  ===============  ================
Setup at SS, func mode                    +21.7 ps         +26.9 ps
Setup at SS, shift mode                   +871.5 ps        +882.9 ps
Hold at FF, both modes                    +8.1 ps          +9.1 ps
Standard cells, spares excluded           56,449           56,258
Standard-cell area                        8,047.1 um2      8,067.6 um2
SLVT cells                                3,829            3,610
Standard-cell power, TT, workload         4.90 mW          5.27 mW
Macro power in sign-off                   48.85 mW         97.31 mW
Static IR drop                            0.57%            0.79%
Hold repair cells                         992              1,171
SRAM clock advance at FF                  29.8 to 37.2 ps  29.8 to 48.9 ps
Leaf slew at TT with the added load       57.0 ps          54.5 ps
Overflow after repair                     64 tracks        98 tracks
Worst fix site, setup at SS               84.4 ps          70.0 ps
Farthest functional cell from a group     10.73 um         10.56 um
Spare groups, spare cells                 116, 1,769       124, 1,891
Router and DRC markers                    0, 0             0, 0
Latencies, admission interval (cycles)    8, 13, 4         8, 13, 4
========================================  ===============  ================

Two targets of section 18.7 are missed, and twelve of the fourteen own
checks pass. Standard-cell power is 7.6% above release 1.5's against the
5% allowed: the ungated clock tree draws 0.731 mW against 0.541 mW and
the sixteen SRAM clock pins 0.176 mW against 0.088 mW, load that the
cell-count derivation of the bound left out. Global-route overflow after
repair is one track over release 1.3's 97, and close layouts gave 59 to
101 tracks with no change of floorplan (runs x64-10 to x64-14). Release
1.6 is therefore not released.
