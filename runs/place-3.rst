Run place-3: lane regions (failed, reverted)
============================================

What was run
------------

The netlist and settings of place-2, with an inclusive region for each
compare lane: the band between its own bank pairs and its half of the
centre column, made in ``flow/floorplan.tcl``. The aim was to take the
read data of the south banks out through the channel mouths into the
band, instead of across the inner macros where place-2 left 98 tracks of
overflow.

Key report lines
----------------

::

    floorplan: lane 0 region holds 6109 cells
    floorplan: lane 1 region holds 6116 cells

Global placement then stopped with an error, as the cells outside the
regions came to 140.5% of the area left to them (tools/logs/place-3.txt).

Diagnosis
---------

Global placement treats every region as a fence: the cells outside the
groups must fit outside the regions, and with both lanes' regions taking
the band and the whole centre column, 140% of the free area was left for
them. A region small enough to pass would hold only the lanes, but their
read select sits in the slot table (``lane_record`` in ``slot_table``),
which would stay in the column with the read data, so a lane fence cannot
move the read buses into the band.

Fix
---

Reverted. The remaining overflow over the inner macros stays within the
raw track capacity, since every edge keeps free tracks
(tools/logs/place-2.txt), and it is to be judged again after detailed
routing. A lasting fix belongs to the RTL: a read select next to each
lane rather than in the slot table.
