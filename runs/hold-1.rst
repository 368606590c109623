Run hold-1: hold repair by class and at its cause
=================================================

What was run
------------

Both flows took the same synthesized netlist (48,220 cells with the
macros) and the same placement from the tree to global route. The old
flow is that of commit 6f33bb8, which repaired hold after the tree on
placement estimates and again at global route, with the platform's
dont-use list. The new flow is that of commit b9ccc78 with the grid of
run pdn-1. It ran on to GDS, and the full sign-off ran on its layout
(all checks but the record passed; the record failed only because the
cell area moved from that of signoff-4).

``flow/hold_classes.tcl`` reads a database with the FF libraries alone,
as sign-off does, in func or shift mode, and sorts every endpoint below
the hold margin into classes. The requirement column is the library hold
time with the 8 ps uncertainty, less the common-path credit. The skew
column is the late capture clock less the early launch clock, with the
derates and before that credit. ``flow/hold_cells.tcl`` counts the cells
that hold repair inserted by the class of the pin that they end on.
``make hold-classes`` runs both on the routed build.

Classes before repair
---------------------

The following table gives the endpoints below the margin (10 ps in the
old flow, 9 ps in the new) before the repair that inserts the cells, at
FF, func mode. Shift mode adds the classes in the note below it.

=================  ==============================  ==============================
Class              Old flow, after the tree        New flow, before global route
                   (placement estimates)           repair (global route)
=================  ==============================  ==============================
Scan neighbour     938, median +5.7, worst -33.5   222, median +3.9, worst -24.4
                   requirement 4.0, skew 30.3      requirement 5.5, skew 31.8
Port input         978, median -4.6, worst -21.7   1,040, median -29.2, worst -56.5
                   requirement 11.7                requirement 13.3
Register, no       25, median +5.5, worst -8.2     1, +8.2
logic
SRAM write data    0                               28, median +6.9, worst -4.9,
and enable                                         requirement 49.1
Total              1,941                           1,291
=================  ==============================  ==============================

The following table gives the same in shift mode.

=================  ==============================  ==============================
Class              Old flow, after the tree        New flow, before global route
                   (placement estimates)           repair (global route)
=================  ==============================  ==============================
Scan neighbour     938, median +5.7, worst -33.5   236, median +3.5, worst -23.0
                   requirement 4.0, skew 30.3      requirement 5.4, skew 32.8
Scan input from    8, median -2.5, worst -18.4     13, median -16.1, worst -38.0
a port             requirement 15.2                requirement 14.5
Port input         978, median -4.6, worst -21.7   1,045, median -29.2, worst -56.1
                   requirement 11.7                requirement 13.4
Register, no       25, median +5.5, worst -8.2     9, median +6.9, worst +3.6
logic
SRAM write data    0                               3, median +8.5, worst +0.6
and enable
Reset chain input  1, +5.7                         1, +3.7
Total              1,950                           1,307
=================  ==============================  ==============================

In the old flow the
global route stage found 314 further endpoints in func mode and 722 in
shift mode a fraction of a ps under the margin, most of them already
repaired once on placement estimates.

Causes
------

Scan neighbours.
Of the 938 scan links that missed in the old flow, 912 joined flip-flops
on different leaves of the tree. Such a pair sees the skew between the
leaves and the 5% derates on the clock path below their branch point,
about 30 ps. The chains were stitched by place at global placement,
before any tree existed, so 3,217 of the 6,849 links between flip-flops
crossed leaves. ``flow/scan_reorder.tcl`` now orders each chain after
the tree, leaf by leaf, nearest first from the chain's input port, and
keeps each chain's flip-flops, domain and ports. Leaf changes along the
chains fell from 3,416 to 742, and on the same placement estimates the
class fell from 938 to 224 endpoints (222 at global route).
The rest are the 742 leaf changes that a chain must make, and carry the
specification's 5% on-chip variation.

