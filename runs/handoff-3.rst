Run handoff-3: views of release 1.0 and release 1.1
===================================================

What was run
------------

``make handoff`` in the working tree at commit ff8851d, right after run
eco-2 had given SIGNOFF PASS on the release 1.1 layout that it reads. The
target now writes the views of both releases, release 1.0's into
``build/handoff`` and release 1.1's into ``build/handoff_eco``, then
compares the two abstracts layer by layer and the two sets of timing
models at the arcs that it samples. It took 2 minutes 54 seconds at 4
threads. Release 1.0's views have the sizes and read-back lines of
handoff-2.

Key report lines of release 1.1
-------------------------------

::

    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    handoff: abstract M7 obstruction in 886 strips beside 886 reserved tracks of 2658, all 36004 M7 shapes of the block within them
    handoff: sdc gives the project's slack at all 31962 setup and hold endpoints (SS)
    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 64056 obstructions, 886 on M7
    handoff: lib SS 1411 pins, 2749 arcs; clk to out_data[0] 505.98/532.23 ... out_valid 527.3/605.25 ps
    handoff: model SS 220 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model FF 232 arcs held against the block, largest difference -0.93 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model TT 228 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps
    compare_abstracts: outline, supply pins and signal pins the same
    compare_abstracts: M7 obstruction the same (886 shapes)
    compare_models: SS 232 sampled values in both models, 98 changed by 0.05 ps or more, largest +61.79 ps (out_ready setup fall at 20/20), 0 in one model only

Views of release 1.1
--------------------

The following table gives the views in ``build/handoff_eco``.

=================================  ============  ===========================
File                               Size (bytes)  Content
=================================  ============  ===========================
``duplicate_removal.gds``          102,348,346   layout
``duplicate_removal.lef``          2,864,830     abstract, reserved tracks
                                                 open
``duplicate_removal.v``            11,060,946    netlist without fill, tap
                                                 and decap cells
``duplicate_removal.sdc``          8,779         func-mode constraints
``duplicate_removal_SS.lib``       3,616,531     timing model, SS
``duplicate_removal_TT.lib``       3,645,584     timing model, TT
``duplicate_removal_FF.lib``       3,682,131     timing model, FF
``duplicate_removal_SS.spef``      99,090,066    parasitics, SS
``duplicate_removal_TT.spef``      99,090,069    parasitics, TT
``duplicate_removal_FF.spef``      99,090,072    parasitics, FF
=================================  ============  ===========================

Abstracts
---------

With pins and outline frozen, the abstracts differ only where the ECO's
cells and wires lie. The following table gives the obstruction shapes
that only one of them has.

================================  ===========  ===========
Layers                            Only 1.0     Only 1.1
================================  ===========  ===========
Pins, outline, supply pins        none         none
M1, M2, M7, M8, M9                none         none
M3                                340          276
M4                                189          155
M5                                253          249
M6                                176          186
Threshold implants (six layers)   85 to 239    285 to 438
================================  ===========  ===========

The abstract writer merges each layer's shapes below M7, so new wires
and cells move those shapes. The reserved M7 tracks stay open and the
M7 strips are the same.

Constraints
-----------

The constraints differ only in the two registers that the port budgets
count from, which the project's SDC chooses as those nearest the mean
clock arrival at SS. The ECO left the tree's cells in place but moved
some leaf wires and loads, which shifted arrivals by fractions of a
picosecond, and another register is now the nearest: ``u_dedup_control.best_distance[5]``
for ``clk`` and ``u_csr_bridge.csr_rdata[4]`` for ``reg_clk``.

Timing models
-------------

The largest changes from release 1.0's models, over the sampled arcs, lie
at ``out_ready``: its setup grows by 61.8 ps at SS, 47.6 ps at TT and
45.2 ps at FF, and its hold falls by 50.2, 37.9 and 30.5 ps, because the
counters' new cone hangs on the output handshake (doc/integration.rst,
section 12). Every other sampled arc changes by 5.8 ps or less.
