Run x64-10: two M4 pitches between the macros of a stack
========================================================

What was run
------------

``make x64`` in a separate checkout with ``SRAM_STACK_GAP = 0.096``: each
stack is 84.096 um tall, the outer macro's origin 42.096 um from the
inner one's, both on the M4 tracks, and each stack still stands against
the core's edge at release 1.5's corner, so the band between the rows is
96 nm shorter.

Results
-------

The router finished with no marker. The following table gives the flow's
figures against run x64-8.

==============================  ============  ============
Figure                          x64-8         x64-10
==============================  ============  ============
Router markers                  8             0
Setup at SS, flow               +38.8 ps      +37.4 ps
Hold at FF, flow                +7.9 ps       +8.5 ps
Hold repair cells               900           1,082
Standard cells                  56,581        57,972
SLVT cells                      3,941         4,127
SRAM advance at FF, flow        29.6 to 40.6  34.4 to 44.1
                                ps            ps
Overflow after repair           96 tracks     101 tracks
==============================  ============  ============

Standard cells rose by 1,391 over run x64-8, above the bound of 57,007:
rebuffer and remap cells of setup repair, 847 and 1,087 more, almost all
in the centre column among the lanes and the merge unit, not near the
macros. Overflow after repair, 101 tracks, exceeded the bound of 97; 111 of
the 113 tracks before repair were on M6, over the south row's macros near
the joints of the stacks (x 45 to 60 um and 115 to 130 um, y 35 to 60 um).
