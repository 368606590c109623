.. ----------------------------------------------------------------
.. design_review.rst : review findings of the plan and their cover
.. ----------------------------------------------------------------

=============================================
duplicate_removal: design review findings
=============================================

1. Findings
===========

The plan was reviewed against the requirements before design work, and again
later by a second reading. Each finding below is a failing case worked
through the plan. The table gives the fix that the specification now holds
and the testbench case or run that covers it. Testbench cases run under
``+test=directed`` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first candidate of an empty seed reads its own reserved slot,
       matches itself at distance 0 and merges, so every admission costs a
       merge.
     - serious
     - A pass never sees its own record, and a cascade pass masks its own
       slot (specification 6.4).
     - ``r1_lone_candidate``, ``r1_r10_distinct_run_during_drain``,
       and ``r2_three_way_refit`` for the cascade pass (fault
       ``r1_cascade_own_slot``, run faults-1)
   * - R2
     - A squashed candidate keeps its forwarded record, so the cascade merges
       it from stale data, and a full-seed replay is dropped although the
       sequential process stores it.
     - serious
     - A squash releases the record, which waits in the replay queue and is
       compared again as if new (specification 6.4).
     - ``r2_three_way_refit``, ``r2_full_seed_refit``,
       ``r2_full_seed_distinct``
   * - R3
     - An event is drained before its last write, merge or replay has
       reached the store.
     - serious
     - An event closes only when every candidate has reached its final state
       and all markers have passed, and events drain in order
       (specification 4.4).
     - ``r3_last_kept``, ``r3_last_merged``, ``r3_last_squashed``
   * - R4
     - The decision latency counted from the first read address was 10
       cycles.
     - serious
     - Residuals move into the read cycle and the sum, cut and fold share one
       stage, so the decision loads at edge 8 (specification 6.2, 6.3).
     - ``+test=workload`` prints the monitors and requires exactly 8 and 13
   * - R5
     - ``fwN_ready``, ``out_valid`` and ``csr_ack`` stay live into reset, so
       a transfer completes whose record the reset then clears.
     - serious
     - Each port closes at the second edge of its clock after the reset falls
       and the logic is reset from the third. The plan's asynchronous clear
       was replaced by a synchronous chain (see S2), so no transfer completes
       from the first edge at which the logic is in reset
       (specification 8.2).
     - ``+test=resets``, ``+test=reset_transfer``
   * - R6
     - ``csr_ack`` rises inside a core reset with read data that has just
       changed.
     - serious
     - ``rst_n`` is taken into ``reg_clk``, holds ``csr_ack`` low and clears
       the acknowledge synchronizer, and a transfer that overlaps a core
       reset completes after it (specification 8.2).
     - ``+test=reset_transfer``
   * - R7
     - A merged weight block can be singular (r-z (4, 2, 1) twice) or, with
       element-wise saturation, indefinite (r-phi (65535, 16000, 7500)
       twice), which gives a negative form.
     - serious
     - An overflowing block is halved as a whole, a block with det <= 0
       keeps the parameters of S and is counted, and a negative form is
       clamped to the largest distance (specification 5.1 to 5.3).
     - ``r7_singular_rz``, ``r7_overflow_halved``,
       ``r7_negative_form_clamped``
   * - R8
     - The band between the macro rows cannot hold the lanes and the merge
       unit (132% of its area).
     - serious
     - Bank pairs in the corners and a full-height centre column
       (specification 11.2).
     - Unit areas in run synth-1, density and congestion in runs place-1
       and place-2
   * - R9
     - The merge unit was sized at a third of its multiplier count.
     - serious
     - x = x_S + W^-1 W_P (x_P - x_S) and one shared array per block.
     - Unit cell counts in run synth-1
   * - R10
     - The forwarding depth misses an insertion write that waits a cycle for
       its bank.
     - minor
     - Kept candidates forward until their write is at the SRAM pins
       (specification 6.4).
     - ``r1_r10_distinct_run_during_drain``
   * - R11
     - A register write during a pass mixes two cuts in one decision.
     - minor
     - Cut, threshold and merge limit are sampled at admission and travel
       with the candidate (specification 4.2).
     - ``+test=registers``
   * - R12
     - Merge limit 0 in a full seed has no outcome, and a merge count wraps.
     - minor
     - A match over the limit drops the probe, the count saturates at 7, and
       input counts are zeroed at admission (specification 4.3, 5.3).
     - ``r12_limit0_full_seed``, ``r12_input_count_ignored``
   * - R13
     - The 60 ps clock advance of the SRAMs leaves about 13 ps of hold slack
       at FF.
     - minor
     - The advance is built and checked at FF too, and the pin channels keep
       room for hold buffers.
     - Hold at FF after the clock tree, in the runs from cts-1 on
   * - R14
     - The pin-channel mouths are near full (about 525 nets on 690 tracks).
     - minor
     - Judge the mouths at global placement and widen the channels if they
       overflow.
     - Trial global route overflow in runs place-1 and place-2
   * - R15
     - The plan overstated the output budget.
     - minor
     - Corrected in the budgets.
     - No test needed
   * - S1
     - With merge limit 0, A matches S and is dropped as a duplicate, while
       B, one pass younger, matched only A's forwarded record and is dropped
       too. Processed one at a time, B is kept. The same holds when A took
       the last free slot.
     - serious
     - The fold ignores a pair from an older candidate that has since been
       dropped, and a kept candidate takes its slot at its decision
       (specification 6.4).
     - ``review_a_limit0_dropped_probe``, ``review_a_limit0_last_slot``
   * - S2
     - An asynchronous reset makes ``csr_ack``, ``fwN_ready`` and
       ``out_valid`` fall at any time, inside the set-up window of a
       neighbour that keeps running.
     - serious
     - The reset chains have no asynchronous clear, so every port output
       changes only at an edge of its own clock, and the reset is held long
       enough (64 ns) for the chains (specification 8.2).
     - ``review_b_core_reset_with_ack_high`` in ``+test=reset_transfer``,
       and the edge checks of every run
   * - S3
     - Halving (80000, 470, 3) with plain shifts gives (40000, 235, 1), which
       is indefinite, so a distant candidate can match.
     - serious
     - Diagonals are rounded up and the off-diagonal toward zero, which keeps
       the block semidefinite (specification 5.2).
     - ``review_c_halving_semidefinite``
   * - S4
     - The effect of a merge limit from 1 to 7 is not defined, for new
       candidates or in cascades.
     - serious
     - The limit applies to count(P) + count(S) + 1. A new candidate over
       the limit is dropped as a duplicate, and a cascade record over the
       limit is freed (specification 4.3).
     - ``review_d_merge_limit_1`` to ``review_d_merge_limit_7``

