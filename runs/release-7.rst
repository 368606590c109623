Run release-7: releases 1.5 and 1.6 with the mend, at the release bars
======================================================================

What was run
------------

In a fresh clone of commit 6080262, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CONFIGS="signoff/duplicate_removal_recovery.toml
signoff/duplicate_removal_x64.toml"``. The target rebuilt every release's
layout from the committed files, since release 1.5's sign-off holds it to
release 1.4's layout and release 1.6's to release 1.5's. Release 1.3
matched its recorded DEF and GDS digests before release 1.4's stages.
Releases 1.5 and 1.6 were rebuilt byte for byte, before and after the mend:

========  ======================  ======================
Release   Layout before the mend  Layout with the mend
========  ======================  ======================
1.5       d79c18d5 (recovery-6)   3a8c3655 (recovery-8)
1.6       da94c79c (x64-14)       e68421ea (x64-18)
========  ======================  ======================

The two sign-off configurations then ran one after the other, each
followed by the project's own checks. The whole target took 124 minutes.
That includes 43 minutes for release 1.5 and 39 for release 1.6, each
with its own checks, and the builds before them. A CI run shared the
machine for part of it. ``make handoff`` then ran in the same checkout.

Releases 1.0 to 1.4 were left out. Their configurations fail the current
bench's ``reset_transfer`` run, which stands as pending for them and so
is open, and nothing may be open at the release bars.

Key report lines
----------------

::

    layout_digests: ok    DEF sha256 0ca3d9da63816c15 (md5 d564c507b0d849b4bf90b16aadea6449) equals the record
    layout_digests: ok    all 47 GDS layers equal the record (20283756 shapes, 46 s)
    PASS  faults       10 of 10 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS duplicate_removal_recovery: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: 13 checks passed on build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def
    signoff: signoff/duplicate_removal_recovery.toml took 43 minutes
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS duplicate_removal_x64: 31 passed; not applicable: antenna, rebuilt, levels
    check_recovery: FAIL, build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def misses a target against build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def
    signoff: signoff/duplicate_removal_x64.toml took 39 minutes

Results
-------

Both configurations gave SIGNOFF PASS at the release bars, with every
fault caught and every recorded figure held. Release 1.5's thirteen own
checks passed. Release 1.6's own checks passed through the fix sites and
stopped at check-recovery on the standard-cell power (5.274 mW against
at most 5.145 mW). The overflow, hold-cell, SRAM advance, leaf-slew and
census checks after it did not run here and stand as in run x64-18. The
target therefore exits with status 2.

``make handoff`` then wrote and compared the views of all seven releases
in the same checkout in 17 minutes 25 seconds, with exit status 0. Each
abstract keeps the outline, the pins and M7 to M9 of the release before
it, and every model stands within the 2.0 ps bound of its block. The
views of releases 1.5 and 1.6 are those of the mended layouts (run
handoff-10).
