Run release-5: releases 1.0 to 1.4 at the release bars
======================================================

What was run
------------

In a fresh clone of commit 948c366, ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from the committed files
to GDS, release 1.1 by ``make eco``, release 1.2 by ``make grade``,
release 1.3 by ``make spares`` and release 1.4 by ``make truncation``,
each layout the same, byte for byte, as that of its record (release-1,
eco-2, grade-4, spares-4 and truncation-4; DEF digests 19cd91d0,
ee371fc9, b385e4bf, d564c507 and ffbbde55). Before release 1.4's stages
the rebuilt release 1.3 matched the recorded digests of its DEF and of
all 47 GDS layers. The five sign-off configurations then ran one after
the other, each followed by the project's own checks on its layout.
All five gave SIGNOFF PASS at the release bars, with every fault caught
and every figure held to the record, and the own checks passed on all
five layouts. The whole target took 230 minutes 43 seconds: 22 minutes
for release 1.0, 22 for release 1.1, 119 for release 1.2, 28 for release
1.3, 27 for release 1.4, and the builds before them. ``make handoff`` wrote the views of all five releases and
compared them in 11 minutes 59 seconds. It was started in the same
checkout while release 1.2's sign-off ran, once every layout was built,
and the handoff that the run script started after the sign-off was
stopped, since it would only have written the same views again.

Key report lines
----------------

::

    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    signoff: signoff/duplicate_removal.toml took 22 minutes
    SIGNOFF PASS duplicate_removal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/eco/6_final.def
    signoff: signoff/duplicate_removal_eco.toml took 22 minutes
    SIGNOFF PASS duplicate_removal_900: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 6 checks passed on build/grade/flow_route/results/asap7/duplicate_removal/grade/6_final.def
    signoff: signoff/duplicate_removal_900.toml took 119 minutes
    SIGNOFF PASS duplicate_removal_spares: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 8 checks passed on build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def
    signoff: signoff/duplicate_removal_spares.toml took 28 minutes
    SIGNOFF PASS duplicate_removal_truncation: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       6 of 6 items passed, 115 s
    PASS  record       19 of 19 items passed, 0 s
    check_spares: PASS, 1769 spares in 116 groups, 16 of them used as functional cells, farthest functional cell 10.71 um (hold19906)
    layout_digests: ok    13 layers differ, all of them M1 to M7 or V1 to V6 (36 s)
    compare_routing: PASS, 39 nets rerouted, 39 with changed connections
    compare_clock_arrival: PASS at SS, mode func, largest change 1.385 ps over 7290 sinks, 3 new sinks
    own-checks: 10 checks passed on build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def
    signoff: signoff/duplicate_removal_truncation.toml took 27 minutes
    signoff exit 0 after 13843 s

Release 1.0 caught 6 of 6 faults, release 1.1 4 of 4, release 1.2 6 of 6,
release 1.3 12 of 12 and release 1.4 6 of 6, the RTL faults among them:
release 1.4's flag that is never cleared failed its directed run. The
figures of releases 1.0 to 1.3 are those of their records, and release
1.4's those of truncation-4. Release 1.4's own checks were its ten: the
mask list (13 layers, all of them M1 to M7 or V1 to V6), the rerouted nets
(39, all changed) and the clock arrival (1.39 ps at SS, 1.08 ps at FF)
among them.

Not checked
-----------

As in release-4, the deck read 80 of the 396 windows of each layout, the
stock-rule markers are not judged, and SRAM timing and power rest on the
typical-only model. No top has read any release's views.
