Run route-3: grid stacks within the deck, outline frozen
========================================================

What was run
------------

The layout chain from the floorplan to GDS, on the netlist of place-4,
after two changes to the flow:

- ``flow/pdn.tcl``: the M5-to-M8 stacks take ``-max_rows 8``.
- ``flow/config.mk``: ``DIE_AREA`` and ``CORE_AREA`` hold the outline
  that ``outline.tcl`` computes, so the floorplan no longer follows the
  netlist's area.

Before the chain, the grid alone was built on the old floorplan in a
scratch session and its M5 to M8 shapes were checked against the two
failing rules, rewritten in a short script. It found 837 M6 shapes over
0.64 um and 1,612 V7 without enclosure on the old grid, and none on the
new one.

Cause
-----

Each stack from an M5 strap to an M8 strap filled the whole crossing,
0.12 by 1.6 um, with one column of cuts, so its V5 and V6 landing on M6
was an upright shape 0.054 by 1.536 um on a horizontal layer, where the
deck allows 0.64 um across M6. The V6 array had 20 rows and the V7 array
21, because M7 must enclose V6 by 11 nm and M8 need enclose V7 by only
4 nm. The two arrays were then offset by half a pitch, and the outer V7
cuts stood past the M7 of the V6 array with no enclosure.

Fix
---

At most eight rows on each cut layer of the stack. The M6 and M7 landings
are 0.054 by 0.600 um, inside the rule and off the multiples of 64 nm
that M6.W.3 bars, and V5, V6 and V7 share one pitch and one centre, so M7
encloses each V7 by 11 nm above and below. Each stack keeps 8 cuts a
layer, not 20: 6,696 cuts each on V6 and V7 in 837 stacks, all off the reserved
tracks.

Key report lines
----------------

::

    outline: core 165.780 x 215.460 um at 52%, die 0.000 0.000 170.100 219.780
    outline: frozen at die 0.000 0.000 170.100 219.780, core 2.160 2.160 167.940 217.620
    reserve_tracks: 886 of 2658 M7 tracks reserved, no supply shape on them
    [INFO RSZ-0032] Inserted 6861 hold buffers.
    [INFO RSZ-0032] Inserted 3271 hold buffers.
    worst slack max 21.01
    [INFO DRT-0199]   Number of violations = 0.
    Design area 20138 um^2 56% utilization.

The clock tree reached the registers between 293.8 and 319.8 ps, with
25.9 ps of skew, and global routing left 126 tracks of overflow on 120
gcell edges (tools/logs/route-3.txt).

The clean checkout of commit 4952278 (signoff-3) synthesized the same
47,055 cells and repeated every line above. Its final timing report
(``6_final_timing.rpt``) gives the signed slack of this layout: +31.5 ps
of setup at SS on ``clk``, and +8.7 ps of hold at FF on ``reg_clk``
(+9.9 ps on ``clk``).

The floorplan's DEF matches that of route-2 in die, rows, tracks,
components, pins and blockages; only the supply nets differ.

Results
-------

=========================  ==================  ==================
Figure                     route-2             route-3
=========================  ==================  ==================
M6 landing of a stack      0.054 x 1.536 um    0.054 x 0.600 um
V6 / V7 rows a stack       20 / 21             8 / 8
Hold buffers (tree, GRT)   5,220 + 2,181       6,861 + 3,271
Setup SS, routed (clk)     +29.2 ps            +31.5 ps
Hold FF, routed            +3.4 ps             +8.7 ps (reg_clk)
Router markers             0                   0
Design area                19,911 um2          20,138 um2
=========================  ==================  ==================

Not checked
-----------

Placement ran again on the new floorplan, and its grid blocks M6 and M7
differently, so the placement and the tree differ from route-2; why the
hold repair added 2,700 more buffers was not examined. The M8 straps
between y = 88 and 150 um, over which M6 straps run, get no stacks to M5,
as in route-2. Timing, antenna, LVS and the rest of sign-off were not run
on this layout; see signoff-2 for the deck and the grid.
