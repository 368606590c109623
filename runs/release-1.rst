Run release-1: release 1.0, SIGNOFF PASS at the release bars
============================================================

What was run
------------

In a fresh clone of commit ad42825, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``. The first rebuilt the
block from the committed files to GDS and ran the full sign-off at the
release bars (nothing pending, every fault of the configuration planted,
the figures held to ``runs/signoff.csv`` of signoff-5) and the project's
own checks. The second wrote the hand-off views of that layout. The flow
and sign-off took 26 minutes.

Commit ad42825 differs from 2088e07, the commit of signoff-5, only in
records, documents and the README. The layout came out the same: every
figure of the sign-off report equals that of signoff-5 but the RTL
simulation time, and the views have the same sizes and read-back lines
as in handoff-2.

Key report lines
----------------

::

    PASS  slack        36 of 36 items passed, 240 s
    PASS  drc          3 of 3 items passed, 571 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  sdc          21 of 21 items passed, 1312 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 46 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    handoff: model SS 220 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps
    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed

Faults
------

The following table gives each fault of the configuration and what caught
it in this run.

=========================  ==========================================================
Fault                      Caught
=========================  ==========================================================
wire_on_reserved_track     ``make check-reserved`` exited with 2, ``check_reserved_tracks: FAIL``
restored_256x256_views     ``make check-macros`` exited with 2, ``check_no_256x256: FAIL``
bank_256x256_in_layout     ``make check-macros`` exited with 2, ``check_no_256x256: FAIL``
cut_scan_input             ``make check-scan`` exited with 2, ``FAIL  scan chain``
r1_cascade_own_slot        directed run: ``BENCH FAIL output record differs``
s1_dropped_older_pair      directed run: ``BENCH FAIL output record differs``
=========================  ==========================================================

Release 1.0
-----------

Release 1.0 is commit ad42825 with the views of ``make handoff``: the GDS,
the LEF abstract, the netlist, the functional-mode SDC, and SPEF and
Liberty for SS, TT and FF (sizes in handoff-2). Its figures are those of
signoff-5 and the README.

Equivalence
-----------

Sign-off's ``equiv`` check proved every register, output and macro input
of the routed netlist equal to the synthesized netlist. Its ``rtl`` check,
which compares the routed netlist with the RTL, proved 6,517 of the 7,282
registers' next states and all outputs, clocks, resets and macro inputs.
Its report notes that it is not a full proof: 765 of the 23,252 compare
points, the compare lanes' squares (``stage2_square``), rest on 64 random
runs of 20,000 cycles, which found no difference. The project's own
equivalence check of the placed netlist against the RTL (tools/README.rst,
section 4) claims what that section gives.

Estimated or not checked
------------------------

SRAM timing and power rest on the typical-only macro model. The drop
analysis feeds each rail at all of its M9 pin shapes. The deck ran on 80
of the 396 windows and does not judge 15 rules that stock blocks break.
There is no shift-mode timing model, and no top-level route has read the
abstract.
