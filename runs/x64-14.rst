Run x64-14: the root net may feed the bank taps
===============================================

What was run
------------

``make x64`` as run x64-12, with the root buffer's net allowed as a feed
of the SRAM bank taps (``SRAM_CLOCK_TAP_ROOT``), since a bank tap with a
buffer for each level is one stage longer than release 1.5's tap and the
north banks' taps had come 15 to 17 ps late from the earliest net release
1.5 allows. The layout took 6 minutes, at commit f8457fb.

Results
-------

The north banks' taps took the root net (2.7 and 9.5 ps ahead of the aim
at FF), the south banks' stayed on ``clknet_leaf_0_clk``. The following
table gives the flow's figures against run x64-12.

==============================  ============  ============
Figure                          x64-12        x64-14
==============================  ============  ============
Router markers                  0             0
Setup at SS, flow               +26.8 ps      +41.2 ps
Hold at FF, flow                +9.0 ps       +9.2 ps
Hold repair cells               820           1,171
Port input, scan, SRAM, other   4, 178, 186,  3, 166, 4,
                                452           998
Standard cells                  56,148        56,252
SLVT cells                      4,192         3,610
Overflow after repair           59 tracks     98 tracks
SRAM advance at FF, flow        10.9 to 38.8  30.1 to 50.7
                                ps            ps
==============================  ============  ============

The SRAM inputs took 4 hold cells against 186. Overflow after repair rose
to 98 tracks, one over the bound of 97, with the placement of run x64-12
unchanged: 108 of the 113 tracks before repair are on M6, over the macros
(97 of them), and the nets are mostly the store's read data at the top
level and the banks' own, crossing the south columns near the joints of
the stacks. The outer macros' read data leave at the joint, 42 um from
the band, and the router takes many of them across the neighbouring
column on M6 rather than up the channel. Between close layouts this
figure moved from 59 to 101 tracks (runs x64-10 to x64-14) with no change
to the floorplan. This layout was signed off as run x64-15.
