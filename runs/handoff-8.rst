Run handoff-8: the database behind release 1.4's views
======================================================

What was run
------------

Run handoff-7 wrote release 1.4's views from a database read back from
its DEF and found that release 1.3's database, read back the same way,
moved release 1.3's SS models by up to 14.8 ps against its own views. This
run looked for the cause and timed both kinds of database against
sign-off's own timing of the same layouts, in the sign-off runs of run
release-5 (release 1.3 and 1.4, whose DEF files have the md5 of the
layouts here). Parasitics of each database were extracted as
``flow/handoff.tcl`` extracts them, and compared net by net with
sign-off's SPEF by ``scripts/compare_parasitics.py``. Timing was read in
the open timer on sign-off's database and libraries at SS in func mode,
with each SPEF in turn. With sign-off's own SPEF that timer gives
sign-off's setup slack exactly (42.3 ps on clk).

Cause
-----

Both databases hold the same wires, vias, widths and non-default rules
(66,480 nets, 22 on the tree's rule, 529 clock nets). The read-back lacks
the layers' resistance, which the flow's stages set from the platform
(``setRC.tcl``, and ``flow/final_rc.tcl`` for M8 and M9) and which the LEF
does not give. Extraction then guesses the via resistance from the cut
shapes, with a warning, about 1.63 times the platform's on average. With the
via values set on the read-back database every net's R and C equals that
of the flow's database.

Comparison with sign-off
------------------------

The following table gives release 1.3's extracted parasitics against
sign-off's at SS, in percent (total, median, worst).

==============  ====  =======================  =======================
Nets            Kind  Flow's database          Read back from DEF
==============  ====  =======================  =======================
clock (529)     R     -1.9 / -2.0 / -3.5       +28.9 / +31.6 / +56.3
clock           C     +10.0 / +15.9 / +61.5    the same
data (65,845)   R     -1.6 / -1.8 / -8.4       +25.6 / +33.7 / +57.6
data            C     +8.2 / +14.2 / +201      the same
==============  ====  =======================  =======================

The following table gives timing with each SPEF less timing with
sign-off's, in ps (median and worst).

===================================  ==============  ==============
Figure                               Flow's          Read back
===================================  ==============  ==============
clk arrival at 7,197 sinks, late     +4.3 / +6.5     +10.6 / +13.6
clk arrival, early                   +4.0 / +6.0     +9.1 / +11.6
output clock-to-out, late rise       +4.8 / +16.8    +10.0 / +25.5
input setup slack                    -1.9 / -11.6    -0.8 / -12.4
setup slack at clk endpoints         -3.8 / -33.1    -4.3 / -40.0
hold slack at clk endpoints          +2.3 / +26.3    +2.1 / +28.4
===================================  ==============  ==============

Release 1.4 gives the same figures against its own sign-off SPEF.

Decision and change
-------------------

The flow's kind of database agrees with sign-off's resistance within 2%
and halves the timing error, so release 1.4's views are written from it.
``flow/handoff.tcl`` now sets the platform's layer and via resistance in
every session after reading the database, as every stage of the flow does,
and stops if a routing layer up to M7 or a via below it has none. ``make
handoff`` also holds every net of release 1.4 that the fix left alone to
release 1.3's parasitics (median change at most 0.1%). Release 1.4's DEF,
GDS, database and netlist keep their md5, and release 1.3's views rebuilt
with the new script are byte for byte those of run handoff-6.

After the change release 1.4's models differ from release 1.3's by at most
2.64 ps (``out_data[108]``), its clock tree path is 339.1 ps against
339.0 ps (345.9 ps in run handoff-7), and every model is within 1.01 ps of
the block in func mode and 1.62 ps in shift mode.

Open
----

Neither database agrees within 2 ps. The extractor gives about 8% more
capacitance than sign-off's in total, with either database, and no option
of the extraction changed that. Early outputs therefore read up to 14 ps
late in the views (``out_data[108]`` by 10.6 ps) and input hold slack about
2.6 ps high, on the optimistic side for hold at the top, in every
release's views alike. FF, TT and shift mode were not compared in the open
timer; only SS in func mode was.
