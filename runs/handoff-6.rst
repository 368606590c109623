Run handoff-6: views of release 1.3
===================================

What was run
------------

``make handoff-spares`` and ``make handoff-grade`` at 4 threads in the
working tree before commit d24c577, on release 1.3's layout of run
spares-4 and release 1.2's layout, which the shared-script changes of
that commit left byte for byte as it was. ``handoff-spares`` writes
release 1.3's views into ``build/handoff_spares/`` with the steps,
read-back and model checks of the other releases and its constraints from
``duplicate_removal_900.sdc``. The abstract and models were then compared
with release 1.0's and 1.2's by the commands that ``make handoff`` runs
(``scripts/compare_abstracts.py --kept M7 M8 M9`` and
``scripts/compare_models.py --liberty`` for every view). Release 1.3's
views took 3 minutes 48 seconds.

The model check was changed in this run. On run spares-1's layout,
release 1.3's SS model gave the late clock-to-output of ``out_valid``
3.49 ps over the block, against a bound of 2.0 ps. Two registers drive
``out_valid``. The model writer takes the latest arrival over both, while
the check took the path of worst slack, and the output delay counts from
a reference register that shares 11.2 ps of clock path with one of them
and 8.3 ps with the other, so the worst-slack path was the earlier one.
The check now takes the latest and earliest arrival over up to 64 paths
for clock-to-output arcs. Release 1.2's views pass with it (largest
difference +1.19 ps at SS). On run spares-2's layout, ``out_ready`` hold
came out 2.71 ps over the block at SS. That difference sits in the
writer's treatment of a side input of the AOI21 gate behind the port (the
block moves by 0.22 ps with that arc off, the model by 2.93 ps) and is on
the safe side. It is not seen on the released layout, so no arc is
listed.

Key report lines of release 1.3
-------------------------------

::

    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 65242 obstructions, 886 on M7
    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    handoff: sdc gives the project's slack at all 31962 setup and hold endpoints (SS)
    handoff: model SS 226 arcs held against the block, largest difference +1.01 ps (fw3_ready late fall), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model FF 232 arcs held against the block, largest difference +0.91 ps (out_ready hold rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model TT 232 arcs held against the block, largest difference +0.83 ps (out_ready hold rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model shift-SS 322 arcs held against the block, largest difference -1.58 ps (scan_in[15] setup rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model shift-FF 328 arcs held against the block, largest difference -1.62 ps (scan_in[15] setup rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model shift-TT 328 arcs held against the block, largest difference -1.59 ps (scan_in[15] setup fall), bound 2.0 ps, 0 listed arcs on the safe side
    compare_abstracts: outline, supply pins and signal pins the same
    compare_abstracts: M7 obstruction the same (886 shapes)
    compare_abstracts: M8 obstruction the same (39 shapes)
    compare_abstracts: M9 obstruction the same (30 shapes)

The netlist holds the 1,769 spare instances. The integration note,
section 14, gives the model changes against release 1.2 by port group.

Not checked
-----------

``make handoff`` as one target, with all four releases, ran in the
release run (release-4) and gave the same lines. No top has read release 1.3's views.
