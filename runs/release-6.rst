Run release-6: releases 1.0 to 1.5 at the release bars
======================================================

What was run
------------

In a fresh clone of commit 47e3235, ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from the committed files
to GDS, release 1.1 by ``make eco``, release 1.2 by ``make grade``,
release 1.3 by ``make spares``, release 1.4 by ``make truncation`` and
release 1.5 by ``make recovery``. Each layout was the same, byte for byte,
as that of its record (release-1, eco-2, grade-4, spares-4, truncation-4
and recovery-6; DEF digests 19cd91d0, ee371fc9, b385e4bf, d564c507,
ffbbde55 and d79c18d5). Before release 1.4's stages the rebuilt release
1.3 matched the recorded digests of its DEF and of all 47 GDS layers. The
six builds took 17 minutes.

The six sign-off configurations then ran one after the other, each
followed by the project's own checks on its layout. All six gave SIGNOFF
PASS at the release bars, with every fault caught and every recorded
figure held, and the own checks passed on all six layouts. The whole
target took 250 minutes 50 seconds (15,050 s): 21 minutes for release
1.0, 21 for release 1.1, 112 for release 1.2, 24 for release 1.3, 25 for
release 1.4 and 27 for release 1.5, each with its own checks, and the
builds before them.

``make handoff`` wrote and compared the views of all six releases in the
same checkout in 15 minutes 15 seconds. It was started once every layout
was built, while release 1.0's sign-off ran.

Key report lines
----------------

::

    layout_digests: ok    DEF sha256 0ca3d9da63816c15 (md5 d564c507b0d849b4bf90b16aadea6449) equals the record
    layout_digests: ok    all 47 GDS layers equal the record (20283756 shapes, 33 s)
    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    signoff: signoff/duplicate_removal.toml took 21 minutes
    SIGNOFF PASS duplicate_removal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: signoff/duplicate_removal_eco.toml took 21 minutes
    PASS  faults       6 of 6 items passed, 5314 s
    SIGNOFF PASS duplicate_removal_900: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: signoff/duplicate_removal_900.toml took 112 minutes
    SIGNOFF PASS duplicate_removal_spares: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 8 checks passed on build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def
    signoff: signoff/duplicate_removal_spares.toml took 24 minutes
    SIGNOFF PASS duplicate_removal_truncation: 31 passed; not applicable: antenna, rebuilt, levels
    compare_clock_arrival: PASS at SS, mode func, largest change 1.385 ps over 7290 sinks, 3 new sinks
    own-checks: 10 checks passed on build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def
    signoff: signoff/duplicate_removal_truncation.toml took 25 minutes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 60 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    check_overflow: PASS, 64 tracks over capacity on 62 edges after repair, at most 97
    hold_cells: ok, 992 hold repair cells, at most 1200
    leaf_slew: ok, every leaf at most 60 ps with the added load
    own-checks: 13 checks passed on build/recovery/flow_route/results/asap7/duplicate_removal/recovery/6_final.def
    signoff: signoff/duplicate_removal_recovery.toml took 27 minutes
    signoff exit 0 after 15050 s

Release 1.0 caught 6 of 6 faults, release 1.1 4 of 4, release 1.2 6 of 6,
release 1.3 12 of 12, release 1.4 6 of 6 and release 1.5 10 of 10. Every
configuration's record check held 19 of 19 figures. The figures of
releases 1.0 to 1.4 are those of their records.

The following table gives release 1.5's figures in this run against its
record.

==================================  ======================  ======================
Figure                              recovery-6 (900d9ee)    release-6 (47e3235)
==================================  ======================  ======================
Setup, func SS (ps)                 +21.7                   +21.7
Hold FF, func and shift (ps)        +8.1, +8.1              +8.1, +8.1
Power, TT (mW)                      53.75                   53.75
Standard-cell power, TT (mW)        4.900                   4.900
IR drop                             0.57%                   0.57%
Hold repair cells                   992 (SRAM input 89)     992 (SRAM input 89)
SLVT share, without spares          6.8%                    6.8%
Overflow after repair (tracks)      64                      64
SRAM advance at FF (ps)             29.8 to 37.2            29.8 to 37.2
Worst leaf slew, TT, loaded (ps)    57.0                    57.0
Fix sites (ps)                      84.4, 86.9, 308.8,      84.4, 86.9, 308.8,
                                    146.0, 175.5            146.0, 175.5
Farthest cell from a spare (um)     10.73                   10.73
Views, largest model difference     1.75 func, 1.89 shift   1.75 func, 1.89 shift
==================================  ======================  ======================

The views of releases 1.0 to 1.4 gave the model differences of their
records (largest 1.30 ps in func mode and 1.64 ps in shift mode), and
release 1.5's abstract again matched release 1.4's outline, pins, M1 and
M7 to M9.

Not checked
-----------

As in release-5, the deck read 80 of the 396 windows of each layout, the
stock-rule markers are not judged, and SRAM timing and power rest on the
typical-only model. No top has read any release's views. The release run
was made on the machine's default environment, not with an empty HOME
(``make ci`` is the empty-HOME run).
