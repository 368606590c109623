Run release-2: releases 1.0 and 1.1, SIGNOFF PASS at the release bars
=====================================================================

What was run
------------

In a fresh clone of commit ba9e588, ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make
eco-deck-seeds`` side by side. The first rebuilt release 1.0 from the
committed files to GDS, built release 1.1 from it by ``make eco``, and ran
the full sign-off of each configuration at the release bars (nothing
pending, every fault planted, the figures held to ``runs/signoff.csv``)
and the project's own checks on each layout. It took 64 minutes. The
second wrote the views of both releases, and the third ran the deck on
release 1.1's layout with two more window draws.

Every figure of both sign-off reports equals that of release-1 (release
1.0) and eco-2 (release 1.1), but the RTL simulation time and release
1.1's coverage. At a release only the design's own bench counts for
coverage, so release 1.1's is 99.7% of lines and branches, where eco-2
counted the extra bench too (100%). The ECO stages found the same 852
cells to copy and 764 to sweep, and the frozen table of the commit listed
exactly the removed cells.

Key report lines
----------------

::

    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    PASS  frozen       11 of 11 items passed, 253 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       4 of 4 items passed, 178 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/eco/6_final.def

Faults
------

The following table gives each fault of release 1.1's configuration and
what caught it. Release 1.0's six faults were caught as in release-1.

==========================  ==========================================================
Fault                       Caught
==========================  ==========================================================
eco_wire_on_reserved_track  ``make check-reserved`` exited with 2, ``check_reserved_tracks: FAIL``
eco_bank_256x256_in_layout  ``make check-macros`` exited with 2, ``check_no_256x256: FAIL``
eco_cut_scan_input          ``make check-scan`` exited with 2, ``FAIL  scan chain``
eco_counter_wraps           ``make eco-bench`` exited with 2, ``FAIL  verilator test=directed``
==========================  ==========================================================

Views
-----

``make handoff`` wrote both sets of views with the sizes and read-back
lines of handoff-3: each abstract leaves the 886 reserved M7 tracks open,
the two abstracts have the same outline, pins and M1, M2, M7, M8 and M9
obstructions, each timing model stays within 0.93 ps of its block, and
release 1.1's models differ from release 1.0's most at ``out_ready``
(+61.8 ps of setup at SS). It took 4 minutes beside the deck runs.

Deck windows
------------

The deck reads 80 of the 396 windows of 10 um in each run. On release
1.1's layout the sign-off run and the draws with ``--seed 2`` and ``--seed
3`` passed, each with no marker in a rule that stock blocks keep. Together
they read 159 different windows, and 25 of them hold some of the 1,009
cells that the ECO added, among them the four windows beside the counters
at the north edge that hold 118 to 344 each::

    drc_windows: 159 windows read in all by 3 runs
    drc_windows: window 92.8 199.2 110.6 210.4 um holds 344 added cells (read by 2 runs)
    drc_windows: window 73.9 199.2 86.9 210.4 um holds 226 added cells (read by 1 run)
    drc_windows: 25 of the windows read hold some of the 1009 added cells

The other 237 windows were not read on release 1.1.

Releases
--------

Release 1.0 is commit ad42825 (run release-1), and its layout and views
are rebuilt unchanged from every later commit. Release 1.1 is commit
ba9e588 with the views of ``build/handoff_eco``: the same views as release
1.0's, of the ECO layout. Its figures are those of eco-2 and the README.

Estimated or not checked
------------------------

SRAM timing and power rest on the typical-only macro model. The drop
analysis feeds each rail at all of its M9 pin shapes. The deck does not
judge 15 rules that stock blocks break. The saturation of the counters is
checked only in the project's RTL runs. There is no shift-mode timing
model, and no top-level route has read either abstract.
