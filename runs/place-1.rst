Run place-1: first placement of the full RTL
=============================================

What was run
------------

``make synth floorplan place`` on the first complete RTL, then a trial
global route of the placed design (``flow/route_check.tcl``), ``make
check-floorplan``, ``make equivalence`` and ``make early``. Placement density
0.60, no timing repair before the clock tree.

Synthesis gave 47,666 cells (7,282 registers) and 17,852 um2 with the
macros, LVT 80.8% and SLVT 19.2% of the cells, with the clock met by the
synthesis estimate. The outline came out at 165.942 x 215.730 um of core
for 52.0% with the scan flip-flops counted. The swap made 7,266 scan
flip-flops and left the 16 synchronizer flip-flops plain, and the chains
came out at 478 or 479 flip-flops for ``clk`` and 83 for ``reg_clk``.

Key report lines
----------------

::

    timing: slow corner, placement parasitics, ideal clocks
    wns max -74.5
    tns max -11102.5
    Design area 19247 um^2 54% utilization.

The trial global route left 194 tracks of overflow on 186 gcell edges,
every edge with free tracks, and its tightest gcell at 103% of what
detailed routing can fill (tools/logs/place-1.txt).

The floorplan check met every target, the equivalence check passed, and
the early sign-off run passed lock, placement, sdc, constrained and
exceptions.

Diagnosis
---------

The worst paths run from the merge unit's step register through the
operand select (a buffered fan-out of 27) into the shared multiplier and
its adder tree, and through stage 3 of both lanes. Wire and buffer delay
that synthesis did not foresee take them 60 to 75 ps past the period. The
flow repairs no setup between placement and the clock tree.

All overflow is horizontal: 98 tracks over the macros, where M6 is the
only horizontal signal layer, 66 in the band between the macro rows and
29 at the channel mouths. The read select of both lanes and the merge
unit's side record sit in the slot table, so the read data of all four
banks crosses to the centre. The picture shows the band and the middle of
the centre column packed to the placement density of 0.60, while the
north and south ends of the centre column stay empty. Lane 1, whose banks
are on the east side, was placed from 22 to 110 um across.

Fix
---

Placement density 0.45, so that the cells of the band spread into the
empty ends of the centre column, and setup repair after detailed
placement, which the flow otherwise leaves to the clock tree stage.