2. Resolution of S2 against R5
==============================

R5 asked that no transfer complete after a reset is asserted, and its first
fix used an asynchronous clear. S2 shows that an asynchronous fall of a port
output can upset a neighbour that is not in reset. The specification now
closes every port at the second edge of its own clock and resets the logic
from the third. A transfer at the first or second edge still completes while
the logic behind the port runs, and its record is lost to the reset, as any
record inside the block is. No port completes a transfer while the logic
behind it is in reset.

3. Findings on release 1.2
==========================

The plan of the 900 MHz grade (release 1.2) was reviewed against its
budgets. The review found no serious fault and four minor ones, which
the following table gives with the fix that the grade's layout carries
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``out_ready`` has the output port's 590 ps budget, not the input
       budget, and like ``fwN_valid`` it ends on a clock-gate enable,
       which is checked at the gate's clock pin ahead of the gated
       registers (about 330 ps left).
     - minor
     - ``out_ready`` is budgeted at 486 ps, both handshake enables are
       timed to the gate, and the drain and input-buffer gates are placed
       beside their ports in the east and west strips
       (``flow/grade/place_gates.tcl``).
     - Class "clock-gate enable" of run study-1 (-14.6 ps at
       ``u_output_drain.u_skid_gate``), and of the grade's layout in run
       grade-2 (+78.5 ps)
   * - G2
     - At 900 MHz each SRAM draws 3.71 mW, and cell power rises by 5.9%,
       so a design near the drop limit at 3.5 mW could fail at 3.71 mW.
     - minor
     - None beyond the grade's own run: sign-off takes each SRAM's model
       power on the workload at the grade's clock and adds 3.5 mW.
     - Sign-off check ``ir`` of the grade (run grade-4)
   * - G3
     - SRAM useful skew buys nothing at 1.111 ns, while a bank with less
       than 38 ps of clock advance at SS fails hold at FF on its inputs,
       and bank 1 had 38 ps.
     - minor
     - The advance is kept for hold only. Every bank's tap hangs on a
       tree net of its own, tuned to 60 ps at SS.
     - Runs grade-1 (three banks on one leaf net, bank 0 at 25 ps, hold
       -24.5 ps at its inputs) and grade-2 to grade-4, which give each
       bank's advance at SS and FF
   * - G4
     - Balancing the merge unit's gated branch by its full 46 ps lead
       costs about 28 ps of FF hold on every ungated path into merge
       registers and 46 ps of setup on merge paths into ungated ones.
     - minor
     - The operand select is split first, a gated branch is retarded by
       at most 20 ps, and hold at FF is timed in both modes before the
       change is kept (``flow/grade/split_fanout.tcl``,
       ``flow/grade/retard_gates.tcl``).
     - Runs grade-2 (no retard) and grade-3 (one gate retarded by
       18.5 ps), with hold by mode at FF before and after

