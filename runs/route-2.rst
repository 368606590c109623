Run route-2: first layout to GDS with timing per corner
=======================================================

What was run
------------

``make route`` at commit d0941a7, from the placed design of place-4
(netlist of commit c5c3669), in ``build/flow_route``: the clock tree of
cts-2 with repair at SS and FF, global route with repair, detailed
route, fill cells, the final report with the extracted parasitics read
for each corner, the reserved-track check and the GDS. The whole chain
takes about two minutes on 8 threads. Sign-off on this layout is in
signoff-1.

Key report lines
----------------

::

    [INFO RSZ-0032] Inserted 2181 hold buffers.
    worst slack max 24.73
    [INFO DRT-0199]   Number of violations = 0.
    check_reserved: 886 of 2658 M7 tracks reserved, 0 signal and 0 supply shapes on them
    Design area 19911 um^2 56% utilization.

The clock tree reached the registers between 300.4 and 328.3 ps, with
27.9 ps of skew, and global routing left 228 tracks of overflow on 215
gcell edges with its tightest gcell at 105% (tools/logs/route-2.txt).

Diagnosis
---------

Global routing ends over the adjusted capacity on 215 gcell edges, and
every edge keeps raw tracks free. Nearly all of it is on M6, the only
horizontal signal layer over the macros (226 of 265 tracks after the
first pass), and the tightest gcell is the channel mouth that place-4
found. The detailed
router cleared its 7,151 first-pass markers in five passes, so the
overflow was judged harmless and no layer adjustment was changed.

Setup at global route had 25 ps to spare at SS, and the repair there
spent its work on hold: 2,181 more buffers against the 10 ps margin, on
top of the 5,220 of the tree step, most of them on short scan paths and
fit-worker inputs. The routed and extracted design keeps 29 ps of setup
at SS and 3.4 ps of hold at FF in the flow's own timing, so no ECO
followed.

The flow's own drop analysis reads 72% on each rail. It uses the
platform's estimate resistances and the default activity, and is not
the figure of record; sign-off's drop analysis reads 1.4%.

Results
-------

The following table gives the flow's timing after each stage, with
placement, global-route and extracted parasitics in turn.

=============  ============  ==========  ============  ===========
Stage          Setup SS      Hold FF     Hold buffers  Area (um2)
=============  ============  ==========  ============  ===========
Clock tree     +28.5 ps      +10.0 ps    5,220         19,286
Global route   +24.7 ps      +10.0 ps    7,401         19,911
Routed         +29.2 ps      +3.4 ps     7,401         19,911
=============  ============  ==========  ============  ===========

The routed layout is shown below, with its macros, the hatched pin
channels and the clock nets.

.. image:: route-2.png
