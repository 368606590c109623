Run route-1: trial route of the reserved M7 tracks
==================================================

What was run
------------

The flow from the netlist of place-4 through detailed routing, in a
build folder of its own, with the clock tree hooks of the tree work as
they stood. The aim was to see whether the router can use the free M7
tracks beside the reserved ones, whose line-end rule (end of line 0.03
within 0.04) reaches a wire on the next track, and whether the chains
and the reserved tracks survive the tree and the repairs. The routed DEF
was then held to the floorplan check.

Key report lines
----------------

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 709205 um.
    Total wire length on LAYER M7 = 84531 um.
    Design area 19911 um^2 56% utilization.
    ok    no signal wire or via on a reserved M7 track (33469 signal shapes on M7, 0 on reserved tracks)
    ok    16 of 16 chains stitched

Global routing left 228 tracks of overflow on 215 gcell edges, every
edge with free tracks, and its tightest gcell at 105%
(tools/logs/route-1.txt).

Diagnosis
---------

The detailed router ends clean in its fifth pass, with 12% of the wire
on M7 and none of it on a reserved track, so the two free tracks in every
three carry signals beside the obstructions without a violation by the
router's own checker. The global-route overflow over the inner macros,
at the mouth of bank 2's channel, did not turn into violations. The
chains keep all 7,266 scan flip-flops through the hold buffers.

Not checked here: timing after routing, the deck's own DRC, and whether
the top level's wires on the reserved tracks meet the line-end rule
against the block's M7 line ends; the obstructions stand in for them.
