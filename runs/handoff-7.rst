Run handoff-7: release 1.4's views
==================================

What was run
------------

``make handoff-truncation`` wrote release 1.4's views into
``build/handoff_truncation/`` from the layout of run truncation-4 (4
minutes), with the read-back and model checks of the other releases. The
abstract and the models were then compared with release 1.3's views of
run handoff-6 as ``make handoff`` does. To tell the fix from the way the
database was made, release 1.3's layout was also read back from its own
DEF, as release 1.4's database is, and its SS views written the same way.

Findings
--------

::

    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 65209 obstructions, 886 on M7
    handoff: model SS 226 arcs held against the block, largest difference +1.04 ps (scan_out[0] late rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model shift-FF 328 arcs held against the block, largest difference -1.69 ps (scan_in[15] setup fall), bound 2.0 ps, 0 listed arcs on the safe side

Every model stands within 1.04 ps of the block in func mode and 1.69 ps
in shift mode, with no listed arc.

The first abstract comparison failed on the pins although they are the
same: a database read back from DEF lists the supply pins first, and the
script compared the pin section as text. It now compares pins by name
(commit 024b5ec). The abstracts then have the same outline, pins and M1,
M2, M7, M8 and M9 obstructions, and the same implant layers. M3 to M6
differ where the new wires lie (35 to 138 shapes a layer), so ``make
handoff`` holds release 1.4 to release 1.3 on every layer but those.

Against release 1.3's views of run handoff-6, every port arc of release
1.4 moved, by up to 14.8 ps at SS (``scan_out`` clock to output), and the
``clk`` tree path from 339.0 to 345.9 ps late. The same layout of release
1.3, read back from its DEF, gives 345.6 ps and the same port arcs as
release 1.4 within 2.64 ps (``out_data[108]`` earliest output), and
within 0.19 ps at every port but ``out_data`` and ``scan_out``. The
reading back, not the fix, moves the models, and a top must take the
arcs of release 1.4's own views.

Not checked
-----------

Which of the two databases' extractions agrees better with sign-off's was
not established. The read-back comparison was made at SS in func mode
only.
