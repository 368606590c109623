Run cts-2: SRAM clock advance
=============================

What was run
------------

The clock tree step on the placed design of place-4 (netlist of commit
c5c3669), with the SRAM clock pins taken off the tree before it is built
and hung back on it afterwards through buffers, aiming each pin 60 ps
ahead of the mean clock arrival of the registers that write and read its
macro, at SS. Three ways of hanging them were tried in turn. Each try is
a run of ``make cts`` of about one minute, and the last one is the
committed ``flow/post_cts.tcl`` (commit 165e80e).

Key report lines
----------------

Stock tree, from cts-1, with the SRAMs on the macro tree::

    (clk ^) r 276.32:319.55         u_bank0.u_sram_high.u_macro/clk, SS
    [INFO RSZ-0032] Inserted 6672 hold buffers.

One buffer beside each pin, fed from tree nets within 60 um::

    post_cts: u_bank0.u_sram_high.u_macro   advance slow -84.1 ps  advance fast -52.1 ps
    post_cts: u_bank2.u_sram_high.u_macro   advance slow 197.7 ps  advance fast 108.3 ps

One buffer beside each pin, tree nets within 150 um, two rounds::

    post_cts: u_bank2.u_sram_high.u_macro   advance slow  49.4 ps  advance fast  16.1 ps
    post_cts: u_bank2.u_sram_low.u_macro    advance slow  88.2 ps  advance fast  40.0 ps

One buffer in each bank's channel, four sizes, three rounds::

    post_cts: round 2 u_bank0 from clknet_2_0__f_clk    by BUFx8_ASAP7_75t_L    -13.3 ps off
    post_cts: round 2 u_bank2 from clknet_leaf_8_clk    by BUFx10_ASAP7_75t_L     7.0 ps off
    [INFO RSZ-0032] Inserted 5220 hold buffers.

Diagnosis
---------

The macro clock pins sit at the outer end of each pin channel, 84 um from
the band where most of their registers are, and most leaf nets of the
tree lie behind clock gates, which the SRAMs must not share. Of the 89
ungated upright nets, none within 60 um of a pin had an arrival near the
target, so the first way took whatever was nearest and missed by up to
140 ps. With a reach of 150 um the pins came within a few ps of the
target one at a time, but each tap wire adds up to 150 um to an upper
net of the tree that other taps hang on, and a later tap moved an earlier
one by up to 30 ps.

Sharing one buffer between the two macros of a bank halves the number of
long tap wires and keeps the pair equal. Three rounds of tuning, each
starting from the net and size that the last round chose, leave the
banks 50 to 78 ps ahead at SS. The steps between the arrivals of the
ungated nets, about 15 ps, bound how close a bank comes.

The advance at FF is 15 to 37 ps, less than the 36 ps that the plan
expects from 60 ps at SS, because part of each tap's delay is the wire
to the channel mouth, which does not scale with the corner. Hold repair
covers the difference. It took 5,220 buffers in the tree step against
6,672 with the stock macro tree, most of them on the fit-worker inputs
and on short scan paths, and the worst hold at the macro inputs after
repair is 22 ps at FF.

Results
-------

The following table compares the stock tree with the committed one on
the same placement, with placement parasitics and propagated clocks.

==========================  ==========  ===========
Figure                      Stock tree  SRAM taps
==========================  ==========  ===========
SRAM advance at SS (ps)     about 0     50 to 78
SRAM advance at FF (ps)     about 0     15 to 37
Setup slack at SS (ps)      24.8        28.5
Hold slack at FF (ps)       3.3         10.0
Hold buffers                6,672       5,220
==========================  ==========  ===========

Open
----

Bank 2 leads by 50 ps and bank 3 by 78 ps. A second buffer stage at each
tap would give finer steps, and placing the tap buffer at the channel
mouth rather than at the pins would shorten the unscaled wire.
