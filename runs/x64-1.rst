Run x64-1: release 1.6 placed, and one SRAM tap a bank
======================================================

What was run
------------

``make x64`` on the first form of release 1.6's flow: release 1.5's flow
as it stands, with sixteen 256x64 macros in release 1.5's columns, four
spare groups a channel and one SRAM clock tap a bank, as in release 1.5,
now driving the clock pins of four macros. The layout took 5 minutes.
The placed design was judged first against release 1.5's by
``flow/sram_paths.tcl`` (worst setup from each macro's read data at SS,
placement parasitics, ideal clocks) and by the trial global route of the
placement step.

Placement against release 1.5
-----------------------------

The following table gives the figures of the placed design.

================================  ==================  ==================
Figure                            Release 1.5         Release 1.6
================================  ==================  ==================
Worst read path from a macro      +81.1 ps            +73.6 ps (bank 1,
                                                      high column, inner)
Worst read path, outer macros     n/a                 +79.4 ps
Trial global-route overflow       72 tracks           84 tracks
Tightest area                     (9.1, 92.3) um,     (39.9, 130.0) um,
                                  104%                110%
================================  ==================  ==================

The read paths lost 7.5 ps, close to the 6 ps that the 42 um of wire to
the outer macros was expected to cost. The tightest area lies at the mouth
of bank 0's channel at the band, as the 278 signal pins a side predicted.
Neither was a reason to change the floorplan, so the run went on to
routing.

The SRAM clock
--------------

One tap a bank drove four clock pins, two at the joint of each stack and
two at its outer end, 42 um apart. Legalization put the tap beside the
outer pins, and the net reached the inner ones 57 ps later at SS
(205.5 against 262.1 ps). The tap search then missed its target by 22 to
35 ps, and after setup repair the advance over the bank's registers
ranged from -36.3 to +50.6 ps at FF across the macros of one bank. Hold
repair inserted 1,725 cells at global route, and the flow read setup
+39.1 ps at SS and hold +7.6 ps at FF. The run was not signed off.

Overflow after repair was 77 tracks, within release 1.3's 97.
