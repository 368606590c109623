Run place-4: constrained test inputs and a stage check
======================================================

What was run
------------

``make synth floorplan place`` after the constraints gave the resets and
the free test controls an input delay, with scan inputs tied to their own
flip-flop until stitching, and with ``flow/check_stage.tcl`` run on the
floorplan and the placed design. Then the floorplan check, the
equivalence check and the early sign-off run.

Key report lines
----------------

::

    check_stage: 8 macros legal, supplies connected
    wns max 0.0
    tns max 0.0
    flavour L     28159 cells  45.9%
    flavour R     16936 cells  27.6%
    flavour SL    16213 cells  26.4%
    SIGNOFF PARTIAL ... PASS sdc, constrained, exceptions

Synthesis gave 47,055 cells, 7,282 of them registers, and 17,809 um2,
and estimated the clock met with 3 ps to spare. The trial global route
left 206 tracks of overflow on 191 gcell edges, every edge with free
tracks, and its tightest gcell at 108% (tools/logs/place-4.txt).

Before the change check_setup on the placed design had counted 7,298
unconstrained endpoints (every scan enable pin and the three reset
synchronizer inputs), because the inputs behind them had bounds but no
clock. It is clean now, and the stage check fails the build on any such
warning, on a constraint that matches nothing, on an illegal macro and on
an unconnected supply. It was seen to fail on a constraint file with one
false path from a missing port and on a database with the VSS vias
between M4 and M6 deleted (PSM-0069).

Diagnosis
---------

The constraint change altered synthesis slightly (47,055 cells against
47,666) and the placement with it. The overflow went from 114 to 206
tracks, 174 of them over the inner macros of the pairs, 26 in the band
and 6 in the centre column. The tightest gcell is the north-east corner
of bank 2's low macro, at the mouth of its channel. So the overflow over
the macros, on M6 as the only horizontal signal layer there, is
systematic, while its size moves by tens of tracks with small changes of
the netlist. All of it stays within the raw capacity.

Not changed, with the reasons: the M6 straps stay over the macros, as the
plan puts them there and no drop analysis has yet shown room to thin
them; the read select that pulls the read buses to the centre is in the
RTL's slot table.
