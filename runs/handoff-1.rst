Run handoff-1: hand-off views with the reserved tracks open
===========================================================

What was run
------------

``make handoff`` at commit 5b095ee, on the routed layout that the route
folder held at the time. That layout came from a layout run of the working
tree after commit 06ecf89 and replaced the layout of signoff-4; it has no
record of its own yet, so the figures below are renewed when the closing
run's layout is handed off. The layout was marked up to date (``make -o``
on its GDS), so that the target read it as it stood. The target took
1 minute 41 seconds at 4 threads.

Three faults of the earlier views were mended:

- The abstract obstructed all of M7, the reserved tracks included, so a
  top could not route its sector links over the block without ignoring
  the block's obstruction.
- The constraints came from ``write_sdc``. They listed each register of
  ``all_registers`` by name (3.4 MB), and no exception kept its reason.
- Nothing held the timing models against the block.

Fix
---

The abstract writer's M7 obstruction is replaced by one strip over each
pair of tracks between two reserved ones, from the south edge to the
north edge, built from the layout's track grid. The view step fails if
any M7 shape of the block (wire, via, supply or pin) lies outside the
strips. The strips carry ``DESIGNRULEWIDTH`` of the minimum width, so a
link on a reserved track needs only the minimum spacing to them.
``scripts/check_abstract.py`` then reads the abstract back against the
layout's DEF and tech LEF. It checks the outline, every signal pin's
shapes, direction and layer (M4, M5 or M6), both supply pins' M8 and M9
shapes, that every line except the M7 obstruction is as the writer gave
it, and that each reserved track is free of obstruction within the
minimum spacing of its wire from edge to edge while every other M7 track
is covered over the whole height.

The constraints are written by ``flow/handoff_sdc.tcl``. It runs the
project's file in func mode in an interpreter of its own and writes each
constraint under the comments above it in the project's file, with the
queries (``all_registers -clock reg_clk``) kept as queries and the
``at_mean_arrival`` reference pins resolved at the slow corner. The read-back
step fails on a ``source``, an exception without a comment above it, a
query other than ports, clocks, leaf pins or library cells, a pin that is
hierarchical or not found, and on any endpoint slack that differs from
the project's file at SS.

``scripts/compare_timing_model.tcl`` holds each corner's model against the
block in a session of its own (see below).

The views were written from a copy of the layout. A first trial read the
layout once for each session while a layout run replaced it. Its FF model
then failed the comparison in 222 of 232 rows, with differences up to
89 ps, because the SPEF and the netlist no longer matched. Since that
trial, every session reads one copy, taken at the start of the target.

Key report lines
----------------

::

    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    handoff: abstract M7 obstruction in 886 strips beside 886 reserved tracks of 2658, all 33601 M7 shapes of the block within them
    handoff: sdc 47 constraints written from duplicate_removal.sdc in mode func
    handoff: sdc names ports, clocks and 2 leaf pins, sources nothing, 10 exceptions each with a reason
    handoff: sdc gives the project's slack at all 31962 setup and hold endpoints (SS)
    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 63383 obstructions, 886 on M7
    handoff: lib SS 1411 pins, 2749 arcs; clk to out_data[0] 497.34/520.96 out_data[128] 498.95/522.73 out_data[255] 508.7/525.73 out_valid 522.5/609.61 ps
    handoff: lib FF 1411 pins, 2749 arcs; clk to out_data[0] 268.89/281.1 out_data[128] 262.1/273.54 out_data[255] 270.49/280.19 out_valid 302.54/337.96 ps
    handoff: lib TT 1411 pins, 2749 arcs; clk to out_data[0] 350.87/367.06 out_data[128] 347.38/363.13 out_data[255] 356.63/368.91 out_valid 381.85/434.76 ps
    handoff: model SS 221 arcs held against the block, largest difference +1.00 ps (fw2_ready late fall), bound 2.0 ps
    handoff: model FF 232 arcs held against the block, largest difference -0.92 ps (fw0_valid setup rise), bound 2.0 ps
    handoff: model TT 232 arcs held against the block, largest difference -0.91 ps (fw0_valid setup rise), bound 2.0 ps

The views are listed in the following table.

==============================  ============  ==========================================
View                            Size (bytes)  Content
==============================  ============  ==========================================
``duplicate_removal.gds``       100,465,036   copy of the router's final GDS
``duplicate_removal.lef``       2,837,295     abstract, 886 M7 strips
``duplicate_removal.v``         11,069,877    netlist without fill, decap and tap cells
``duplicate_removal.sdc``       8,619         func-mode constraints, 104 lines
``duplicate_removal_SS.spef``   99,380,627    parasitics
``duplicate_removal_FF.spef``   99,380,626
``duplicate_removal_TT.spef``   99,380,631
``duplicate_removal_SS.lib``    3,621,699     timing model
``duplicate_removal_FF.lib``    3,672,921
``duplicate_removal_TT.lib``    3,654,696
==============================  ============  ==========================================

