Run checks-2: the checks of release 1.3 seen failing
====================================================

What was run
------------

Each check that release 1.3 adds or changes was run once on a bad input
and once on the layout of run spares-4. The spare check was first
developed on a copy of release 1.2's routed DEF with 133 groups written
into it, and each fault script of ``tests/faults/`` then broke a fresh
copy. The sign-off configuration plants the same faults in release 1.3's
own layout (run spares-4).

Results
-------

The following table gives each check, the bad input and the line that it
failed with.

=============================  ==================================  ============================================================
Check                          Bad input                           Failure
=============================  ==================================  ============================================================
Spare check                    spare output on a driven net        ``FAIL  loaded output: spare_w00_nand0 Y is on _1042_ with
                               (``spare_output_joined.py``)        10 other pins``
Spare check                    channel group b2w removed           ``FAIL  missing group: b2w (channel) has no cells in the
                               (``spare_group_removed.py``)        layout`` and ``FAIL  pin channel: bank 2 ... holds 1 group``
Spare check                    spare input cut from its tie        ``FAIL  floating input: spare_w00_nand0 A is on no net``
                               (``spare_input_open.py``)
Spare check                    spare flip-flop stitched into a     ``FAIL  scan chain: spare_w00_dff0: SI on _0001_ ...; QN on
                               chain (``spare_in_chain.py``)       spare_w00_dff0_chain ...; SE on scan enable net``
Spare check                    spare input on a functional net     ``FAIL  untied input: spare_w00_nor0 A is on _1042_, not on
                               (``spare_input_untied.py``)         spare_w00_lo or _hi``
Spare check                    functional cell moved 27 um from    ``FAIL  beyond reach: _3946_ ... is 27.41 um from the nearest
                               every group                         group b0w, reach 11 um``
                               (``spare_far_cell.py``)
Spare check                    release 1.2's layout, no spares     every group of the table missing
Fix-site margin                run spares-4 against 120 ps         ``u_dedup_control 85.0 ps FAIL``, exit 2
(``check-fix-sites``)          (``STUDY_MARGIN=120``)
SLVT share without spares      700 RVT cells of the layout made    ``check_vt_share: FAIL, SLVT 32.2% of standard cells without
                               SLVT                                spares, limit 32%`` (31.3% with them passes)
Overflow by region             congestion report with an           ``congestion_regions: FAIL, parsed 0 of 15 entries``
                               unreadable field
Stage check                    spare flip-flops, no spare pattern  ``Warning: There are 232 unclocked register/latch pins.``,
                               (``STAGE_SPARES`` unset)            which the build fails on
Floorplan check                spares, no exclusion                ``FAIL  chains hold all 7498 scan flip-flops (232 left out)``
=============================  ==================================  ============================================================

With the exclusions set, the stage check prints ``check_stage: 232
unclocked clock pins, all of spare flip-flops``, the floorplan and chain
checks pass with ``ok    232 spare flip-flops off the chains by name``,
and the spare check passes on release 1.3 with ``check_spares: PASS, 1769
spares in 116 groups, farthest functional cell 10.71 um``.

Not checked
-----------

The spare check's other failure kinds (a flip-flop input on the tie-high
net, a tie net reaching a functional pin or another group, a role missing
from a group, a wrong flavour, an unreadable DEF or table) were each seen
once on the synthetic copy only.