4. Findings on release 1.3
==========================

The plan of the spare cells (release 1.3) was reviewed against the
floorplan, the clock tree and the grade's timing. The review found three
serious faults and five minor ones, which the following table gives with
the fix that the layout and its checks carry and the run or test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With groups kept out of the pin channels, bank registers behind
       the macros are 17 to 84 um from any group, and the check measured
       the distance but failed on none.
     - serious
     - Two groups in each pin channel (address and enable end, middle of
       the write-data pins), groups down the port strips, and the spare
       check fails on any functional cell beyond 11 um.
     - Spare check on run spares-4 (farthest cell 10.71 um), fault
       ``spare_group_removed`` (channel group b2w) and
       ``spare_far_cell``
   * - H2
     - A new control register clocked from the nearest leaf can take a
       merge-gated clock, a spare clock gate on a leaf costs 21 ps of
       hold at FF and 45 ps of setup at SS, and the nearest chain can be
       of the other clock.
     - serious
     - The specification states the rules: a leaf of the same gate or
       the ungated branch, a chain of the same clock at a hop on that
       leaf, a spare clock gate one level above a leaf, setup and hold
       timed in both modes before a fix is kept.
     - Specification section 15.4. Release 1.4, a metal-only fix, is the
       first to apply them.
   * - H3
     - One LVT spare gate 11 um away costs 40 to 55 ps at SS, more than
       release 1.2's worst slack of +42.3 ps, and a metal-only fix can
       resize nothing.
     - serious
     - Release 1.3 keeps 60 ps of setup at SS on every register-to-
       register endpoint of the control unit, slot table, arbiter, drain
       and register bank, and the specification lists the endpoints under
       60 ps as not fixable in metal alone.
     - ``make check-fix-sites`` in the own checks, run spares-4 (worst
       fix site +85.0 ps, control unit; specification section 15.5)
   * - H4
     - A stitcher that collects every SDFH would stitch the tied spares,
       and a chain stops shifting at a flip-flop whose clock is tied low.
     - minor
     - The stitch, reorder and chain checks leave ``spare_*`` out by
       name.
     - Spare check and scan shift simulation on run spares-4, fault
       ``spare_in_chain``
   * - H5
     - The tree builder refuses a dont_touch flip-flop.
     - minor
     - dont_touch on combinational spares, clock gates and ties only. The
       spare check proves that the flip-flops survive.
     - Spare check on the routed layout of run spares-4 (232 spare
       flip-flops, all tied)
   * - H6
     - A group has 15 cells, and a 15 um grid gives about 100 groups,
       1,500 cells and about 0.6 points off the SLVT share.
     - minor
     - Counts corrected, and the SLVT share is reported with and without
       the spares.
     - Run spares-4: 116 groups, 1,769 cells, SLVT 24.5% with and 25.2%
       without spares (32.8% without spares before the threshold
       recovery step, run spares-3)
   * - H7
     - The grid puts groups into the partial blockages at the channel
       mouths, where release 1.2 had its overflow.
     - minor
     - No group in a channel mouth. The channel blockages are cut around
       the two channel groups only.
     - Global-route overflow by region in run spares-4 against release
       1.2 (mouths 14 tracks against 18)
   * - H8
     - A spare output joined to a driven net was to be caught by
       equivalence, which can take an hour to fail.
     - minor
     - The fault names the structure check and the spare check.
     - Faults ``spare_output_joined_structure`` and
       ``spare_output_joined`` of run spares-4

