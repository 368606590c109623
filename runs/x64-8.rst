Run x64-8: room for the inner taps, and the first sign-off
==========================================================

What was run
------------

``make x64`` with each channel's partial blockage cut 6 um below the
inner macros' clock pins (``flow/x64/post_global_place.tcl``), so that
the legalizer can place the inner SRAM taps beside their pins. The layout
took 6 minutes. ``signoff run signoff/duplicate_removal_x64.toml`` then
judged it in 26 minutes, and ``make handoff-x64`` wrote its views.

Layout
------

All eight taps now stand in their channels, and the advance at FF ranged
from 29.6 to 40.6 ps over each level's registers. The following table
gives the flow's figures against runs x64-4 and x64-6 and release 1.5.

==============================  ============  ============  ============  ============
Figure                          Release 1.5   x64-4         x64-6         x64-8
==============================  ============  ============  ============  ============
Setup at SS, flow               +31.8 ps      +17.0 ps      +15.8 ps      +38.8 ps
Hold at FF, flow                +8.2 ps       +9.1 ps       +9.6 ps       +7.9 ps
Hold repair cells               992           1,429         1,467         900
Port input, scan, SRAM, other   7, 142, 89,   8, 215, 209,  18, 217,      387, 195, 7,
                                754           997           179, 1,053    311
Standard cells                  56,443        n/a           n/a           56,581
SLVT cells                      3,829         n/a           n/a           3,941
Overflow after repair           64 tracks     77 tracks     81 tracks     96 tracks
==============================  ============  ============  ============  ============

Sign-off
--------

``SIGNOFF FAIL``: 27 checks passed, and frozen, routing, faults and record
failed. Setup at SS was +27.1 ps and hold at FF +8.4 ps in both modes, and
all nine goals passed. IR drop was 0.86% with the sixteen macros at 3.5 mW
each, and the deck found no marker.

1. ``routing``: eight M4 spacing markers, one at the joint of each stack::

       fail rules/Metal_Spacing/M4: 8 ... _0145_ and inst:u_bank2.u_sram_low.u_macro_lo at 30.868 44.160 um

   Each outer macro's ``rd_out[0]`` pin lies 48 nm from the macro's edge,
   and with the macros abutting 48 nm from the inner macro's M4
   obstruction, where the technology asks 72 nm beside wide metal. The
   router had left the same eight markers in run x64-1, whose route log
   was kept, and the route target did not stop on them; it now does.
2. ``frozen``: release 1.5's routed layout could not be read, since the
   256x128 macro is not in release 1.6's kit. The configuration now reads
   release 1.5's slot without its cells (``make x64-slot``).
3. ``faults``: the 256x256 fault's ``sed`` still named the 256x128 macro,
   the census fault lacked two of its files in sign-off's copy, and the
   spare faults' clean runs read settings that were changed while the run
   went on. All three were mended in the configuration.
4. ``record``: release 1.6 had no row in ``runs/signoff.csv`` yet.

Standard-cell power was 5.332 mW at TT against release 1.5's 4.900 mW,
8.8% more against the 5% allowed. The breakdown gives the cause:

=================================  ============  ============
Class (mW)                         Release 1.5   x64-8
=================================  ============  ============
Clock tree, ungated (cells)        0.541 (54)    0.787 (80)
Clock pins of the SRAMs            0.088         0.176
Combinational logic                2.426         2.550
Standard cells in all              4.900         5.332
=================================  ============  ============

The eight taps, one a stack level, hang on nets of the tree's upper levels
and run to the corners of the die, so the ungated tree carries twice
release 1.5's long tap branches.

The views were written in 3 minutes 25 seconds: the timing models agree
with the block within 1.18 ps in func mode and 1.60 ps in shift mode, and
the abstract has release 1.5's outline, pins and M7 to M9.
