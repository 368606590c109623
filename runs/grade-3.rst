Run grade-3: a retarded lane clock gate
=======================================

What was run
------------

``make grade`` at commit 8f6a4da with ``RETARD_SLACK = 30`` in
``flow/grade.mk``, then ``signoff run signoff/duplicate_removal_900.toml
--only slack`` and ``make GRADE=900 hold-classes`` on this layout and on
that of run grade-2. Only the retarding step's threshold differs
between the two runs, so the table below is the step's before and after
(review finding G4).

In grade-2 the retarding step, which acts on merge and lane paths that
still fail after the tree's repair, found none, although sign-off put the
lanes and the merge unit 34 and 40 ps from the period, both captured
behind gates that lead their launch by 56 to 60 ps. Here the step takes
every such path under +30 ps in the router's own timing, which reads
these paths some 10 to 14 ps short of sign-off.

Result
------

One gate qualified, lane 0's stage 3 gate, and one BUFx2 ahead of its
clock pin retarded it by 18.5 ps at SS, within the 20 ps bound::

    retard_gates: gen_lane[0].u_lane.u_gate_stage3.u_icg   1 failing ends, lead up to  76.7 ps, retarded  18.5 ps by BUFx2_ASAP7_75t_L
    PASS  slack        36 of 36 items passed, 201 s
    figures: period_ns=1.111 setup_slack_ns=0.042319 hold_slack_ns=0.008862

Setup at SS gained 8.4 ps, and hold at FF lost nothing in either mode.
Before hold repair, as many endpoints missed the 10 ps hold margin as in
grade-2, and hold repair added four cells more. The step is kept.

The following table compares the two runs. Slack is in ps, and hold
endpoint counts are those under the 10 ps margin at FF in the router's
timing, func / shift.

===========================================  =======================  =======================
Figure                                       grade-2                  grade-3
===========================================  =======================  =======================
Gates retarded                               none                     1, by 18.5 ps
Setup, func, SS/TT/FF                        +33.9 / +192.0 / +255.2  +42.3 / +189.4 / +262.3
Hold, func, SS/TT/FF                         +22.2 / +14.5 / +8.7     +24.7 / +15.1 / +8.9
Hold, shift, FF                              +8.7                     +8.9
Hold endpoints before repair (4_cts)         1,394 / 1,513            1,381 / 1,431
Hold endpoints after repair (5_1_grt)        1 / 112                  68 / 203
Hold endpoints, final layout                 11 / 11                  82 / 86
Hold repair cells                            4,090                    4,094
SRAM input pins with a delay cell            464                      398
Instances                                    153,733 / 59,063         153,317 / 58,943
SLVT, LVT, RVT                               27.7%, 19.8%, 52.6%      25.8%, 21.6%, 52.6%
Overflow at global route                     96 tracks                91 tracks
Router markers                               0                        0
===========================================  =======================  =======================

The router's timing puts 77 of the final layout's port inputs between
+3.2 and +10 ps of hold at FF, where sign-off gives every endpoint
+8.9 ps or more. These are the fit-worker buffer registers, whose inputs
count from the mean clock arrival with no minimum delay.

The SRAM taps came out as in grade-2 except for bank 0, whose advance
fell to 38.4 to 39.4 ps at SS and 10.5 to 11.5 ps at FF. The following
table gives each bank's advance in ps and its SRAM input pins behind a
delay cell.

================  ==============  ==============  ======================
Bank              Advance at SS   Advance at FF   Pins with delay cells
================  ==============  ==============  ======================
0                 38.4 to 39.4    10.5 to 11.5    156
1                 70.7 to 71.3    24.2 to 24.7    18
2                 67.7 to 68.1    24.9 to 25.3    12
3                 61.7 to 62.3    19.6 to 20.2    212
================  ==============  ==============  ======================

Bank 0 meets the 38 ps that the plan asks of every bank, with 0.4 ps to
spare. Its tap ends 15.8 ps short of the 60 ps aim on the upper tree net
``clknet_2_0__f_clk`` after three rounds. A further run with 16 tries
a round in place of 8 gave the same layout, byte for byte, so the search
is not what limits it, and the setting was dropped.
