Run grade-2: SRAM taps on nets of their own
===========================================

What was run
------------

At commit 8f6a4da, ``make grade``, then ``signoff run
signoff/duplicate_removal_900.toml --only slack``, and the study script
of run study-1 on that sign-off run's database and parasitics with the
grade's constraints. The layout took 2 minutes 38 seconds at 8 threads,
and release 1.0, rebuilt with the changed tap step, gave the same DEF as
before, byte for byte.

Result
------

With no two banks on one tree net, every bank's advance lies between 43
and 71 ps at SS after the final report, and bank 1 reaches the planned
60 ps. Sign-off passed every slack item, and the table after the report
lines gives each bank's advance in ps::

    PASS  slack        36 of 36 items passed, 212 s
    figures: period_ns=1.111 setup_slack_ns=0.033935 hold_slack_ns=0.008693

================  ==============  ==============
Bank              Advance at SS   Advance at FF
================  ==============  ==============
0                 43.1 to 44.1    14.6 to 15.6
1                 70.3 to 71.0    23.8 to 24.5
2                 66.4 to 67.8    23.7 to 25.1
3                 62.2 to 62.8    20.0 to 20.5
================  ==============  ==============

Hold at FF is met, but not without delay cells. Hold repair put a delay
cell ahead of 464 SRAM input pins, against 208 in release 1.0. The
cells follow the advance at FF rather than at SS: a write-data path from
its register is some 35 ps long at FF, and the SRAM asks 50 ps of hold
and the constraints 8 ps of uncertainty, so a bank needs about 23 ps of
advance at FF, some 60 ps at SS, to go without them. Banks 0 and 3 have
15 and 20 ps. The following table gives the pins by bank.

================  =====================  =========================
Bank              SRAM input pins with   Release 1.0 (run
                  a delay cell           release-1)
================  =====================  =========================
0                 187                    19
1                 8                      16
2                 30                     165
3                 239                    8
Total             464                    208
================  =====================  =========================

The study script gives the worst path of each class of run study-1 at
SS. Every class meets, the lanes and the merge unit with the least
margin, and both still capture behind their clock gates 56 to 60 ps
before the launch.

==================  =========  =========
Class               study-1    grade-2
==================  =========  =========
SRAM read           +17.9      +71.1
SRAM read, lanes    +55.0      +171.5
Lane arithmetic     -14.8      +33.9
Merge               -15.6      +40.4
SRAM write          +554.5     +545.3
Clock-gate enable   -14.6      +78.5
Port input          -5.2       +84.5
Port output         +150.8     +159.5
Other               +22.1      +84.8
==================  =========  =========

The ``out_ready`` enable of the skid gate now passes four cells, two of
them buffers, where it passed nine, and ends at a gate placed beside the
port. The worst merge path starts at ``result_weights[66]`` behind the
capture gate and ends behind the ``dot0`` gate, with its widest net at 16
loads. The retarding step found no failing merge or lane path after the
tree's repair, so no gate was retarded.

Figures
-------

The following table gives the run's figures beside grade-1. Slack is in
ps.

=========================  =======================  =======================
Figure                     grade-1                  grade-2
=========================  =======================  =======================
Setup, func, SS/TT/FF      +48.4 / +198.5 / +262.5  +33.9 / +192.0 / +255.2
Hold, func, SS/TT/FF       +21.8 / +3.6 / -24.5     +22.2 / +14.5 / +8.7
Hold, shift, FF            -24.5                    +8.7
Instances                  not recorded             153,733 / 59,063
Hold repair cells          not recorded             4,090
SLVT, LVT, RVT             not recorded             27.7%, 19.8%, 52.6%
Overflow at global route   not recorded             96 tracks
Router markers             0                        0
=========================  =======================  =======================

Power, drop, the deck and the other sign-off checks were not run on
this layout.