5. Findings on release 1.4
==========================

The plan of the truncated-event flag as a metal-only fix (release 1.4) was
reviewed against release 1.3's layout, its clock tree and the spare rules.
The review found four serious faults and three minor ones, which the
following table gives with the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The core reset was a clear that a set overrides: a strobe loaded at
       the reset's first edge sets the flag at the next one, so the flag
       reads 1 inside reset and the no-meeting assertion fires.
     - serious
     - The reset clears both flags whatever else happens, a set wins over
       ``clear_half`` only, and the assertion is disabled during reset.
     - Directed cases ``t_e_reset_mid_event`` and
       ``t_e_reset_falls_in_cycle_D-6`` to ``D+2`` (reset from six cycles
       before to two after an overflow decision, each with a record
       offered in the first cycle after reset); equivalence of the routed
       netlist with the patched RTL. A reset held for several cycles
       clears the flag again, so the ports alone cannot show the priority.
   * - J2
     - Frozen start and mask comparison both used release 1.3 as rebuilt
       by make, so a rebuild that drifted would pass while the masks
       already made differ.
     - serious
     - Digests of release 1.3's DEF and of each of its 47 GDS layers,
       recorded from the released build with their generator; the fix
       starts only when the rebuild matches them, and the mask list is
       taken against them.
     - ``make truncation`` (digest check before the patch stage),
       ``make check-masks`` on release 1.4, fault
       ``truncation_filler_moved``
   * - J3
     - Incremental routing moves neighbours and clock trunks, and a bank
       clock branch 8 ps later at FF would take hundreds of SRAM inputs
       under the hold goal, with no spare to mend it.
     - serious
     - Only the changed nets are routed, in a scratch session where every
       other net is special wiring, and their wiring is spliced into
       release 1.3's DEF. Each new flip-flop takes a leaf of its own, and
       leaves are routed on M4 and M5 as in release 1.3.
     - ``make check-rerouted`` (39 nets rerouted, all changed, three
       leaves that gain one flip-flop each) and ``make
       check-clock-arrival`` (largest change 1.39 ps at SS and 1.08 ps at
       FF, run truncation-4; 5.8 ps in run truncation-2 and 2.3 ps in run
       truncation-3 failed it)
   * - J4
     - Patches applied to sources other than release 1.3's would make
       equivalence compare the layout with RTL it was never built from.
     - serious
     - The patches apply to a copy of exactly the files that release
       1.3's design description names, made by ``make
       truncation-source``, which stops on any file outside that copy.
     - Sign-off ``equiv`` of release 1.4's routed netlist against the
       resynthesized patched copy (run truncation-4)
   * - J5
     - A flag clocked from the head register's gated leaf fails the
       gate-level bench only when a drop falls while that gate is shut.
     - minor
     - The fault names equivalence, which proves clock gates as enables.
     - Fault ``truncation_flag_on_gated_leaf``
   * - J6
     - Leaving ``clock_tree`` out of [frozen] because the new flip-flops
       become sinks also stops checking every other register's leaf.
     - minor
     - ``clock_tree`` is kept with the used spare flip-flops under
       except, written by ``make truncation-frozen``.
     - Sign-off ``frozen`` (12 of 12, run truncation-4)
   * - J7
     - Chains that gain flip-flops change length, and an odd number added
       to a chain of SDFHx1 flips its polarity.
     - minor
     - The integration note gives each chain's length and polarity.
     - Scan shift simulation on release 1.4 (chains 7, 9 and 10 gain one
       flip-flop each and change polarity; integration note section 15)


