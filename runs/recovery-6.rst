Run recovery-6: release 1.5 laid out and signed off
===================================================

What was run
------------

``make recovery`` with the flow of commit 900d9ee (6.5 minutes), after
changes to layout K of run recovery-5 for the fix-site margin and the
leaf slew (below).
``signoff run signoff/duplicate_removal_recovery.toml --record`` judged it
in 21 minutes and wrote release 1.5's rows of ``runs/signoff.csv``. ``make
own-checks OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1``
ran the project's checks, ``make breakdown`` and ``make port-timing`` read
the sign-off run, and ``make handoff-recovery`` wrote the views.

Key report lines::

    post_cts: 330 leaves in 80 branches order the scan chains
    post_cts: 1004 input port buffers made HB4xp67_ASAP7_75t_R
    post_cts: 2 clock gates over 60.5 ps at SS got a buffer
    post_cts: lane gates of stage3  50.6 ps apart at SS, lane 0's retarded by HB1xp67_ASAP7_75t_L,  17.9 ps off
    [INFO RSZ-0032] Inserted 982 hold buffers.
    recover_routed: 15744 cells drive the fix-site units' registers
    recover_routed: 12594 of 15464 SLVT cells back to LVT, 2870 kept
    SIGNOFF PASS duplicate_removal_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record
    hold_cells: ok, 992 hold repair cells, at most 1200
    check_recovery: PASS
    check_overflow: PASS, 64 tracks over capacity on 62 edges after repair, at most 97
    leaf_slew: ok, every leaf at most 60 ps with the added load

All ten faults were caught, and all thirteen own checks passed.

Fix-site margin
---------------

Layout K kept 53.8 ps at the control unit's best-pair registers, below the
60 ps of a fix site. Lane 1's stage-3 gate clocked the launching registers
310 ps late at SS, and a hold cell at the capture's data pin, put there for
lane 0's stage-3 registers 47 ps ahead at FF, cost the setup path 54 ps.
Three changes were tried:

1. The routed recovery kept 72 ps on every cell that drives a fix-site
   register, not only on cells inside the units: 53.8 ps, no change.
2. Retarding the control unit's gate by 22.7 ps: 47.1 ps, since the
   later capture put two hold cells on the same data pins.
3. Retarding the earlier lane gate of each stage pair: 69.9 ps.

The third stands, with the first. That layout (701 hold cells) failed the
leaf-slew check on three nets at TT with one SDFHx1 and 11 um added: the
net of the output drain's head gate, placed by its port at the far end of
a net that also feeds two SRAM taps (104.8 ps as built, 110.0 ps loaded),
lane 1's stage-3 gate net (62.0, 70.0 ps) and bank 3's SRAM tap, a BUFx6f
(57.9, 60.4 ps). A buffer beside every gate more than 40 um from its
driver put 17 buffers into gated branches and took hold repair to 2,304
cells. A buffer beside each gate whose clock pin is over 60.5 ps at SS on
placement estimates, two gates, with SRAM taps from BUFx8 up, passed the
check, kept the fix sites at 84.4 ps or more, and took hold repair from
701 to 992 cells. That is release 1.5.

Results against release 1.4
---------------------------

The following table gives release 1.5 against release 1.4 (run
truncation-4 and the breakdown of run recovery-1).

===================================  ================  ================
Figure                               Release 1.4       Release 1.5
===================================  ================  ================
Standard-cell power, TT (mW)         6.902             4.900 (-29.0%)
 clock tree and gates                0.946             0.729
 clock pins of registers and SRAMs   0.534             0.283
 registers                           2.715             1.429
 combinational logic                 2.684             2.426
 hold repair cells                   0.018             0.032
 leakage, all standard cells         0.222             0.103
Total power, TT (mW)                 55.756            53.750
Hold repair cells                    3,453             992
 port input                          2,754             7
 scan link                           441               142
 SRAM input                          148               89
 other                               110               754
