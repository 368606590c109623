Run spares-4: release 1.3 laid out and signed off
=================================================

What was run
------------

``make spares`` built release 1.3 with the flow of commit d24c577:
release 1.2's flow with the spare placement step, the port buffer of run
spares-2 and the threshold recovery of run spares-3. The layout took 3
minutes at 8 threads. ``signoff run signoff/duplicate_removal_spares.toml
--record`` then judged it in 20 minutes 52 seconds and wrote release
1.3's rows of ``runs/signoff.csv`` (commit 59979d2). ``make own-checks
OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1``
passed on the layout, the fix-site margin included. The layout is judged
against release 1.2 (runs grade-4 and release-3, the same layout byte for
byte).

Key report lines::

    place_spares: 116 groups (grid 84, west 12, east 12, channel 8), 1769 cells, grid 12 x 15 tiles of 13.81 x 14.36 um, 4 channel blockages cut
    port_buffers: scan_out[3] was driven by u_bank2.write_data\[121\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) with 1 other loads
    retard_gates: 0 gates retarded
    recover_vt: 5766 of 8497 SLVT cells over 60 ps back to LVT, 2731 kept
    PASS  frozen       8 of 8 items passed, 183 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  drc          3 of 3 items passed, 559 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  sdc          21 of 21 items passed, 1178 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 67 s
    SIGNOFF PASS duplicate_removal_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
    check_spares: PASS, 1769 spares in 116 groups, farthest functional cell 10.71 um (hold19906)

The ten faults were caught: the three layout faults by the own checks,
the spare output on a driven net by ``structure:drivers`` and by the
spare check, and the missing channel group, the open input, the stitched
flip-flop, the untied input and the far cell by the spare check. The two
RTL faults run only at a release.

Result
------

The first picture shows the routed layout, the second the spare groups
(red, yellow with a clock gate) over the functional cells: the grid over
the centre column and the band, the two port strips and two groups in
each pin channel.

.. image:: spares-4.png

.. image:: spares-4-groups.png

The following table compares release 1.3 with release 1.2. Slack is in
ps at 1,111 ps.

===================================  ==========================  ==========================
Figure                               Release 1.2 (grade-4)       Release 1.3 (spares-4)
===================================  ==========================  ==========================
Setup, func, SS/TT/FF                +42.3 / +189.4 / +262.3     +42.3 / +203.2 / +267.6
Hold, func, SS/TT/FF                 +24.7 / +15.1 / +8.9        +22.9 / +14.5 / +8.1
Setup, shift, SS/TT/FF               +845.6 / +939.7 / +989.5    +862.7 / +950.2 / +997.7
Hold, shift, SS/TT/FF                +24.7 / +15.1 / +8.9        +22.9 / +14.5 / +8.1
WNS, TNS at SS                       +42.3, 0                    +42.3, 0
Synthesized cells                    49,368                      49,368
Placed cells, spare cells            58,935, 0                   60,567, 1,769 in 116 groups
Hold repair cells                    4,094                       3,453
Hold cells on SRAM inputs            421                         148
Utilization                          55.0%                       55.9%
SLVT, LVT, RVT with spares           25.8%, 21.6%, 52.6%         24.5%, 24.9%, 50.6%
SLVT, LVT, RVT without spares        the same                    25.2%, 22.7%, 52.1%
Clock latency, skew at SS            317.4, 39.7                 314.2, 36.8
Port skew, clock slew                19.8, 31.5                  19.3, 27.3
Leakage, power, TT workload          1.22 mW, 55.6 mW            1.25 mW, 55.8 mW
Static IR drop                       0.51%                       0.58%
Deck markers, stock-rule markers     0, 40,216                   0, 40,907
Router markers                       0                           0
Overflow at global route             106, then 91 tracks         99, then 97 tracks
Overflow at the channel mouths       18 tracks                   14 tracks
Wire length                          729,584 um                  722,810 um
===================================  ==========================  ==========================

Overflow is given before and after the global route stage's repair, and
at the mouths from the first congestion report (``make congestion``). All
overflowing edges have free tracks, as in release 1.2, and the router
left no marker.

The following table gives the worst setup slack of every unit at SS in
func mode, on sign-off's parasitics (``flow/unit_slack.tcl``, release 1.2
from run release-3's sign-off folder). The register bank's line is the
worst register-to-register path into it. The fix sites keep at least
85.0 ps.

==================================  ===========  ===========
Unit or class                       Release 1.2  Release 1.3
==================================  ===========  ===========
Control unit (fix site)             89.7         85.0
Slot table (fix site)               83.6         186.9
Arbiter (fix site)                  333.9        418.8
Drain (fix site)                    159.5        169.4
Register bank (fix site)            190.2        138.6
Lane 0, lane 1                      42.3, 51.2   42.3, 44.8
Merge unit                          45.0         53.9
Banks 0 to 3                        123.4        109.8
Register port bridge                234.1        258.6
Input ports 0 to 3                  241.5        322.1
Port inputs                         49.1         147.2
Port outputs                        182.7        159.2
Clock-gate enables                  69.3         63.8
SRAM read, SRAM write               90.4, 538.1  99.5, 558.0
==================================  ===========  ===========

Endpoints under 60 ps: 30 (lanes 20, merge unit 10), all outside the fix
sites, against 115 in release 1.2 (lanes 35, merge unit 77, three
register-bank counters on paths from ``out_ready``). The specification
lists them as not fixable in metal alone (block specification, section
15.5).

Hold at FF is 0.8 ps lower (+8.1 ps in both modes, above the 6 ps goal).
Hold repair took 3,453 cells against 4,094 (``flow/hold_cells.tcl``), at
the port inputs 2,754 against 3,075 and at the SRAM inputs 148 against
421. The SRAM clock taps came out with more advance: bank 0 71.4 to 71.9
ps at SS and 27.6 to 28.1 ps at FF, banks 1 and 2 66.5 to 70.6 ps and
20.5 to 22.6 ps, bank 3 45.3 to 45.9 ps and 15.5 to 16.1 ps. Bank 3 is
now the short one, and its write-data pins take the delay cells. Leakage
rises by 0.03 mW and the drop by 0.07 points.

Not checked
-----------

The deck ran on 80 of the 396 windows, and the 40,907 markers in rules
that stock blocks also break are not judged. SRAM timing and power rest
on the typical-only model. The RTL faults were not planted in this run;
the release run plants them. No metal-only fix has yet been made with the
spares.