Results
-------

The following table compares the views before and after the fix. The
abstract before it is the writer's own output on the same layout, which
the target keeps in its work folder, and the constraints before it are
those that ``write_sdc`` gave for signoff-4.

========================================  =====================  ==================
Figure                                    Before                 After
========================================  =====================  ==================
M7 obstruction shapes                     11, merged             886 strips
Reserved M7 tracks open, edge to edge     0 of 886               886 of 886
Other M7 tracks obstructed                1,770 of 1,772         1,772 of 1,772
Constraints file                          3.4 MB                 8.6 KB
Exceptions with a written reason          0 of 9                 10 of 10
Endpoint slacks as the project's file     not checked            31,962 of 31,962
Model rows held against the block         none                   685 at 3 corners
========================================  =====================  ==================

The checks were seen to fail on bad input. ``check_abstract.py`` on the
writer's merged abstract of this layout::

    FAIL  0 of 886 reserved M7 tracks open from edge to edge, obstructed at x = [0.016, 0.208, 0.4, 0.592, 0.784] um
    FAIL  1770 of 1772 other M7 tracks obstructed from edge to edge, open at x = [170.0, 170.064] um

The constraints check on the ``write_sdc`` output of signoff-4 found
43,747 faults, among them every exception, none with a reason, and each
register named by ``get_cells``. A copy of the new file was given a
``source`` line, a module pin (``u_output_drain/head_gate/CLK``) and a
``get_cells`` query, and lost one reason. The check failed on all four,
with six faults, since reading the file also stopped at the ``source``
line and at the missing pin.
The comparison of the TT model against the block at SS failed in 230 of
232 rows, with differences up to 222 ps.

Timing model against the block
------------------------------

At each corner the comparison takes three ports of every port group
(``fw*_valid``, ``fw*_data``, ``fw*_ready``, ``out_ready``, ``out_valid``,
``out_data``, the register port's inputs and outputs, the resets, the test
controls, ``scan_in`` and ``scan_out``) and reads each of their arcs at two
points of its table. These are the first point, and the point nearest a
slew of 20 ps and a load of 10 fF. The block is then timed with the same
clock slew, input slew or load, with no clock uncertainty, which the
model leaves to the top. The following table gives the largest difference
of each kind of arc (model less block).

======  =====================  =====================  =====================
Corner  Setup (ps)             Hold (ps)              Clock to output (ps)
======  =====================  =====================  =====================
SS      0.90 in 60 rows        0.00 in 60 rows        1.00 in 101 rows
FF      0.92 in 60 rows        0.00 in 60 rows        0.61 in 112 rows
TT      0.91 in 60 rows        0.00 in 60 rows        0.56 in 112 rows
======  =====================  =====================  =====================

At the first table point, setup and hold agreed within 0.04 ps. The
larger setup differences come with a clock slew of 20 ps, where the
model's fit is off for a few checks. On the layout of signoff-4, which the first
trials read, the largest difference was 1.84 ps, on the clock-gating
check behind ``rst_n`` at a clock slew of 20 ps. The bound of 2 ps is a
quarter of the hold uncertainty of 8 ps, so that an error within it
cannot use up the top's hold margin.

The comparison showed how the model is to be read:

- Setup and hold include the block's 5% derates and its 10% on the SRAM.
- Clock-to-output arcs are nominal. The top must derate them as its own
  cells, and then they match the block's derated arrival.
- The load index of a clock-to-output table is the whole net. Its first
  value is the pin's own capacitance, which is the block's share of the
  net, so the top's load is added to it.
- The writer drops exceptions with ``-to``. The reset inputs therefore get
  setup arcs against ``clk`` and ``reg_clk`` that the block bounds by its
  ``set_max_delay`` of 1,176 ps instead (12 rows a corner, listed as model
  only). ``scan_out`` gets clock-to-output arcs, which match the block
  once its false path is taken back. ``scan_in``, ``scan_en`` and
  ``test_mode`` have no arc and no check in either.

Not checked
-----------

The GDS is a copy and was not compared with the DEF. The three SPEF files
come from the one model of the extraction rules. Only func mode has a
model and constraints, and the shift mode's scan timing is not handed
off. The comparison covers three ports of each group, not every port, and
leaves out the model's clock tree path and pulse width arcs.
