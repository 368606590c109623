Run recovery-6: release 1.5 laid out and signed off
===================================================

What was run
------------

``make recovery`` with the flow of commit 198e3e7 (6.5 minutes), after two
changes to layout K of run recovery-5 for the fix-site margin (below).
``signoff run signoff/duplicate_removal_recovery.toml --record`` judged it
in 23 minutes and wrote release 1.5's rows of ``runs/signoff.csv``. ``make
own-checks OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1``
ran the project's checks, ``make breakdown`` and ``make port-timing`` read
the sign-off run, and ``make handoff-recovery`` wrote the views.

Key report lines::

    post_cts: 330 leaves in 80 branches order the scan chains
    post_cts: 1004 input port buffers made HB4xp67_ASAP7_75t_R
    post_cts: lane gates of stage3  21.2 ps apart at SS, lane 0's retarded by BUFx3_ASAP7_75t_L,   0.9 ps off
    [INFO RSZ-0032] Inserted 701 hold buffers.
    recover_routed: 15373 cells drive the fix-site units' registers
    recover_routed: 11643 of 14198 SLVT cells back to LVT, 2555 kept
    SIGNOFF PASS duplicate_removal_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record
    hold_cells: ok, 701 hold repair cells, at most 1200
    check_recovery: PASS
    check_overflow: PASS, 62 tracks over capacity on 62 edges after repair, at most 97
    FAIL leaf_slew: 3 leaf nets above 60 ps with the added load

All ten faults were caught. Twelve of the thirteen own checks passed; the
leaf-slew check, the last of them, failed (see Open).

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

The third stands, with the first.

Results against release 1.4
---------------------------

The following table gives release 1.5 against release 1.4 (run
truncation-4 and the breakdown of run recovery-1).

===================================  =============  =============
Figure                               Release 1.4    Release 1.5
===================================  =============  =============
Standard-cell power, TT (mW)         6.902          4.860 (-29.6%)
 clock tree and gates                0.946          0.720
 clock pins of registers and SRAMs   0.534          0.283
 registers                           2.715          1.428
 combinational logic                 2.684          2.413
 hold repair cells                   0.018          0.015
 leakage, all standard cells         0.222          0.100
Total power, TT (mW)                 55.756         53.710
Hold repair cells                    3,453          701
 port input                          2,754          41
 scan link                           441            143
 SRAM input                          148            196
 other                               110            321
Standard cells without spares        58,798         56,206
Their area (um2)                     8,279.9        8,033.9
SLVT cells without spares            14,821         3,523 (6.3%)
Clock insertion, SS / FF (ps)        314.2 / 178.5  270.8 / 175.7
Skew, SS / FF (ps)                   36.9 / 35.3    84.4 / 58.2
Fit-worker registers ahead, SS / FF  none           42 / 28 ps
SRAM advance at FF, banks 0 to 3     27.0 to 27.5,  24.4 to 25.2,
(ps)                                 17.1 to 18.7,  32.0 to 34.0,
                                     16.9 to 18.3,  29.8 to 29.9,
                                     14.5 to 15.0   36.1 to 36.5
Worst register clock-pin slew, TT    27.3 ps        32.3 ps (35.8 with
                                                    the load of K4)
Setup, func SS / TT / FF (ps)        +42.3 / +204.7 +26.6 / +170.8
                                     / +268.0       / +239.9
Hold FF, func and shift (ps)         +8.1, +8.1     +7.8, +7.8
Fix sites: control, slot table,      84.8, 137.0,   69.9, 126.5,
arbiter, drain, register bank (ps)   418.8, 100.2,  328.3, 120.1,
                                     138.5          91.8
Overflow after repair (tracks)       97 (1.3)       62
IR drop                              0.58%          0.53%
Router and DRC markers               0              0
===================================  =============  =============

Skew includes the 1,004 fit-worker registers, which are clocked apart on
purpose and listed under ``[[timing.offset]]``; the skew between registers
on port paths is 34.4 ps at SS. Release 1.4's SRAM advance is that of the
breakdown of run recovery-1.

Pins (review finding K1)
------------------------

The following table gives the worst setup slack at SS and hold slack at FF
at the block's pins in func mode, from ``make port-timing`` on both
releases' sign-off runs. Shift mode gives the same hold figures.

==============================  ===============  ===============
Pins                            1.4 setup, hold  1.5 setup, hold
==============================  ===============  ===============
``fwN_data`` inputs             248.3, 9.5       168.1, 30.5
``fwN_valid`` inputs            193.3, 28.4      196.6, 32.2
Register-port inputs            5624.5, 9.0      5643.2, 9.1
``out_ready``                   89.1, 18.2       50.5, 34.9
``fwN_ready`` outputs           256.2, 73.8      237.0, 73.0
``out_valid``, ``out_data``     159.8, 52.9      144.4, 68.2
Register-port outputs           5682.0, 67.5     5672.2, 68.3
Fit-worker gate enables         193.3, 82.9      196.6, 113.5
Paths from the port registers   111.0, 10.9      93.5, 12.6
==============================  ===============  ===============

The ``out_ready`` setup is that of the output drain's head-gate enable,
which lost 38.6 ps to the new tree; it keeps 50.5 ps.

Views
-----

``make handoff-recovery`` wrote release 1.5's views in 3 minutes 40
seconds. Every model is within 1.50 ps of the block in func mode and 1.64
ps in shift mode. The abstract has release 1.4's outline, supply and
signal pins and M1, M7, M8 and M9 obstructions; the cell and threshold
layers differ, as every mask is new.

Open
----

- ``check-leaf-slew`` fails on three nets at TT with one SDFHx1 and 11 um
  added: the net that feeds the output drain's head gate (104.8 ps as
  built, 110.0 ps loaded; it also carries two SRAM taps), the net of lane
  1's stage-3 gate (62.0, 70.0 ps) and bank 3's SRAM tap (57.9, 60.4 ps).
  Register clock pins keep 35.8 ps with the load. A buffer beside every
  gate over 40 um from its driver, with SRAM taps from BUFx8 up, put 17
  buffers into gated branches and took the hold repair to 2,304 cells, so
  it was dropped. This check is a miss of release 1.5.
- SRAM-input hold cells (196) are above release 1.4's (148) although
  every bank has at least 24.4 ps of advance at FF (finding K3).
- The setup at SS is +26.6 ps against release 1.4's +42.3 ps, at a lane 1
  endpoint outside the fix sites, and 508 lane and merge endpoints are
  under 60 ps (30 in release 1.3), so a metal-only fix in the lanes or the
  merge unit has less room than before.
