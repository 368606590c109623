Run x64-3: control registers in the channels, two-stage taps, write gates
=========================================================================

What was run
------------

``make x64`` with three changes over run x64-2:

1. Each bank's address and enable registers moved, after global
   placement, into its pin channel halfway between the control pins at
   the joint of the stacks and those at their outer end
   (``flow/x64/post_global_place.tcl``).
2. One tap a bank on the tree, as in release 1.5, driving a BUFx8 for
   each stack level beside that level's clock pins, so that only four
   taps load the tree.
3. The four store write gates sized from ICGx1 to ICGx4 after the tree.

Results
-------

The following table gives the figures against run x64-2.

==============================  ================  ================
Figure                          x64-2             x64-3
==============================  ================  ================
Setup at SS, flow               +27.0 ps          +11.1 ps
Hold at FF, flow                +9.6 ps           +9.6 ps
Hold repair cells               1,961             1,652
Port input, scan, SRAM, other   6, 187, 40,       399, 182, 354,
                                1,728             717
Bank write registers            596               0
SRAM advance at FF              22.1 to 53.2 ps   -12.9 to 30.0 ps
Overflow after repair           75 tracks         74 tracks
==============================  ================  ================

The sized write gates removed the hold cells at the banks' write
registers. The bank tap and the inner level's buffer of bank 1 were
legalized outside the channel, at x = 163.1 um beyond the high column,
18 to 30 um from their pins, and bank 1's inner macros lost their
advance (286 SRAM-input hold cells). The lanes' stage-2 registers took
494 of the other class. The two-stage tap was given up, and the next run
went back to one tap a level with the sized write gates and the moved
registers.
