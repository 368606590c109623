Run grade-4: sign-off of the 900 MHz grade
==========================================

What was run
------------

At commit ed4b75b, ``make grade`` gave run grade-3's layout again, byte
for byte, and ``signoff run signoff/duplicate_removal_900.toml`` judged
it. Beside it, the same command with ``--record`` and every check but the
faults wrote the grade's rows of ``runs/signoff.csv`` (commit 7f614f4).
The project's own checks passed on the layout (``make own-checks
OWN_CONFIG=signoff/duplicate_removal_900.toml GRADE=900``, 40 s). Every
check but the faults passed in both runs. The timing audit of each mode
took 28 minutes, and the fault that times the grade at 1,176 ps repeats
it on a faulted and then a clean copy of the project, one mode after the
other. In the faulted copy the ``sdc`` check failed after 55 minutes, as
it must. The run was stopped during the clean copy's check, and a later
run in the same folder emptied it, so the results of the three layout
faults were not kept. The release run (release-3) judged every fault in
full.

Key report lines, the last two from the faulted copy::

    PASS  frozen       8 of 8 items passed, 213 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  drc          3 of 3 items passed, 703 s
    PASS  power        4 of 4 items passed, 707 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  sdc          21 of 21 items passed, 1677 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=55.603 period_ns=1.111 setup_slack_ns=0.042319 hold_slack_ns=0.008862 ...
    FAIL  sdc          19 of 21 items passed, 3283 s
            fail period/func: clk: 1.176 ns (at most 1.111, [[timing.clock]] period_ns)

The frozen check holds the grade to release 1.0's ports, pins, pin order,
outline and its M8, M9, V7 and V8 shapes. Coverage is 100% of lines and
branches with the saturation case (99.7% by the design's own bench), and
30 of 30 drawn mutants were caught.

Result
------

The picture shows the routed grade in release 1.0's slot: the bank pairs
in the corners with their hatched pin channels, and the logic in the
centre column and the band between the rows.

.. image:: grade-4.png

The following table compares the grade with release 1.1 (run
release-2). Slack is in ps, and the grade's setup is at 1,111 ps against
release 1.1's 1,176 ps.

==================================  ==========================  ==========================
Figure                              Release 1.1 (release-2)     Release 1.2 (grade-4)
==================================  ==========================  ==========================
Setup, func, SS/TT/FF               +49.4 / +191.7 / +270.9     +42.3 / +189.4 / +262.3
Hold, func, SS/TT/FF                +23.8 / +15.6 / +9.4        +24.7 / +15.1 / +8.9
Setup, shift, SS/TT/FF              +880.4 / +986.4 / +1042.3   +845.6 / +939.7 / +989.5
Hold, shift, SS/TT/FF               +23.8 / +15.5 / +7.2        +24.7 / +15.1 / +8.9
WNS, TNS at SS                      +49.4, 0                    +42.3, 0
Synthesized cells                   48,208                      49,368
Placed cells, hold repair cells     56,929, 3,834               58,935, 4,094
SLVT, LVT, RVT                      23.8%, 20.8%, 55.4%         25.8%, 21.6%, 52.6%
Utilization                         54.6%                       55.0%
Clock latency, skew at SS           310.7, 36.3                 317.4, 39.7
Port skew, clock slew               15.7, 26.6                  19.8, 31.5
SRAM input pins with a delay cell   208                         398
Power, TT workload                  54.0 mW                     55.6 mW
Static IR drop                      0.48%                       0.51%
Deck markers, stock-rule markers    0, 40,808                   0, 40,216
Router markers                      0                           0
Overflow at global route            n/a                         91 tracks
Wire length                         719,264 um                  729,584 um
==================================  ==========================  ==========================

Power rises by 1.6 mW, of which the SRAMs' model power at the faster
clock gives 1.1 mW, and the drop by 0.03 points (review finding G2). The
grade has 1,160 more synthesized cells than release 1.1, from synthesis
at the shorter period, and 260 more hold repair cells.

Not checked
-----------

The deck ran on 80 of the 396 windows. The 40,216 markers in rules that
stock blocks also break are not judged, as in the other releases. SRAM
timing and power rest on the typical-only model and are estimates. No top
has read the grade's views.
