Run truncation-4: release 1.4 laid out and signed off
=====================================================

What was run
------------

``make truncation`` with the flow of commit 25393cd: the digest check of
the rebuilt release 1.3, the patch stage with one leaf a flip-flop, the
scratch route with leaves on M4 and M5, the splice and the GDS. The
stages took 27 seconds after the digest check (35 seconds). ``signoff run
signoff/duplicate_removal_truncation.toml`` judged it in 25 minutes, and
``make own-checks OWN_CONFIG=signoff/duplicate_removal_truncation.toml
GRADE=900 SPARES=1`` passed, 10 checks. A second run with ``--only`` the
checks that give the main figures wrote release 1.4's rows of
``runs/signoff.csv`` with ``--record``. ``make truncation-equivalence``
proved the resynthesized patched copy equal to its RTL in 56 seconds.

Key report lines::

    truncation patch: 32 ungated leaves of clk with a chain hop within 30.0 um of the strobe
    truncation patch: 16 spares used, 39 nets changed, 23 of them unwired
    splice_routing: 39 changed nets spliced, 66457 nets as in the start, 66496 in all
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  frozen       12 of 12 items passed, 227 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       5 of 5 items passed, 144 s
    SIGNOFF FAIL duplicate_removal_truncation (not signed off): 30 passed; failed: record; ...
    compare_routing: PASS, 39 nets rerouted, 39 with changed connections
    compare_clock_arrival: PASS at SS, mode func, largest change 1.385 ps over 7290 sinks, 3 new sinks
    compare_clock_arrival: PASS at FF, mode func, largest change 1.075 ps over 7290 sinks, 3 new sinks
    scan_shift: PASS, 16 chains

The one failed item was the record, since release 1.4 had no rows yet.
The five faults that run outside a release were caught: the reserved-track
wire, the 256x256 macro and the cut scan input by the own checks, the flag
clocked from the head register's gated leaf by ``equiv``, and the filler
moved by one site by the mask list. The RTL fault runs only at a release.

Spares used
-----------

The following table lists the spares that the fix uses, with the distance
from each to the cell or point that it joins (a flip-flop to the nearest
sink of its leaf, a gate to its flip-flop, the select to the middle of the
two flags, the push logic to the drain's AND2 of bit 254).

===================  =======  ======  ==========================  ========
Spare                Type     Group    Function                    Distance
===================  =======  ======  ==========================  ========
spare_g06_13_dff0    SDFHx1   g06_13  ``overflow_half``           0.65 um
spare_g07_13_dff1    SDFHx1   g07_13  ``truncated[1]``            0.76 um
spare_g07_14_dff0    SDFHx1   g07_14  ``truncated[0]``            0.97 um
spare_g06_13_inv0    INVx1    g06_13  half, true polarity         0.43 um
spare_g07_13_inv0    INVx1    g07_13  flag 1, true polarity       0.43 um
spare_g07_13_oa21    OA21x2   g07_13  flag 1 kept                 1.57 um
spare_g07_13_aoi22   AOI22x1  g07_13  flag 1 set or kept          1.35 um
spare_g07_13_nor0    NOR2x1   g07_13  flag 1 next, reset          0.92 um
spare_g07_14_inv0    INVx1    g07_14  flag 0, true polarity       0.43 um
spare_g07_14_oa21    OA21x2   g07_14  flag 0 kept                 1.57 um
spare_g07_14_aoi22   AOI22x1  g07_14  flag 0 set or kept          1.89 um
spare_g07_14_nor0    NOR2x1   g07_14  flag 0 next, reset          0.92 um
spare_g06_13_aoi22   AOI22x1  g06_13  flag of the oldest half     19.36 um
spare_g06_13_buf0    BUFx4    g06_13  drives it to the drain      0.76 um
spare_g07_03_inv1    INVx1    g07_03  marker push, true polarity  13.50 um
spare_g07_03_ao21    AO21x1   g07_03  push data bit 254           14.20 um
===================  =======  ======  ==========================  ========

1,753 spares are left: 229 flip-flops, 29 clock gates, and the gates and
ties of 116 groups less those above. The flip-flops take leaves 56, 33
and 31 of ``clk`` and join chains 7, 9 and 10, one each (integration
note, section 15).

Result
------

The picture shows the spare groups of release 1.3 (red, yellow with a
clock gate) and the 16 spares that the fix uses (cyan): the flags and the
half register with their logic in the groups by the register bank at the
north, the select beside them, and the push logic in group g07_03 by the
drain's head register. It was drawn by ``python3 scripts/spare_picture.py
--def`` on the routed DEF with ``--used`` the fix's list.

.. image:: truncation-4-spares.png

The following table compares release 1.4 with release 1.3 (run
spares-4). Slack is in ps at 1,111 ps.

====================================  ==========================  ==========================
Figure                                Release 1.3 (spares-4)      Release 1.4 (truncation-4)
====================================  ==========================  ==========================
Setup, func, SS/TT/FF                 +42.3 / +203.2 / +267.6     +42.3 / +204.7 / +268.0
Hold, func, SS/TT/FF                  +22.9 / +14.5 / +8.1        +22.9 / +14.5 / +8.1
Setup, shift, SS/TT/FF                +862.7 / +950.2 / +997.7    +862.6 / +950.1 / +997.7
Hold, shift, SS/TT/FF                 +22.9 / +14.5 / +8.1        +22.9 / +14.5 / +8.1
Cells added, removed, resized, moved  n/a                         0, 0, 0, 0
Spares used, left                     0, 1,769                    16, 1,753
Nets changed, rerouted                n/a                         39, 39 (3 clock leaves)
Wire length, vias                     722,810 um, 712,721         723,485 um, 713,230
Clock latency, skew at SS             314.2, 36.8                 314.2, 36.9
Clock arrival change, other sinks     n/a                         at most 1.39 ps SS, 1.08 ps FF
Leakage, power, TT workload           1.25 mW, 55.8 mW            1.25 mW, 55.8 mW
Static IR drop                        0.58%                       0.58%
Deck markers, stock-rule markers      0, 40,907                   0, 40,919
Router markers                        0                           0
Masks changed                         n/a                         M1 to M7, V1 to V6
====================================  ==========================  ==========================

The following table gives the worst setup slack of every fix-site unit at
SS in func mode (``make unit-slack`` on the two sign-off runs). The fix
loads the output of ``clear_half``'s register directly, which now drives
103 um of wire, and two more pins and 84 um more wire hang on
``oldest_half``'s inverter, so the drain and the slot table lost margin.
Every fix site keeps more than 60 ps.

==================================  ===========  ===========
Unit                                Release 1.3  Release 1.4
==================================  ===========  ===========
Control unit                        85.0         84.8
Slot table                          186.9        137.0
Arbiter                             418.8        418.8
Drain                               169.4        100.2
Register bank                       138.6        138.5
Lanes, merge unit                   42.3, 53.9   42.3, 53.9
==================================  ===========  ===========

Not checked
-----------

Timing was judged in both modes at SS, TT and FF. The clock arrival was
compared in func mode only, since shift mode has the same tree. No
mutant of sign-off's draw fell in the new logic (directed faults stand in,
testbench README section 8).
