Run pdn-1: M6 straps in phase with the M8 straps
================================================

What was run
------------

The layout chain from the floorplan to GDS ran twice on the current
synthesized netlist (48,220 cells), in a build folder of its own and with
the same flow settings: once with the grid of route-3 (old grid) and once
with the new ``flow/pdn.tcl``. The sign-off drop check ran on both
layouts and on the layout of route-3, and the routing and deck checks on
the new one, the deck on two draws of windows. ``scripts/grid_stacks.tcl``
counted the stacks under each M8 strap and mapped the drop of each rail
onto the straps.

Cause
-----

A stack from M5 to M8 stands where an M5 strap crosses an M8 strap, on
the free M7 track at the centre of the M5 strap. The grid builder leaves
a stack out wherever an M6 strap runs under or beside its crossing. The
M6 pairs had a pitch of 5.4 um, while VDD and VSS alternate on M8 every
5.6 um, so the pairs slid 0.2 um a strap against the M8 straps and came
under them once in every 151.2 um. Between y = 87 and 151 um, 12 of the
39 M8 straps (six a rail) got no stack, and the M5 straps there carried the band's current some 30 um
to the nearest stacks.

The drop map shows the band. Under the bare straps a pin lost up to
11.0 mV, and under the others at most 4.2 mV. The worst pins of both
rails lay in the band, at the east edge.

Fix
---

The M6 pitch is now the M8 step of 5.6 um, and the first M6 pair is
centred 4.8 um above the core edge. Each pair, 0.672 um across, thus
sits halfway between two M8 straps, 1.664 um clear of both. The rest of
the grid is as before:

- M5 straps at 5.376 um, 28 strides of three M7 tracks, each centred one
  track past a reserved track, so every stack lands on a free track.
- Single-column stacks of eight cut rows (a 0.600 um landing on M6 and
  M7), with the cut pitches of route-3.
- M8 and M9 straps of 1.6 um at 11.2 um from offset 2.0 um, so the
  block's supply pins stay where the integration note puts them.

The M6 straps no longer repeat every 20 cell rows, which nothing needs,
as they meet only the M5 straps.

Key report lines
----------------

::

    pdn: M6 straps at 5.600 um pitch from offset 4.608, between the M8 straps
    reserve_tracks: 886 of 2658 M7 tracks reserved, no supply shape on them
    grid_stacks: 39 M8 straps over the core, 1209 stacks, 31 to a strap at least, 0 straps without a stack
    [INFO DRT-0199]   Number of violations = 0.
    check_reserved: 886 of 2658 M7 tracks reserved, 0 signal and 0 supply shapes on them, 67453 routed nets
    check_reserved_tracks: ok, every reserved M7 track free of wires and vias
    PASS  ir           2 of 2 items passed, 663 s
    PASS  routing      6 of 6 items passed, 359 s
    PASS  drc          3 of 3 items passed, 357 s
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
            note: 40491 markers lie in 14 rules that stock blocks break too, and are not judged
    grid_stacks: worst VDD drop 3.39 mV (0.48%) at u_bank0_sram_clock_buffer/VDD, x 37.7460 y 217.3500 um
    grid_stacks: worst VSS drop 2.50 mV (0.36%) at u_bank0.u_sram_low.u_macro/VSS, x 22.5200 y 175.4880 um

On the old grid the same script stops on the bare straps:

::

    grid_stacks: VDD M8 y  109.760 ..  111.360     0 stacks      0 V7 cuts  VDD 10.98 mV  VSS 10.28 mV
    grid_stacks: 39 M8 straps over the core, 837 stacks, 0 to a strap at least, 12 straps without a stack
    Error: grid_stacks.tcl, 135 grid_stacks: 12 M8 straps over the core reach no M5 strap

Drop map
--------

The following table gives the worst drop of a cell pin, VDD and VSS, in
three bands of the core.

================  ==================  ==================  ==================
Band              route-3             old grid            new grid
================  ==================  ==================  ==================
y below 86 um     4.20 / 2.82 mV      4.78 / 3.27 mV      3.29 / 2.49 mV
y 86 to 152 um    10.98 / 10.31 mV    10.92 / 10.32 mV    1.77 / 1.97 mV
y above 152 um    3.49 / 3.64 mV      3.48 / 3.59 mV      3.39 / 2.50 mV
================  ==================  ==================  ==================

The worst VDD pin is now at the top edge of the core, 5 um from the
nearest VDD strap on M8, and the worst VSS pin is a supply pin of an
SRAM.

Results
-------

The following table compares the layout of route-3, built from the
netlist of place-4 (47,055 cells), with the old and the new grid on the
current netlist. Timing is that of the stage reports. The clock tree stage writes its report before the tree hook
repairs timing, so it is left out.

=================================  ==================  ==================  ==================
Figure                             route-3             old grid            new grid
=================================  ==================  ==================  ==================
M8 straps over the core            39                  39                  39
M8 straps without a stack          12                  12                  0
Stacks from M5 to M8               837                 837                 1,209
V6 and V7 cuts, each               6,696               6,696               9,672
Worst drop, VDD                    1.57% (11.0 mV)     1.56% (10.9 mV)     0.48% (3.4 mV)
at x, y (um)                       166.10, 109.35      166.56, 109.35      37.75, 217.35
Worst drop, VSS                    1.47% (10.3 mV)     1.47% (10.3 mV)     0.36% (2.5 mV)
at x, y (um)                       161.46, 116.64      166.56, 109.08      22.52, 175.49
Trial route overflow, placement    126 tracks          28 tracks           73 tracks
Setup SS, global route             +21.0 ps            +22.0 ps            +16.6 ps
Setup SS, final (clk)              +31.5 ps            +25.4 ps            +32.7 ps
Hold FF, final (clk / reg_clk)     +9.9 / +8.7 ps      +9.8 / +12.4 ps     +9.1 / +9.4 ps
Hold buffers (tree, global route)  6,861 + 3,271       3,529 + 1,663       3,531 + 2,790
Design area, utilization           20,138 um2, 56%     19,706 um2, 55%     19,764 um2, 55%
Router markers                     0                   0                   0
Reserved M7 tracks                 free                free                free
=================================  ==================  ==================  ==================

The new grid puts 372 more stacks, each 0.054 by 0.600 um on M6 and M7,
into the routing, which raised the overflow of the trial route at
placement from 28 to 73 tracks. Placement came out different as well.
The design area grew by 58 um2 (0.3%), setup lost 5.4 ps at global route
and gained 7.3 ps in the end, and final hold at FF lost 0.7 ps on clk,
all still met.

Not checked
-----------

The deck ran on two draws of 80 of the die's 396 windows (the default
and ``--seed 2``), clean in both. The grid repeats every 11.2 um, and a
scratch check of the whole grid at the floorplan (every cut and landing
from M5 to M8, against the width, spacing and enclosure rules that
route-3 cleared) found no fault. Among the markers that are not judged,
V7.M8.AUX.2 rose from 1,275 on the layout of route-3 to 2,030, about in
step with the stacks, and V5.M6.AUX.2 from 14,136 to 15,623.
Timing, antenna, LVS and the rest of sign-off were not run on the new
layout. The drop analysis feeds each rail at all 45 of its M9 pin
shapes, as in signoff-4, and takes each SRAM at 3.5 mW, an estimate.
Why the new run added 1,100 more hold buffers at global route than the
old one was not examined.
