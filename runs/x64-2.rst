Run x64-2: an SRAM tap for each stack level
===========================================

What was run
------------

``make x64`` with the taps grouped by bank and stack level: each of the
eight taps drives the two clock pins of one level of a bank, 12 um apart
across the channel, as release 1.5's taps did. Layout took 5 minutes.

Results
-------

Each tap reached its aim within 2.2 ps at FF, and after repair the
advance was 22.1 to 53.2 ps at FF. Seven of the eight taps hung on one
net of the tree, ``clknet_leaf_0_clk``, which then ran from the middle of
the die to all four corners. The following table compares the layout
with release 1.5's (run recovery-6, flow figures).

==============================  ================  ==================
Figure                          Release 1.5       x64-2
==============================  ================  ==================
Setup at SS, flow               +31.8 ps          +27.0 ps
Hold at FF, flow                +8.2 ps           +9.6 ps
Hold repair cells               992               1,961
Port input, scan, SRAM, other   7, 142, 89, 754   6, 187, 40, 1,728
Standard cells                  56,443            56,880
SLVT cells                      3,829             4,244
Overflow after repair           64 tracks         75 tracks
==============================  ================  ==================

Cause
-----

539 of the other class were at bank 2's write-data registers, whose gate
the tree step had moved into the pin channel, to the centre of registers
that now lie along the write-data pins of both macros of a stack, about
60 um. The worst path, from the merge unit's result registers to
``u_bank2.write_data[137]``, is one inverter and one AO22::

    launch  u_merge_unit.result_weights[65]/CLK   161.0 ps at FF
    capture u_bank2.write_data[137]/CLK           239.2 ps at FF
            leaf net to the gate 68.9 ps, ICGx1 GCLK 40.7 ps

The write gate's ICGx1 drove a two-level subtree, and its leaf net ran
77 um to the channel. The next run sized the store's write gates up.
