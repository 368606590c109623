Run handoff-9: release 1.6's views
==================================

What was run
------------

``make handoff-x64`` on the layout of run x64-14 (commit f8457fb), in a
recursive make with ``X64=1``, so that every view is written from
release 1.6's own platform copy with the 256x64 macro's Liberty and LEF.
It took 3 minutes 12 seconds. Each corner and mode was written in a
session of its own, from the constraints without ``set_driving_cell``.
``scripts/compare_abstracts.py`` and ``scripts/compare_models.py`` then
compared the views with release 1.5's (``build/handoff_recovery``), as
``make handoff`` does.

Results
-------

Key report lines::

    handoff: model FF 232 arcs held against the block, largest difference -0.97 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model shift-SS 316 arcs held against the block, largest difference -1.98 ps (scan_in[15] setup rise), bound 2.0 ps
    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    compare_abstracts: outline, supply pins and signal pins the same
    compare_abstracts: M7 obstruction the same (886 shapes)

The following table gives the largest difference of each timing model
from the block, against release 1.5's views (run handoff-8, release-6).

======  ===========  ===========  ===========  ===========
Corner  1.5 func     1.6 func     1.5 shift    1.6 shift
======  ===========  ===========  ===========  ===========
SS      n/a          0.97 ps      n/a          1.98 ps
TT      n/a          0.97 ps      n/a          1.97 ps
FF      n/a          0.97 ps      n/a          1.96 ps
worst   1.75 ps      0.97 ps      1.89 ps      1.98 ps
======  ===========  ===========  ===========  ===========

The shift-mode models stand within 0.02 ps of the 2.0 ps bound, at the
setup arc of ``scan_in[15]``. The abstract has release 1.5's outline,
supply and signal pins and its M7 to M9 obstructions, and differs in M1
to M6 and the implant layers, as a new layout must. The clock tree path
of the models is longer than release 1.5's: late 369.7 against 316.4 ps
at SS and 249.6 against 212.2 ps at FF, early 200.8 against 193.9 ps and
130.9 against 127.4 ps. A top that balances its tree to the block's
latency must take release 1.6's views.
