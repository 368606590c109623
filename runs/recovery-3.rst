Run recovery-3: the fit-worker advance and the input port buffers
=================================================================

What was run
------------

Three ways of clocking the 1,004 fit-worker registers ahead of the mean,
each measured at FF by the tap search of ``flow/recovery/post_cts.tcl``
before the setup repair, on release 1.5's RTL:

1. One buffer beside the strip's gates, fed from the net of the tree that
   gave the closest advance to 30 ps (layout D of run recovery-2).
2. A trunk of buffers from a net of the tree or from the clock pin to the
   strip, first as signal nets, then as clock nets.
3. The same trunk, with each gate sized to ICGx4 and driving its leaf
   buffers without the level that the tree put between them.

Then the fit-worker data inputs took HB4xp67 as their port buffer in place
of HB1xp67, the cell that port buffering had chosen.

Results
-------

The following table gives the advance of the fit-worker registers over
the mean at FF and SS.

==========================================  ========  ========
Branch                                      FF        SS
==========================================  ========  ========
1, one buffer from a tree net               18.0 ps   41.7 ps
2, trunk from the clock pin, signal nets    -21.3 ps  -25.0 ps
2, trunk from the clock pin, clock nets     12.2 ps   20.0 ps
3, with ICGx4 and one level less            13.0 ps   26.6 ps
==========================================  ========  ========

The single buffer drove 180 um of wire to the far gate, which it reached
124 ps after its input at FF. As signal nets the trunk was priced at the
signal wires' resistance and routed on low layers; as clock nets it was
about 33 ps faster. No branch reached 30 ps: the tree's own path to the
strip is as fast as a branch that carries the same distance, and the
gate, its leaves and the wire are common to both. The advance stays at
about 13 to 14 ps at FF, well inside the K1 bounds below.

With the HB4xp67 port buffers (about 23 ps more at FF, 50 ps more at SS)
the port-input hold cells fell from 1,924 to 794 at the same advance, and
to 8 once the SLVT bar of run recovery-4 had left the data paths slower.
The fit-worker data inputs keep their setup: 150 ps or more at SS (run
recovery-6).

Runs that were discarded
------------------------

Five layouts of this study (run numbers 6 to 10 of the work folder) ran
while a stopped run's router process was still writing the same folder.
Their logs mixed two runs and their figures are not used here. Later runs
were started only once no router process of the folder was left.

Not run
-------

No branch was signed off. The advance was measured on placement estimates.
