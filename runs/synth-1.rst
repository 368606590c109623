Run synth-1: first synthesis and the number of lanes
=====================================================

What was run
------------

Synthesis of the full RTL at commit c5c3669 with two compare lanes, on the
SS libraries at the 1,176 ps clock, with registers kept as written. This
is the netlist of place-4 and of every later layout up to signoff-2, and
the clean checkout of commit 4952278 (signoff-3) synthesized the same
47,055 cells. Runs place-1 to place-3 used the earlier netlist of the RTL
at commit ac3521f, 47,666 cells and 17,852 um2, synthesized before the
constraints gave the resets and the free test controls an input delay
(place-4). The count of each unit decides ``NUM_LANES``, which the
specification allows to be 2 or 3, whichever lands nearer the planned
50,000 cells.

Unit table
----------

The following table gives the cells of each unit.

======================  ======  ==========
Unit                    Cells   Area (um2)
======================  ======  ==========
compare lane (each)      6,062       856
merge unit              15,431     2,094
slot table               8,577     1,370
dedup control            1,917       264
store bank (each)          806     2,873
input port (each)          513        85
output drain             1,703       245
register file            1,414       194
register bridge            521        80
arbiter and top             95        16
total                   47,055    17,809
======================  ======  ==========

A bank's area includes its two macros (2 x 1,376 um2), so the standard cells
cover about 6,573 um2.

Decision
--------

=========  ======  ====================
Lanes      Cells   Distance from 50,000
=========  ======  ====================
2          47,055  2,945
3          53,117  3,117
=========  ======  ====================

The three-lane count adds one lane of 6,062 cells. Two lanes are nearer, so
``NUM_LANES`` stays at 2. The very first synthesis, before the pass engine
was trimmed, counted 51,323 cells with two lanes and gave the same choice.

Against the plan, the lane is half its planned 12,000 cells, and the slot
table is 8,577 against 5,000 because the 1,024 valid bits and the three
in-flight records are flip-flops. The merge unit, at 15,431 with one shared
multiplier array per block, lies within its planned 18,000, which answers
the multiplier count of review finding R9.

The SLVT share of the netlist is 19.2% of cells, as it was in the earlier
netlist of place-1. The worst slack before any repair was -89 ps with
ideal clocks and fan-out wires, a figure whose report line was not kept.
The setup repair after placement, added in place-2, met the clock on both
netlists (place-2, place-4).
