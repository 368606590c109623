Run x64-16: room for the control registers in the channels
==========================================================

What was run
------------

In run x64-15's layout only 22 of the 40 address and enable registers
stayed in their pin channels: legalization had moved the rest beside the
columns, at the height of the joints (bank 2's address register at
x = 8.1 um, in the west strip). ``make x64`` was run in a separate
checkout with the channel blockage also cut 2.5 um either side of the
place where ``flow/x64/post_global_place.tcl`` puts the registers, as it
is cut for the inner clock taps.

Results
-------

==============================  ============  ============
Figure                          x64-14        x64-16
==============================  ============  ============
Registers in their channels     22 of 40      40 of 40
Router markers                  0             0
Setup at SS, flow               +41.2 ps      +31.3 ps
Hold at FF, flow                +9.2 ps       +7.6 ps
Hold repair cells               1,171         1,440
Port input, scan, SRAM, other   3, 166, 4,    9, 188, 115,
                                998           1,128
Standard cells                  56,252        56,685
SLVT cells                      3,610         4,373
Overflow after repair           98 tracks     57 tracks
SRAM advance at FF, flow        30.1 to 50.7  26.1 to 64.1
                                ps            ps
==============================  ============  ============

Every register stood in its channel and overflow fell to 57 tracks, but
hold repair rose above its bound of 1,200 and SLVT cells above 4,300,
and bank 0's macros led their registers by 63 ps. The layout was not
signed off, and the change was not kept: release 1.6 stays the layout of
run x64-14, with 18 of its 40 control registers outside the channels.