6. Findings on release 1.5
==========================

The plan of the power and area recovery (release 1.5) was reviewed against
release 1.4's layout, its clock tree and its hold repair. The review found
four serious faults and one minor one, which the following table gives
with the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The port-register advance was capped by the port data's setup slack,
       but the fit-worker buffers' gates are clocked with their registers,
       so their ``fwN_valid`` enables lose the advance first.
     - serious
     - The advance is measured at FF on the branch that carries it and is
       bounded by the setup at SS of the gate enables and the port data,
       and by the hold at FF of the paths that leave the advanced
       registers, in both modes.
     - ``make port-timing`` on release 1.5's sign-off run against release
       1.4's (run recovery-6): advance about 46 ps at SS and 31 ps at
       FF, gate enables 196.6 ps of setup at SS (193.3 in release 1.4),
       paths that leave the advanced registers 12.7 ps of hold at FF
       (10.9).
   * - K2
     - A hop from an advanced register to an unadvanced one loses the
       whole advance, so capping the advance by scan links leaves it
       worthless.
     - serious
     - The advanced registers form one run at the end of each chain that
       holds them, so only the hop to the scan output loses the advance;
       chains visit clock branches from the latest to the earliest.
     - Hold cells by class (scan links 142 against 441 in release 1.4)
       and the scan shift simulation through all 16 chains (own checks,
       run recovery-6)
   * - K3
     - An SRAM advance stated at SS gave 15 to 18 ps at FF, and banks 1
       and 3 took 205 and 148 SRAM-input hold cells in earlier releases.
     - serious
     - The advance is aimed at FF and must be at least 23 ps there on
       every bank.
     - ``make check-sram-advance`` (29.8 to 37.2 ps at FF, run recovery-6).
       At 25 to 37 ps the SRAM inputs still took 89 to 429 hold cells,
       so the floor alone does not keep write data free of delay cells in
       this layout (runs recovery-5 and recovery-6).
   * - K4
     - Leaf nets built to the 60 ps clock-pin limit at TT leave no room for
       the spare flip-flop and wire that a metal-only fix adds.
     - serious
     - Leaves are aimed at 45 ps at SS, and every leaf must stay under
       60 ps at TT with one more SDFHx1 and 11 um of wire.
     - ``make check-leaf-slew`` (57.0 ps with the load, 35.0 ps at
       register clock pins, run recovery-6; release 1.4 read 67.2 ps at a
       gate's leaf). Two gates at the far end of loaded nets needed a
       buffer of their own for it.
   * - K5
     - An SLVT share target works against the cell cut, since cutting hold
       cells that are not SLVT raises the share.
     - minor
     - The target is the SLVT cell count, not above release 1.4's, and
       the 32% limit on the share stands.
     - ``make check-recovery`` and ``check-vt`` (3,829 SLVT cells against
       14,821, run recovery-6)


7. Findings on release 1.6
==========================

The plan of the derivative with the 256x64 store (release 1.6) was
reviewed against release 1.5's floorplan, its spare groups and its
run-time platform. The review found two serious faults and three minor
ones, which the following table gives with the fix and the run or check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With two 42 um macros stacked, a channel's cells run from the
       inner write-data pins, about 19 um from the band, to the outer
       clock pins at about 84 um. Two groups per channel reach at most
       44 um of that span, and a write register beside the inner
       ``wd_in[0]`` is about 30 um from the nearest group.
     - serious
     - Four groups in each channel, at the middle of each macro's
       write-data pins and beside each macro's control pins, numbered from
       the band outwards, and the address and enable registers placed
       between the two control-pin sets, within reach of a group (22 of
       the 40 stay in the channels after legalization, run x64-15).
     - ``make check-spares`` on run x64-15: 124 groups, four in each
       channel, farthest functional cell 10.56 um, and the spare faults
       caught by sign-off in that run. Removing one channel group left no
       cell beyond 11 um, so only the four-group rule finds it (run
       checks-5).
   * - L2
     - Release 1.5's flow names the 256x128 LEF and Liberty. A build of
       release 1.6 that still reads them passes synthesis, layout, an
       instance census and sign-off, and then fails on a memory set
       without that macro. A census fault that places a 256x128 macro
       then stops at linking, and a crash is no catch.
     - serious
     - Release 1.6's run-time platform copy withdraws the 256x128 views
       (LEF, Liberty and Verilog, since the kit ships no GDS for it), and
       the census reads the netlists and DEF files as text, so that its
       fault can name a 256x128 macro in the DEF.
     - Release 1.6's build from its own platform copy (runs x64-1 to
       x64-14). ``make check-census`` passed on run x64-15's netlist and
       layouts and caught the fault ``x64_stack_256x128_in_layout``. The
       frozen check reads release 1.5's layout without its 256x128
       macros (``make x64-slot``), since the full layout cannot be linked
       (run x64-8).
   * - L3
     - SLVT cells at 25% above release 1.5's 3,829 allow about 960 more,
       which the power bound does not see, while the change needs about
       100 cells and no SLVT: the outer macros' read data adds about 6 ps
       against 90 to 100 ps of setup on the SRAM read paths.
     - minor
     - SLVT cells at most 4,300, and standard cells at most 1% above
       release 1.5's (specification 18.7).
     - ``make check-recovery`` and ``check-vt`` on run x64-18:
       56,258 standard cells against 57,013 and 3,610 SLVT cells (6.4%).
   * - L4
     - A 2 um halo between the two macros of a stack makes it 86 um tall
       against 84 um, and with the corners fixed the band loses 4 um.
     - minor
     - The rows' halo surrounds the stack only, and the outer macro's
       origin lies a whole number of M4 pitches from the inner one's, so
       its pins stay on the tracks. Abutting at 42.000 um put each outer
       ``rd_out[0]`` pin 48 nm from the inner macro's M4 obstruction, so
       the macros stand two M4 pitches (96 nm) apart, at 42.096 um, with
       the space closed to M1 to M3. The band is 0.192 um shorter.
     - ``make check-layout`` (stack spacing, orientations, corners and
       pins on the M4 tracks, all met in run x64-15) and sign-off
       ``routing`` (eight M4 markers with the macros abutting in run
       x64-8, none in run x64-15). The plan's 42.000 um is not kept.
   * - L5
     - The macro has 139 signal pins on its channel edge and its supplies
       are M4 stripes across its width, so each side of a channel carries
       278 signal pins against 267, not 13 more.
     - minor
     - The counts in the plan.
     - None as a check. The congestion at the mouths was judged at global
       placement of run x64-1: trial overflow 84 tracks against 72 for
       release 1.5, the tightest area at the mouth of bank 0's channel
       (110%), and 77 tracks after repair. In run x64-15 the mouths
       held 5 tracks of overflow against 6 in release 1.5, and overflow
       after repair was 98 tracks, one over the bound, mostly on M6 over
       the south macros near the joints of the stacks.