Port inputs.
Nearly every fit-worker and register port input that a register takes
directly misses, by 29 ps at FF and 50 ps at SS in the median. For
``fw0_data[240]`` at FF the port's clock reference (the mean clock
arrival, taken early) is 184.4 ps and the capture clock of
``u_port0.buffer[240]`` arrives late at 228.2 ps. The 10% spread
between early and late derates gives about 20 ps of that, and the port
registers sit 5 ps after the mean of all registers. The library hold
time of 7.0 ps and the 8 ps uncertainty come on top, against an input
path of 14.6 ps. At SS the same path misses by 57 ps. The class follows
from the minimum input delay of 0 at the mean clock arrival in the
locked port budgets, the specification's 5% derate and hold uncertainty
and the kit's hold time, so it stays.

SRAM inputs.
The SRAM model asks 50 ps of hold at every corner. The SRAM clock
advance gives 16 to 30 ps of it at FF (bank 1 reached only 16), and
clock-to-output and wire the rest, so 28 write data and enable pins fall
short. The advance is tuned at SS to 60 ps, where it serves the read
path, and scales down at FF.

Repair twice on two estimates.
The old flow repaired hold after the tree on placement estimates, which
price the clock tree by a wire model, and global routing then priced it
by its layers. About 900 endpoints came out a fraction of a ps under the
margin at global route and took another cell each (2,790 there, on top of
3,531 after the tree). The new flow repairs setup only after the tree,
and hold once, at global route.

Delay cells.
The platform's dont-use pattern for reduced-drive cells (``*xp*``) also
bars the kit's delay cells HB1xp67 to HB4xp67, so hold repair built its
delays from BUFx2 and BUFx4. ``flow/config.mk`` now spells the pattern
out by cell family without them, with the reason, and
``flow/clock_tree.tcl`` keeps them out of the tree. One delay cell on a
long net broke the slew limit at SS (356 ps against 320), so
``flow/post_grt.tcl`` repairs slew and load again after hold repair.

Margin.
On the layout of signoff-4, repaired to 10 ps, the flow's final report
read 9.65 ps at FF and sign-off 8.37 ps, a loss of 1.6 ps. This run
repaired to 9 ps, which would have left 7.4 ps on that loss. The flow's
final report read 6.61 ps at FF (clk), and sign-off 7.0 ps in func mode
and 6.3 ps in shift mode, a loss of 2.7 ps. The worst endpoints were two
scan links inside the merge unit (``u_merge_unit.dot1_result``), which
read 2 to 3 ps less on the routed layout than at global route.
That is too close to the 6 ps that flat timing at the top needs, so the
margin went back to 10 ps (commit after this run), which keeps 6 ps on
the larger loss with 1.3 ps to spare.

Cells by class
--------------

The following table counts the hold repair cells at global route.

=================  =============  =============
Class              Old flow       New flow
=================  =============  =============
Scan input         2,076          587
Port input         4,034          2,723
SRAM write data    57             205
Other registers    154            338
Total              6,321          3,853
Masters            BUFx2, BUFx4   HB1 to HB4 (3,851), BUFx2 (2)
=================  =============  =============

Before this netlist, route-3 had inserted 6,861 cells after the tree and
3,271 at global route.

Results
-------

=================================  ==================  ==================
Figure                             Old flow            New flow
=================================  ==================  ==================
Hold repair cells                  6,321               3,853
Sign-off hold, FF, func / shift    not run             +7.0 / +6.3 ps
Sign-off setup, func SS            not run             +47.0 ps
Sign-off slew, capacitance         not run             13 of 13 pass
Instances, routed                  not routed          150,060 (56,708
                                                       without fill, tap
                                                       and decap cells)
=================================  ==================  ==================

The sign-off lines::

    PASS  electrical   13 of 13 items passed, 214 s
    PASS  slack        36 of 36 items passed, 220 s
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 8005.1, recorded as 8261.9 (within 165)
    figures: ... setup_slack_ns=0.047026 hold_slack_ns=0.006324 ...

Not checked here
----------------

The old flow was taken to global route only, so its sign-off hold is
that of signoff-4 (+8.4 ps on its own netlist and grid). The classes are
read at FF, where sign-off finds the least hold slack; the port class at
SS was read for the causes only. The counts of the cell table follow the
chain of cells to the first pin that is not a repair cell, so a chain
that serves several endpoints counts once, under its first.