Standard cells without spares        58,798            56,443
Their area (um2)                     8,279.9           8,046.3
SLVT cells without spares            14,821            3,829 (6.8%)
Clock insertion, SS / FF (ps)        314.2 / 178.5     272.4 / 176.8
Skew, SS / FF (ps)                   36.9 / 35.3       104.0 / 73.9
Fit-worker registers ahead, SS / FF  none              46 / 31 ps
SRAM advance at FF, banks 0 to 3     27.0 to 27.5,     29.8 to 30.5,
(ps)                                 17.1 to 18.7,     33.3 to 34.7,
                                     16.9 to 18.3,     34.5 to 34.7,
                                     14.5 to 15.0      36.5 to 37.2
Worst leaf clock-pin slew, TT, with  67.2 ps           57.0 ps (registers
one more SDFHx1 and 11 um                              alone 35.0 ps)
Setup, func SS / TT / FF (ps)        +42.3 / +204.7    +21.7 / +226.8
                                     / +268.0          / +287.2
Hold FF, func and shift (ps)         +8.1, +8.1        +8.1, +8.1
Fix sites: control, slot table,      84.8, 137.0,      84.4, 86.9,
arbiter, drain, register bank (ps)   418.8, 100.2,     308.8, 146.0,
                                     138.5             175.5
Overflow after repair (tracks)       97 (1.3)          64
IR drop                              0.58%             0.57%
Router and DRC markers               0                 0
===================================  ================  ================

Skew includes the 1,004 fit-worker registers, which are clocked apart on
purpose and listed under ``[[timing.offset]]``; the skew between registers
on port paths is 51.2 ps at SS. Release 1.4's SRAM advance is that of the
breakdown of run recovery-1.

Pins (review finding K1)
------------------------

The following table gives the worst setup slack at SS and hold slack at FF
at the block's pins in func mode, from ``make port-timing`` on both
releases' sign-off runs. Shift mode gives the same hold figures.

==============================  ===============  ===============
Pins                            1.4 setup, hold  1.5 setup, hold
==============================  ===============  ===============
``fwN_data`` inputs             248.3, 9.5       179.8, 31.8
``fwN_valid`` inputs            193.3, 28.4      196.6, 31.2
Register-port inputs            5624.5, 9.0      5649.0, 10.1
``out_ready``                   89.1, 18.2       111.9, 26.9
``fwN_ready`` outputs           256.2, 73.8      250.0, 72.6
``out_valid``, ``out_data``     159.8, 52.9      139.1, 89.8
Register-port outputs           5682.0, 67.5     5676.8, 69.0
Fit-worker gate enables         193.3, 82.9      196.6, 119.4
Paths from the port registers   111.0, 10.9      86.9, 12.7
==============================  ===============  ===============

The ``out_ready`` setup is that of the output drain's head-gate enable,
which gains from the buffer ahead of the gate.

Views
-----

``make handoff-recovery`` wrote release 1.5's views in about 4 minutes.
Every model is within 1.75 ps of the block in func mode and 1.89 ps in
shift mode. The abstract has release 1.4's outline, supply and
signal pins and M1, M7, M8 and M9 obstructions; the cell and threshold
layers differ, as every mask is new.

Open
----

- SRAM-input hold cells (89) are fewer than release 1.4's (148) but not
  none, although every bank has at least 29.8 ps of advance at FF
  (finding K3), and the other class (754) is the largest: hold repair at
  the output drain's data registers and the slot table's entries, which
  moves by hundreds of cells with small changes of the tree (run
  recovery-5).
- The setup at SS is +21.7 ps against release 1.4's +42.3 ps, at a lane 1
  endpoint outside the fix sites, and 518 lane and merge endpoints are
  under 60 ps (30 in release 1.3), so a metal-only fix in the lanes or the
  merge unit has less room than before.
- The fit-worker advance reached 31 ps at FF at sign-off, where the flow's
  estimate gave 14 ps.
