Run release-3: releases 1.0, 1.1 and 1.2 at the release bars
============================================================

What was run
------------

In a fresh clone of commit bad46a1, ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from the committed
files to GDS, release 1.1 by ``make eco`` and release 1.2 by ``make
grade``, each layout the same, byte for byte, as that of its record
(release-1, eco-2 and grade-4). That commit ran release 1.2's sign-off
beside the other two. Releases 1.0 and 1.1 gave SIGNOFF PASS at the
release bars, and the project's own checks passed on all three layouts,
but release 1.2's sign-off was killed for lack of memory after its first
ten checks, while release 1.0's ran beside it::

    Out of memory: Killed process 10248 (python3) total-vm:12904704kB, anon-rss:8001572kB

Commit 0460146 puts the runs of ``make signoff`` one after the other
again and changes nothing else. In the same clone, release 1.2 was then
judged by the command that ``make signoff`` runs for it, ``signoff run
signoff/duplicate_removal_900.toml --release``, which gave SIGNOFF PASS at the release bars in 107 minutes, 85 of them in
the faults.
``make handoff`` then wrote the views of all three releases (6 minutes 27 seconds), every model check
and the comparisons of the abstracts passing (run handoff-5 gave the same
lines).

Key report lines
----------------

::

    SIGNOFF PASS duplicate_removal: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       4 of 4 items passed, 133 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/eco/6_final.def
    own-checks: 6 checks passed on build/grade/flow_route/results/asap7/duplicate_removal/grade/6_final.def
    PASS  frozen       8 of 8 items passed, 172 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 5116 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS duplicate_removal_900: 31 passed; not applicable: antenna, rebuilt, levels
    handoff: model shift-SS 323 arcs held against the block, largest difference -1.59 ps (scan_in[15] setup rise), bound 2.0 ps, 0 listed arcs on the safe side
    compare_abstracts: M7 obstruction the same (886 shapes)

Release 1.0 caught 6 of 6 faults, release 1.1 4 of 4 and release 1.2 6
of 6 (the slow-clock fault among them, on a faulted and a clean copy),
and each held its figures to the record (19 of 19). The figures of
releases 1.0 and 1.1 are those of release-2, and release 1.2's those of
grade-4. At a release only the design's own bench counts for coverage,
so releases 1.1 and 1.2 give 99.7% of lines and branches there.
