Run release-4: releases 1.0 to 1.3 at the release bars
======================================================

What was run
------------

In a fresh clone of commit 59979d2, ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from the committed files
to GDS, release 1.1 by ``make eco``, release 1.2 by ``make grade`` and
release 1.3 by ``make spares``, each layout the same, byte for byte, as
that of its record (release-1, eco-2, grade-4 and spares-4; DEF digests
19cd91d0, ee371fc9, b385e4bf and d564c507). It then ran the four sign-off
configurations one after the other, each followed by the project's own
checks on its layout. All four gave SIGNOFF PASS at the release bars,
with every fault caught and every figure held to the record, and the own
checks passed on all four layouts. The whole target took 187 minutes 26
seconds: 20 minutes for release 1.0, 20 for release 1.1, 109 for release
1.2, 27 for release 1.3 (the fix-site margin among its own checks), and
the builds before them. ``make handoff`` then wrote the views of all four
releases and compared them (10 minutes 17 seconds).

Key report lines
----------------

::

    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    signoff: signoff/duplicate_removal.toml took 20 minutes
    SIGNOFF PASS duplicate_removal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/eco/6_final.def
    signoff: signoff/duplicate_removal_eco.toml took 20 minutes
    PASS  faults       6 of 6 items passed, 5222 s
    SIGNOFF PASS duplicate_removal_900: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: signoff/duplicate_removal_900.toml took 109 minutes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 133 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal_spares: 31 passed; not applicable: antenna, rebuilt, levels
    check_vt_share: ok, SLVT 24.5% of standard cells, limit 32%
    check_vt_share: ok, SLVT 25.2% of standard cells without spares, limit 32%
    check_spares: PASS, 1769 spares in 116 groups, farthest functional cell 10.71 um (hold19906)
    own-checks: 8 checks passed on build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def
    signoff: signoff/duplicate_removal_spares.toml took 27 minutes
    real	187m26.175s
    handoff: model SS 226 arcs held against the block, largest difference +1.01 ps (fw3_ready late fall), bound 2.0 ps, 0 listed arcs on the safe side
    compare_abstracts: M7 obstruction the same (886 shapes)

Release 1.0 caught 6 of 6 faults, release 1.1 4 of 4, release 1.2 6 of 6
and release 1.3 12 of 12, the two RTL faults among them. The figures of
releases 1.0 to 1.2 are those of their records, and release 1.3's those
of spares-4. The model check, which since run handoff-6 takes the extreme
arrival over every launch register, passed on all four releases' views.

Not checked
-----------

As in release-3, the deck read 80 of the 396 windows of each layout, the
stock-rule markers are not judged, and SRAM timing and power rest on the
typical-only model. No top has read any release's views.
