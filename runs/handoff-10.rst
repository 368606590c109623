Run handoff-10: views of releases 1.5 and 1.6 with the mend
===========================================================

What was run
------------

``make handoff-recovery`` and ``make handoff-x64`` at commit f3b7dd4 on
the layouts of runs recovery-8 and x64-18, in 3 minutes 34 seconds and 2
minutes 36 seconds. Each corner and mode was written in a session of its
own, from the constraints without ``set_driving_cell``, and each model was
compared with the block's own timing of the same corner.

Results
-------

Key report lines::

    handoff: model SS 226 arcs held against the block, largest difference -1.75 ps (fw3_valid setup fall), bound 2.0 ps
    handoff: model shift-FF 328 arcs held against the block, largest difference -1.89 ps (scan_in[15] setup rise), bound 2.0 ps
    handoff: model FF 232 arcs held against the block, largest difference -0.97 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model shift-SS 316 arcs held against the block, largest difference -1.98 ps (scan_in[15] setup fall), bound 2.0 ps
    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed

The following table gives the largest difference of each model from the
block, against the views of the layouts before the mend (runs handoff-8
and handoff-9).

======================  ==============  ==============  ==============  ==============
Views                   1.5 func        1.5 shift       1.6 func        1.6 shift
======================  ==============  ==============  ==============  ==============
Before the mend         1.75 ps         1.89 ps         0.97 ps         1.98 ps
With the mend           1.75 ps         1.89 ps         0.97 ps         1.98 ps
======================  ==============  ==============  ==============  ==============

Both abstracts keep the reserved M7 tracks open and the pins as placed.
``make handoff`` compares each with the release before it (run release-7).
The shift-mode model of release 1.6 stays within 0.02 ps of the bound at
the setup arc of ``scan_in[15]``, as before.
