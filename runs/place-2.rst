Run place-2: lower density and setup repair after placement
============================================================

What was run
------------

The same RTL and netlist as place-1, with the placement density at 0.45
and ``flow/post_place.tcl`` repairing setup after detailed placement
(``make floorplan place``, then the trial global route, the floorplan
check and the equivalence check).

Key report lines
----------------

::

    [INFO RSZ-0094] Found 63 endpoints with setup violations.
    timing: slow corner, placement parasitics, ideal clocks
    wns max 0.0
    tns max 0.0
    flavour L     29113 cells  47.0%
    flavour R     15187 cells  24.5%
    flavour SL    17595 cells  28.4%
    Design area 19230 um^2 54% utilization.

The repair's own table, which starts at -53.7 ps, and the trial global
route, which left 114 tracks of overflow on 111 gcell edges with its
tightest gcell at 100%, are in tools/logs/place-2.txt.

Before repair the lower density alone had taken the worst slack from
-74.5 to -53.7 ps and the failing endpoints from hundreds to 63. Repair
closed them at SS with ideal clocks, leaving 6.8 ps on the worst path to
a lane's second stage. It swapped 10,110 cells between flavours, so RVT
now appears, while SLVT stays under the 32% limit. The floorplan check met
every target with 16 chains of 478 to 479 flip-flops for ``clk`` and 83
for ``reg_clk``, and the equivalence check passed.

The following table compares the two runs.

=====================  ===========  ===========
Figure                 place-1      place-2
=====================  ===========  ===========
WNS at SS (ps)         -74.5        0.0
TNS at SS (ps)         -11,102      0.0
Overflow (tracks)      194          114
Overflow in the band   66           13
Design area (um2)      19,247       19,230
SLVT share             19%          28.4%
=====================  ===========  ===========

Diagnosis
---------

The band overflow is gone. What is left lies over the inner macros of
the south pairs (bank 2 high, bank 3 low), at 50 to 90 um, which is the
read-data end of their pin edges: 98 of the 114 tracks, on M6, the only
horizontal signal layer above a macro. The read data of the south banks
leaves the channel mouth and crosses the neighbouring macro towards the
read select, which the RTL puts in the slot table in the centre column.
The tightest gcell is the mouth of the bank 2 channel. Every edge still
has free tracks under the 0.25 adjustment, and no gcell of the die is
above 100%.

Not checked: hold (ideal clocks), detailed routing of the mouths, and the
fast corner.
