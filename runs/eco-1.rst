Run eco-1: first counter ECO on release 1.0's layout
====================================================

What was run
------------

At commit d669503, ``make eco`` on the routed database that ``make route``
builds for release 1.0, then ``signoff run
signoff/duplicate_removal_eco.toml --only frozen`` and ``--only
slack,electrical,clocks``, each with its own output folder, and ``make
handoff``. The ECO stages took 66 s together: 3 s to copy the cones and
sweep, 3 s to place, 13 s to repair and route, and 47 s for fill, the
final report and the GDS.

Estimate
--------

Ahead of the first patch stage, ``scripts/eco_cone.py`` compared the 256
counter registers' next-state cones of the patched netlist with the
netlist of the routed database. Every counter register changes its D
function. It expected 863 cells to add (242 of them inverters) and 771
cells to fall dead once the D pins move.

Result
------

The sweep removed exactly the 771 expected cells. Repair added 33 buffers
and resized or changed the threshold of 595 of the new cells, and
detailed routing ended with no marker. The frozen check passed on every
kept item, with the removed cells listed under ``except``::

    pass ports: 0 changes
    pass clock_tree: 0 changes
    fail placement: 771 changes: hold12025 (removed), hold14109 (removed), ...
    figures: cells_added=896 cells_removed=771 cells_resized=0 cells_moved=0 nets_rerouted=2057

The 2,057 rerouted nets are 896 new nets, 771 removed ones and 390 kept
nets with new wires. 363 of the latter were touched by the edit, and the
router moved the wires of 27 others to make way, two ``clk`` leaf nets
among them. The clock tree's cells, places and sinks are unchanged.

The following table compares the run with release 1.0 (run release-1).
Slack is in ps, by mode and corner.

==================  =========  ======
Figure              release-1  eco-1
==================  =========  ======
Cells added         n/a        896
Cells removed       n/a        771
Resized, moved      n/a        0, 0
Nets rerouted       n/a        2,057
Layout run time     3 min      66 s
Setup, func, SS     +49.6      +49.5
Setup, func, TT     +232.7     +232.7
Setup, func, FF     +308.7     +306.9
Hold, func, SS      +23.8      +23.8
Hold, func, TT      +15.6      +15.6
Hold, func, FF      +9.4       +9.4
Setup, shift, SS    +885.2     +883.1
Setup, shift, TT    +989.6     +988.2
Setup, shift, FF    +1044.5    +1043.5
Hold, shift, SS     +23.8      +23.8
Hold, shift, TT     +14.8      +15.1
Hold, shift, FF     +6.8       +7.0
Clock skew          36         36
Port skew           15         16
==================  =========  ======

The drop analysis, the deck and the other sign-off checks were not run on
this layout, which eco-2 replaced.

Fault found
-----------

The signatures treated an inverter pair as logic and told apart the pins
of an AND or AO cell, while the router had rebuilt parts of the reset
and output logic with inverter pairs and swapped pins. Those cones did not
match, so the ECO copied a reset select and two output handshake gates
with inputs straight on the ``rst_n``, ``test_mode`` and ``out_ready``
ports. The timing model then changed at those ports: ``rst_n`` needs
30.6 ps more setup at SS, and the hold of ``out_ready`` fell by 36.8 ps.
Function and sign-off timing were correct, but a top would have had to
take the new models for ports whose logic the change did not touch.

Fix
---

Commit ff8851d passes inverter pairs through and sorts the alike pins of
AND, OR, XOR, MAJ, AO, OA, AOI and OAI cells. The cone then reuses the
rebuilt logic. The following run is eco-2.

Checks of the ECO seen failing
------------------------------

``make eco`` stops when ``signoff/duplicate_removal_eco.frozen.toml`` does
not list the removed cells: it failed so after the fix, until ``make
eco-frozen`` wrote the new list. ``make eco-equivalence`` proved the
patched netlist equal to the patched RTL in 37 s, and with release 1.0's
RTL as the reference it ended with status 2, no answer, after 502 s,
which fails the target.

The router's lines of the ECO stages are in tools/logs/eco-1.txt.
