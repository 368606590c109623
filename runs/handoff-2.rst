Run handoff-2: hand-off views of the signed-off layout
======================================================

What was run
------------

``make handoff`` in the fresh clone of commit 2088e07, right after run
signoff-5 had given SIGNOFF PASS on the layout that it reads. The target
took 1 minute 9 seconds at 4 threads. The scripts are those of handoff-1.

Key report lines
----------------

::

    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    handoff: abstract M7 obstruction in 886 strips beside 886 reserved tracks of 2658, all 35704 M7 shapes of the block within them
    handoff: sdc 47 constraints written from duplicate_removal.sdc in mode func
    handoff: sdc names ports, clocks and 2 leaf pins, sources nothing, 10 exceptions each with a reason
    handoff: sdc gives the project's slack at all 31962 setup and hold endpoints (SS)
    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 62929 obstructions, 886 on M7
    handoff: lib SS 1411 pins, 2749 arcs; clk to out_data[0] 505.94/532.19 ... ps
    handoff: lib FF 1411 pins, 2749 arcs; clk to out_data[0] 267.26/280.08 ... ps
    handoff: lib TT 1411 pins, 2749 arcs; clk to out_data[0] 353.19/370.85 ... ps
    handoff: model SS 220 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model FF 232 arcs held against the block, largest difference -0.93 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model TT 228 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps

Views
-----

The following table gives the views in ``build/handoff/`` of the clone.

=================================  ============  ===========================
File                               Size (bytes)  Content
=================================  ============  ===========================
``duplicate_removal.gds``          101,785,456   layout
``duplicate_removal.lef``          2,817,789     abstract, reserved tracks
                                                 open
``duplicate_removal.v``            11,055,656    netlist without fill, tap
                                                 and decap cells
``duplicate_removal.sdc``          8,671         func-mode constraints
``duplicate_removal_SS.lib``       3,616,002     timing model, SS
``duplicate_removal_TT.lib``       3,645,960     timing model, TT
``duplicate_removal_FF.lib``       3,683,444     timing model, FF
``duplicate_removal_SS.spef``      98,502,872    parasitics, SS
``duplicate_removal_TT.spef``      98,502,875    parasitics, TT
``duplicate_removal_FF.spef``      98,502,878    parasitics, FF
=================================  ============  ===========================

Results
-------

The following table compares the read-back figures with those of
handoff-1.

====================================  ==================  ==================
Figure                                handoff-1           handoff-2
====================================  ==================  ==================
Reserved M7 tracks open               886 of 886          886 of 886
Model against block, largest          1.00 / 0.92 /       0.92 / 0.93 /
(SS / FF / TT)                        0.91 ps             0.92 ps
Clock to ``out_data[0]``, late,       521 / 281 /         532 / 280 /
SS / FF / TT                          367 ps              371 ps
Hand-off SDC endpoints matched        31,962              31,962
====================================  ==================  ==================

Not checked
-----------

There is no shift-mode model or constraints file. The model comparison
samples three ports of each group at two table points and leaves out
clock-tree path and pulse-width arcs. The GDS is the router's and was not
compared with the DEF here (sign-off's routing and LVS checks read it in
signoff-5). No top-level route has read the abstract.
