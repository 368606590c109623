Integration note: duplicate_removal
===================================

The ``duplicate_removal`` block is the duplicate-removal stage of one phi
sector, hardened in ASAP7 for 850 MHz. The top level places nine of them,
feeds each from four fit workers on its west edge, takes its output to the
track output formatter on its east edge, and reaches its registers from
the north. The top supplies the block on M9 and routes its sector-to-sector
links across the block on reserved M7 tracks. Function, ports and modes are
in the block specification, which the sections below name where detail
lives. Figures that come from a layout name the run that gave them.

1. Outline and placement
------------------------

The block is a rectangle of 170.100 um by 219.780 um, with its origin at
the lower-left corner. The abstract gives the same ``SIZE`` and places its
``FOREIGN`` origin at 0 0.

The reserved M7 tracks (section 4) and the M9 supply straps (section 3)
run north to south. The following table gives the orientations that the
top may use.

=============  ===============================================================
Orientation    Use
=============  ===============================================================
N              Allowed.
FS             Allowed. The north and south pins trade edges, and the reserved
               tracks and M9 straps keep their x positions.
FN, S          Only where the top's reserved tracks and M9 straps follow the
               mirrored positions, x = X + 170.084 - 0.192 k for the reserved
               tracks (X is the x of the placed origin).
E, W, FE, FW   Not allowed, because the reserved tracks and the M9 straps
               would run east to west.
=============  ===============================================================

In N and FS the block's reserved tracks lie at x = X + 0.016 + 0.192 k.
The top must place the block at an X that puts them on its own reserved
tracks.

2. Pins
-------

The signal pins sit on the edges that the data flow gives them: the
fit-worker ports on the west, the output port on the east, the register
port on the north, and clock, reset, test controls and scan on the south.
Each pin is one shape at the edge, 0.084 by 0.024 um on M4, 0.070 by
0.032 um on M6 and 0.024 by 0.084 um on M5. The following table lists
the pins by edge and layer, generated from the abstract of run handoff-2.

.. include:: pin_table.rst

The data bits of a bus alternate between M4 and M6 along the west and
east edges. Pin order and the port list are in the block specification,
section 2 (Ports) and section 11.3 (Pins and routing layers).

3. Supplies
-----------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on
full-length straps of 1.6 um: vertical on M9 and horizontal on M8, at a
pitch of 11.2 um in both directions. ``VSS`` straps start at 3.36 um and
``VDD`` straps at 8.96 um from the origin. The M9 pin shapes reach the north
and south edges, and the M8 shapes the east and west edges.

The top connects to the block on M9. Its own M9 straps over the block
either run on the block's pitch and offsets, so that they coincide with the
pin straps, or stop at the north and south edges on the block's straps. The
block has no supply pin below M8, and the top needs no grid of its own over
the block below M9.

4. Reserved M7 tracks
---------------------

Every third vertical M7 track over the whole block is left to the top's
sector links. The following table gives their positions in block
coordinates.

==========================  ==========================================
Property                    Value
==========================  ==========================================
First reserved track        x = 0.016 um
Pitch                       0.192 um (three M7 tracks of 0.064 um)
Count                       886 of the block's 2,658 M7 tracks
Wire width                  0.032 um
Extent                      full height, y = 0 to 219.780 um
==========================  ==========================================

The block has no wire or via on these tracks, which the layout flow checks
on every final database. The abstract leaves them open. Its M7
obstruction is one strip over each pair of tracks between two reserved
ones, from x = 0.064 + 0.192 k to 0.160 + 0.192 k um over the full height,
and the last strip reaches the east edge. The strips carry a
``DESIGNRULEWIDTH`` of 0.032 um, as the single wires under them have, so a
link of minimum width on a reserved track needs only the minimum spacing
of 0.032 um to them. ``make handoff`` reads the abstract back and fails
unless every reserved track is free of obstruction from edge to edge and
every other M7 track is covered. M1 to M6 are obstructed as the abstract
writer merges them, and M8 and M9 hold the supply pins.

5. Clocks and resets
--------------------

The block has two clocks, asynchronous to each other, and two active-low
asynchronous resets, as the following table shows.

=============  ========================  =========================
Port           Functional                Note
=============  ========================  =========================
``clk``        1.176 ns (850 MHz)        10 ns in shift mode
``reg_clk``    10 ns                     register port
``rst_n``      asynchronous, active low  held low at least 64 ns
``reg_rst_n``  asynchronous, active low  held low at least 64 ns
=============  ========================  =========================

Each reset enters its domain through a synchronizer, so the top may drive
it at any phase but must hold it low for at least 64 ns. The sequence is in
the block specification, section 8.2 (Resets), and the modes in section
8.4 (Modes). ``scan_en`` and ``test_mode`` are held low in functional mode.

The clock insertion delay of each corner stands in the Liberty models as
the clock tree path of ``clk`` and ``reg_clk``. The top balances its own
registers against those values. The following table gives the mean clock
arrival at the block's registers in the layout of run signoff-5.

=======  ===========  ===============
Corner   ``clk``      ``reg_clk``
=======  ===========  ===============
SS       311 ps       89 ps
TT       226 ps       63 ps
FF       178 ps       47 ps
=======  ===========  ===============

The skew of ``clk`` at the registers is 36 ps, and at the port registers
15 ps (run signoff-5).

6. Test
-------

The block has full scan. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
both clocks run at 10 ns, the reset inputs reach the logic directly, and
every flip-flop but the 16 synchronizer stages shifts. ``scan_en`` is also
the test enable of every clock gate. The following table gives the 16
chains of run signoff-5, from ``scan_in[N]`` to ``scan_out[N]``, as the
project's chain trace read them from the final layout.

=========  ===========  ==================  ==================
Chain      Clock        Flip-flops          Polarity
=========  ===========  ==================  ==================
0, 7       ``clk``      478 each            non-inverting
1 to 6,    ``clk``      479 each            inverting
8 to 14
15         ``reg_clk``  83                  inverting
=========  ===========  ==================  ==================

Each scan flip-flop drives the next from its inverting output, so a chain
of odd length inverts. The chains are ordered by the clock tree's leaves, so
their order in the netlist changes with each layout. The project's shift
simulation flushes every chain of the final netlist (own checks of run
signoff-5). No ATPG patterns are delivered.

7. Port budgets
----------------

The port budgets count from the mean clock arrival at the block's
registers, and the top's paths to and from the block must fit in the rest of
the period. The budgets are given in the following table.

=======================================  ============  ==========
Ports                                    Clock         Budget
=======================================  ============  ==========
``fwN_valid``, ``fwN_data``,             ``clk``       470 ps
``fwN_ready``
``out_valid``, ``out_data``,             ``clk``       590 ps
``out_ready``
``csr_*``                                ``reg_clk``   4 ns
``scan_in``, ``scan_out``                shift clock   4 ns
=======================================  ============  ==========

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input, a load of
4 fF on each output, and 10 fF on ``out_valid`` and ``out_data``. The block
specification, section 2 (Ports), gives them per port.

8. Views
--------

``make handoff`` writes the views from a copy of the routed layout into
``build/handoff/``. It rebuilds the layout first if any of its inputs
changed. The views are listed in the following table.

=====================================  =============================================
File                                   Content
=====================================  =============================================
``duplicate_removal.gds``              Layout, a copy of the router's final GDS
``duplicate_removal.lef``              Abstract: outline, pins, supply pins and
                                       obstructions, with the reserved tracks open
``duplicate_removal.v``                Final netlist, without fill, decap and tap
                                       cells
``duplicate_removal_SS.spef``          Extracted parasitics, one file per corner
``duplicate_removal_FF.spef``
``duplicate_removal_TT.spef``
``duplicate_removal_SS.lib``           Functional-mode timing model, one file per
``duplicate_removal_FF.lib``           corner
``duplicate_removal_TT.lib``
``duplicate_removal_shift_SS.lib``     Shift-mode timing model, one file per
``duplicate_removal_shift_FF.lib``     corner
``duplicate_removal_shift_TT.lib``
``duplicate_removal.sdc``              Functional-mode constraints of the block
=====================================  =============================================

The top times scan shift through the block with the shift-mode models,
which hold ``scan_en`` and ``test_mode`` high and run ``clk`` and
``reg_clk`` at 10 ns, and functional operation with the others.

The extraction rules hold one model, so the three SPEF files carry the same
parasitics. They differ only in the corner named when they were written.

8.1 Constraints
^^^^^^^^^^^^^^^

The constraints file is the project's SDC resolved for functional mode.
Each constraint stands under the comments that explain it in the project's
file, so every exception keeps its reason. It names ports, clocks, library
cells and the two register clock pins that the port budgets count from
(the registers nearest the mean clock arrival at SS), and it sources
nothing. Register sets stay queries, such as ``all_registers -clock
reg_clk``. ``make handoff`` checks these rules, and that the file gives
every endpoint the same slack as the project's constraints. The file
serves block-level and flat runs. A top that times the block through its
Liberty model does not read it.

8.2 Timing models
^^^^^^^^^^^^^^^^^

Each timing model is written in a session that loads only its own corner
and that corner's parasitics, so each corner keeps its own clock-to-output.
The models come from the project's constraints in their own mode without
the ``set_driving_cell`` lines, because the model writer would otherwise add
the clock port's driving cell to every arc. The top reads the
functional-mode models as follows:

- Setup and hold arcs include the block's derate of 5% on every cell and
  wire, and leave out the clock uncertainty, which the top applies.
- Clock-to-output arcs are nominal. The top must derate them as its own
  cells (5%), which gives the block's own arrival.
- The load index of a clock-to-output table is the whole net on the port.
  Its first value is the pin's ``capacitance``, which is the block's share,
  and the top's load adds to it.
- The reset inputs have setup arcs against ``clk`` and ``reg_clk``, since
  the writer drops the block's ``set_max_delay`` on them. The block bounds
  them by 1,176 ps from the port, ignoring clock latency, and the top
  should time them as asynchronous inputs in the same way.
- ``scan_in``, ``scan_en`` and ``test_mode`` have no arc. ``scan_out`` has
  clock-to-output arcs that the functional-mode constraints leave untimed.

The shift-mode models differ from them in the following points:

- ``scan_en`` and ``test_mode`` have no arc, because the constraints hold
  them high.
- ``scan_in`` has setup and hold arcs and ``scan_out`` clock-to-output
  arcs, against ``reg_clk`` for chain 15 and ``clk`` for the others.
- The reset inputs have setup and hold arcs, since shift mode bounds them
  by the 4 ns port budget and not by ``set_max_delay``.
- Through the test-mode bypass, ``rst_n`` reaches ``fw0_ready`` to
  ``fw3_ready``, ``out_valid`` and ``csr_ack``, and ``reg_rst_n`` reaches
  ``csr_ack``. These paths are combinational arcs, nominal and with the
  same load index as the clock-to-output arcs.

``make handoff`` holds each model against the block at the same corner
and in the same mode, with the same clock slew, input slew and load as
the table point read, and fails on a difference over 2 ps. A
combinational arc is held against the block's path from its input to its
output, with the input's slew in place of the clock slew. The following
table gives the largest difference, model less block, over three ports
of every port group at two table points in run handoff-4, in ps. Both
releases gave the same figures within 0.01 ps.

=================================  =======  =======  =======
Models and arc                     SS       TT       FF
=================================  =======  =======  =======
Functional, ``fw0_valid`` setup    -0.92    -0.92    -0.93
Shift, ``rst_n`` falling setup     +14.47   +9.98    +8.08
against ``clk``
Shift, every other arc, at most    1.59     1.61     1.63
=================================  =======  =======  =======

The functional-mode models stand for the block at their own corners
within these differences. The shift-mode models ask more setup of a
falling ``rst_n`` than the block needs, at the enable of the clock gate
``u_output_drain.u_head_gate.u_icg``, by more than the bound. The error
lies on the safe side for setup, so the check lists this arc as safe up
to 16 ps and ``make handoff`` passes (run handoff-5). Every other sampled
shift-mode arc, the combinational arcs among them, stands within 1.63 ps
of the block. The late clock-to-output at the least
slew and load is given in the following table in ps (``out_data[0]`` from
run handoff-2, ``scan_out[0]`` from run handoff-4).

=================================  =======  =======  =======
Models and port                    SS       TT       FF
=================================  =======  =======  =======
Functional, ``out_data[0]``        532      371      280
Shift, ``scan_out[0]``             663      463      352
=================================  =======  =======  =======

9. SRAM clock advance and hold
------------------------------

The clock pins of the eight SRAMs are taken off the ``clk`` tree ahead of
the registers around them, by about 60 ps at SS, so that most of the
macros' 50 ps hold is met without delay cells on their inputs. In the
layout of run signoff-5 the advance is 62 to 70 ps at SS and 26 to 29 ps
at FF for banks 0, 2 and 3, and 38 ps at SS and 16 to 17 ps at FF for
bank 1, whose write data pins carry delay cells.

Hold inside the block is met with 9.4 ps to spare at FF in func mode and
6.8 ps in shift mode (run signoff-5), at least 6 ps as the block keeps for
flat timing at the top, which can read hold inside a block a few
picoseconds worse than the block alone. The top should not skew the
block's ``clk`` later than its own registers without rechecking hold into
the block from the FF model.

10. IR drop
-----------

Sign-off reads a static drop of 0.48% (3.36 mV) in the block (run
signoff-5), with each rail fed at all of its 45 M9 pin shapes as ideal
sources, because no bump positions are given. The drop of the top's grid
up to those shapes adds to it, and the sum must stay within the 3% per
rail that the block specification, section 12 (Clock tree, scan and
power), allows, which leaves the top 2.5% of the supply. The analysis
takes each SRAM at its model's own power with 3.5 mW added, about 6 mW
each, more than the 3.5 mW that the specification names.

11. Estimates
-------------

The SRAM has a typical Liberty view only. It serves every corner with a
derate of 10%, so every SRAM arc in the block's timing is an estimate, as
the block specification, section 9 (Memories), states. No port reaches an
SRAM within one cycle, nor an SRAM a port (checked on the layout of run
handoff-1), so the port arcs of the models hold no SRAM delay, and the
estimate bears on the block's internal paths, which sign-off times. The
SRAM power behind the drop figure, the SRAM model's own power and the
3.5 mW that the configuration adds to it (run signoff-5), is an estimate
too.
The parasitics of all three corners come from the one model of the
extraction rules.

12. Release 1.1
---------------

Release 1.1 lets the event counters of the register port hold at all ones
(block specification, section 13). It is an ECO on release 1.0's routed
layout: the counters' new next-state logic was copied in, the logic that
fed only their old one was removed, and every other cell, the clock tree,
the scan chains, the power grid, the pins and the outline stayed in place
(run eco-2). The following table gives what the top takes over from
release 1.1 and what it keeps from release 1.0.

==========================  =====================================================
View or item                Release 1.1
==========================  =====================================================
Netlist                     Take over: 1,009 cells added and 764 removed, same
                            ports
GDS                         Take over
SPEF, three corners         Take over
Liberty, both modes         Take over: the arcs of ``out_ready`` change (below)
Constraints (SDC)           Take over for block-level and flat runs: the port
                            budgets refer to another register near the mean
                            clock arrival, chosen by the same rule
Abstract (LEF)              Keep or take over: outline, pins, supply pins and
                            the M1, M7, M8 and M9 obstructions are the same
Pin table, section 2        Keep
Floorplan slot, section 1   Keep
Grid connection, section 3  Keep: M8 and M9 and their vias are unchanged
Reserved M7 tracks          Keep: still free of the block's wires
==========================  =====================================================

The abstracts of the two releases differ only in the obstruction shapes
of M3 to M6 and of the threshold implant layers, where the ECO's cells and
wires lie (``make handoff``, ``compare_abstracts`` lines). A top that routes
over the block only on M7 to M9, as section 4 plans, can keep release
1.0's abstract.

The timing models of the two releases were compared at the arcs that
``make handoff`` samples, three ports of each port group at two table
points. Most arcs change by less than 3 ps. The counters' new cone hangs
on the output handshake, so the setup of ``out_ready`` grows and its hold
falls, as the following table gives in ps (release 1.1 less release 1.0,
largest change over the sampled arcs, run handoff-3).

===========================  ======  ======  ======
Arc                          SS      TT      FF
===========================  ======  ======  ======
``out_ready`` setup          +61.8   +47.6   +45.2
``out_ready`` hold           -50.2   -37.9   -30.5
``out_valid`` clock to out   +4.3    +3.3    +2.6
``scan_out`` clock to out    +5.8    +3.3    +2.3
``rst_n`` setup              +3.1    +2.3    +2.0
``csr_ack`` clock to out     +2.6    +1.7    +1.0
other sampled arcs, at most  2.1     1.3     0.8
===========================  ======  ======  ======

The shift-mode models of the two releases differ at the same arcs, and
most at the setup of ``out_ready``, by +61.8 ps at SS, +47.4 ps at TT
and +45.1 ps at FF (run handoff-4).

Read over every port of the models, the largest change outside
``out_ready`` is in the clock-to-output of ``out_data[1]``, +17.3 ps at
SS, +11.1 ps at TT and +7.6 ps at FF (run handoff-5), which the sampled
ports did not show.

The block still meets the port budget of ``out_ready`` (590 ps at SS)
with the slack that sign-off reports, and each release 1.1 model stays
as close to its block as in release 1.0.

13. Release 1.2
---------------

Release 1.2 is the 900 MHz grade of release 1.1. It has release 1.1's
function, saturating counters included, and was laid out anew from
release 1.1's RTL at a core clock of 1,111 ps in release 1.0's slot
(block specification, section 14). The sectors that run the core clock at
900 MHz take release 1.2, and the others keep release 1.1. The register
clock and scan shift stay at 10 ns. ``make handoff`` writes its views into
``build/handoff_900/`` with the same read-back and model checks as those
of the other releases. The following table gives what the top takes over
from release 1.2 and what it keeps.

==========================  =====================================================
View or item                Release 1.2
==========================  =====================================================
Floorplan slot, section 1   Keep
Pin table, section 2        Keep: the same pins, layers and positions
Grid connection, section 3  Keep: the same M8 and M9 straps and supply pins
Reserved M7 tracks          Keep: free of the block's wires, open in the abstract
Abstract (LEF)              Keep release 1.0's or take over: outline, pins, supply
                            pins and the M1, M7, M8 and M9 obstructions are the
                            same
Netlist                     Take over: cells, placement, clock tree and scan
                            chains of its own, same ports
GDS                         Take over
SPEF, three corners         Take over
Liberty, both modes         Take over: the arcs change at every port (below)
Constraints (SDC)           Take over: the core clock at 1,111 ps, and with it
                            the func-mode scan budgets (444 ps) and the reset
                            and crossing bounds (1,111 ps). Other reference
                            registers, chosen by the same rule
Core clock at the top       1,111 ps for the block's ``clk`` in these sectors
==========================  =====================================================

The abstracts of releases 1.0 and 1.2 differ only in the obstruction
shapes of M2 to M6 and of the threshold implant layers, where the new
cells and wires lie (run handoff-5). A top that routes over the block only
on M7 to M9 can take one abstract for every sector.

The port budgets of section 7 keep their absolute values, measured from
the mean clock arrival: 470 ps for the fit-worker ports in both
directions, 590 ps for the output port and 4 ns for the register port.
The block's share of the core clock period thus falls by 65 ps.
``out_ready`` keeps 1,111 - 590 - 35 = 486 ps inside the block and ends
on the enable of the drain's clock gate, which is checked at the gate's
clock pin ahead of the gated registers, and each ``fwN_valid`` ends on
its input buffer's gate in the same way. In its sign-off (run grade-4),
setup at SS in func mode had 42.3 ps to spare and hold at FF 8.9 ps in
both modes, above the 6 ps of section 9.

Each release 1.2 model stands within 1.30 ps of its block in func mode
(at the hold of ``out_ready``) and within 1.64 ps in shift mode (at the
setup of ``scan_in[15]``) in run handoff-5. The falling ``rst_n`` setup of
the shift-mode models, which releases 1.0 and 1.1 overstate (section
8.2), agrees with the block within 0.66 ps, so release 1.2 needs no listed
arc.

The clock tree paths of the models, which the top balances against,
change as the following table gives in ps (latest and earliest arrival
at a clock slew of 20 ps, release 1.1 and release 1.2, run handoff-5).

=======  ==================  ==================  ================  ================
Corner   ``clk``, 1.1        ``clk``, 1.2        ``reg_clk``, 1.1  ``reg_clk``, 1.2
=======  ==================  ==================  ================  ================
SS       336.3 / 230.8       346.1 / 242.4       80.4 / 73.0       67.6 / 62.2
TT       240.9 / 175.1       251.7 / 185.5       59.5 / 53.9       49.6 / 45.6
FF       190.5 / 142.4       198.8 / 151.8       47.0 / 42.3       38.8 / 35.5
=======  ==================  ==================  ================  ================

Every port arc changes, because each port has new cells and wires behind
it. The timing models of the two releases were compared over every port
at two points of each table, the least slews with no load beyond the
pin's own, and 20 ps slews with 10 fF beyond it. The following table
gives the largest change at any port of a group in func mode, release 1.2
less release 1.1, in ps (run handoff-5).

=================================  =======  =======  =======
Ports and arc                      SS       TT       FF
=================================  =======  =======  =======
``fwN_valid`` setup                +90.5    +67.4    +49.7
``fwN_valid`` hold                 +59.3    -36.2    -23.1
``fwN_data`` setup                 -158.7   -87.8    -54.7
``fwN_data`` hold                  +130.3   +69.4    -41.7
``fwN_ready`` clock to out         -88.4    -52.5    -37.8
``out_ready`` setup                -92.8    -69.8    -63.2
``out_ready`` hold                 +27.4    +22.0    +17.0
``out_valid`` clock to out         -44.1    -25.3    -19.4
``out_data`` clock to out          +132.7   +87.3    +61.9
``csr_*`` setup                    +23.4    +16.4    +12.2
``csr_*`` hold                     +29.7    -15.7    -12.0
``csr_*`` clock to out             -57.3    -35.7    -24.1
``rst_n``, ``reg_rst_n`` setup     +49.8    +35.1    +26.9
=================================  =======  =======  =======

A change at one port says little about the group, because the ports of
a group moved by different amounts. The worst value of each group in
each release is given in the following table, at SS in func mode, at
20 ps slews and 10 fF beyond the pin, in ps (run handoff-5).

================================  ============  ============
Ports and arc                     Release 1.1   Release 1.2
================================  ============  ============
``fwN_valid`` setup, largest      53.5          61.6
``fwN_valid`` hold, largest       210.2         182.3
``fwN_data`` setup, largest       63.1          4.4
``fwN_data`` hold, largest        204.1         219.6
``fwN_ready`` clock to out,       717.1         659.9
latest
``out_ready`` setup               169.9         98.6
``out_ready`` hold                181.6         190.7
``out_valid`` clock to out,       640.3         599.0
latest
``out_data`` clock to out,        624.5         620.6
latest
``out_data`` clock to out,        450.6         465.6
earliest
``csr_*`` setup, largest          218.3         214.0
``rst_n``, ``reg_rst_n`` setup,   107.0         124.6
largest
================================  ============  ============

At the fit-worker inputs, ``out_ready``, ``out_data`` and the register
port, the shift-mode models change as the func-mode ones within 1 ps. At
the other ports they change as the following table gives (largest change
at any port, release 1.2 less release 1.1, in ps, run handoff-5). Shift
mode runs at 10 ns against the 4 ns port budget, so these changes bear
little on the top.

==========================================  =======  =======  =======
Ports and arc                               SS       TT       FF
==========================================  =======  =======  =======
``fwN_ready`` clock to out                  -69.8    -51.3    -38.6
``out_valid`` clock to out                  -44.1    -23.7    -13.5
``scan_in`` setup                           +134.1   +78.6    +50.4
``scan_in`` hold                            -120.8   -65.3    -40.3
``scan_out`` clock to out                   +183.1   +108.7   +68.3
``rst_n``, ``reg_rst_n`` setup              +105.0   +72.8    +56.6
``rst_n``, ``reg_rst_n`` hold               -49.6    -36.8    -27.5
Test-mode reset bypass to the outputs       -96.8    -61.3    -39.5
==========================================  =======  =======  =======

14. Release 1.3
---------------

Release 1.3 is release 1.2 laid out again with 116 groups of spare cells
(1,769 cells) over the standard-cell area, so that a later change of the
function can be made in the metal layers alone (block specification,
section 15). Function, core clock, limits and slot are release 1.2's.
The sectors that run the core clock at 900 MHz take release 1.3 in place
of release 1.2. Since hold and the port budgets do not depend on the
period, the sectors at 850 MHz can take it as well, with the core clock
at 1,176 ps. ``make handoff`` writes its views into
``build/handoff_spares/`` with the same read-back and model checks as
those of the other releases (run handoff-6). What the top takes over and
keeps is as for release 1.2 (section 13), with the following additions.

* The netlist holds the spares, ``spare_<group>_<role>``, with their tie
  cells and tie nets ``spare_<group>_lo`` and ``spare_<group>_hi``. Their
  outputs are open and their inputs tied, and the combinational spares,
  clock gates and tie cells are dont_touch. The top's flows must keep
  them: no dead-logic sweep, no tie-cell merge, no resizing, buffering or
  moving of a spare and no change of its threshold. A top that flattens
  the block must keep the instance and net names, since a metal-only fix
  of the block finds its spares by name.
* The spare flip-flops are on no scan chain and their clocks are tied
  low. A top-level scan or clock tool must not stitch or clock them, and
  a top-level timing run lists their 232 clock pins as unclocked.
* The spares leak, but they never switch. Power at TT on the workload
  and the static drop are given in run spares-4.

The abstracts of releases 1.0 and 1.3 have the same outline, supply pins,
signal pins and M1, M7, M8 and M9 obstructions. They differ in M2 to M6
and in the threshold implant layers, where the cells and wires lie (run
handoff-6), as release 1.2's does.

Each release 1.3 model stands within 1.01 ps of its block in func mode
(at the late clock-to-output of ``fw3_ready``) and within 1.62 ps in
shift mode (at the setup of ``scan_in[15]``), with no listed arc (run
handoff-6). The clock tree paths of the models change as the following
table gives in ps (latest and earliest arrival at a clock slew of 20 ps,
release 1.2 and release 1.3, run handoff-6).

=======  ==================  ==================  ================  ================
Corner   ``clk``, 1.2        ``clk``, 1.3        ``reg_clk``, 1.2  ``reg_clk``, 1.3
=======  ==================  ==================  ================  ================
SS       346.1 / 242.4       339.0 / 232.6       67.6 / 62.2       69.5 / 63.4
TT       251.7 / 185.5       251.1 / 177.0       49.6 / 45.6       51.6 / 46.6
FF       198.8 / 151.8       201.0 / 143.6       38.8 / 35.5       40.8 / 36.4
=======  ==================  ==================  ================  ================

Every port arc changes, because each port has new cells and wires behind
it. The following table gives the largest change at any port of a group
in func mode, release 1.3 less release 1.2, in ps, over every port at the
least slews with no load beyond the pin and at 20 ps slews with 10 fF
beyond it (run handoff-6).

=================================  =======  =======  =======
Ports and arc                      SS       TT       FF
=================================  =======  =======  =======
``fwN_valid`` setup                +53.1    +40.0    -29.4
``fwN_valid`` hold                 -40.2    +26.2    +20.9
``fwN_data`` setup                 +118.5   +73.1    -53.2
``fwN_data`` hold                  -99.3    +64.0    +49.4
``fwN_ready`` clock to out         +67.2    +45.1    +31.4
``out_ready`` setup                -43.9    -18.2    -11.0
``out_ready`` hold                 +53.6    +34.7    +26.7
``out_valid`` clock to out         +33.1    +17.5    +9.2
``out_data`` clock to out          -98.9    -61.5    -41.4
``csr_*`` setup                    +58.1    +34.8    +20.7
``csr_*`` hold                     +27.5    +18.4    +12.4
``csr_*`` clock to out             -61.4    -37.3    -23.9
``rst_n``, ``reg_rst_n`` setup     -81.4    -47.8    -29.4
=================================  =======  =======  =======

The worst value of each group in each release is given in the following
table, at SS in func mode, at 20 ps slews and 10 fF beyond the pin, in ps
(run handoff-6).

================================  ============  ============
Ports and arc                     Release 1.2   Release 1.3
================================  ============  ============
``fwN_valid`` setup, largest      61.6          56.6
``fwN_valid`` hold, largest       182.3         200.1
``fwN_data`` setup, largest       4.4           20.4
``fwN_data`` hold, largest        219.6         232.2
``fwN_ready`` clock to out,       659.9         700.5
latest
``out_ready`` setup               98.6          54.7
``out_ready`` hold                190.7         244.3
``out_valid`` clock to out,       599.0         632.1
latest
``out_data`` clock to out,        620.6         624.1
latest
``out_data`` clock to out,        465.6         442.9
earliest
``csr_*`` setup, largest          214.0         264.2
``rst_n``, ``reg_rst_n`` setup,   124.6         51.8
largest
================================  ============  ============

A top that was balanced to release 1.2's models must be timed again with
release 1.3's. At SS the latest ``fwN_ready`` output arrives 40.6 ps
later, the earliest ``out_data`` output 22.7 ps earlier, and ``out_ready``
asks 53.6 ps more hold. Sign-off holds the block to the port budgets of
section 7 (run spares-4).

15. Release 1.4
---------------

Release 1.4 is release 1.3 with one change of function, made in the metal
layers alone: bit 254 of a sent marker record is set when the event lost
at least one candidate to an overflow drop (a seed with no free slot, the
drops that OVERFLOW_DROPS counts). Releases 1.0 to 1.3 send zero in that
bit, so a formatter that reads it must take it as zero from a block of an
earlier release, or must know the release of each sector's block.
Survivor records carry zero in bits 254 and 255 in every release (block
specification, section 16, and interface specification, section 2.3).

The sectors that run the core clock at 900 MHz, and those at 850 MHz that
took release 1.3, can take release 1.4 in its place. Cells, placement,
fill, clock tree buffers, pins, outline and the grid above M7 are release
1.3's, so only the masks of the metal and via layers from M1 to M7 are
made anew. ``make check-masks`` lists them against the digests recorded
from release 1.3's GDS (run truncation-4):

=====  ======  ===============  ==============
Layer  GDS     Shapes, 1.3      Shapes, 1.4
=====  ======  ===============  ==============
M1     19/0    1,212,172        1,212,178
V1     21/0    2,746,686        2,746,692
M2     20/0    852,099          852,080
V2     25/0    315,353          315,366
M3     30/0    648,225          648,543
V3     35/0    140,828          141,030
M4     40/0    315,431          316,192
V4     45/0    104,028          104,277
M5     50/0    218,335          218,843
V5     55/0    53,047           53,086
M6     60/0    101,284          101,341
V6     65/0    32,272           32,272
M7     70/0    37,583           37,580
=====  ======  ===============  ==============

The 34 other layers, cell and fill layers, pin and label datatypes, V7,
V8, M8 and M9 among them, are equal to release 1.3's.

The fix puts 16 spares to use, three of them flip-flops, and the top must
keep them as the other spares (section 14). Each new flip-flop joins a
chain of ``clk``. Since SDFHx1 has only an inverted output, each of the
three chains that gains one flip-flop changes its polarity. The top's
test patterns must use the following lengths and polarities, which the
scan shift simulation of run truncation-4 confirms.

=====  ==========================  ==========================
Chain  Release 1.3                 Release 1.4
=====  ==========================  ==========================
0      478, non-inverting          478, non-inverting
1-6    479, inverting              479, inverting
7      478, non-inverting          479, inverting
8      479, inverting              479, inverting
9      479, inverting              480, non-inverting
10     479, inverting              480, non-inverting
11-14  479, inverting              479, inverting
15     83, inverting               83, inverting
=====  ==========================  ==========================

``make handoff`` writes release 1.4's views into
``build/handoff_truncation/`` with the read-back and model checks of the
other releases. Each model stands within 1.04 ps of the block in func mode
and 1.69 ps in shift mode (run handoff-7). The abstract has release 1.3's
outline, pins and M1, M2 and M7 to M9 obstructions, and differs in M3 to
M6 only where the new wires lie.

The views of release 1.4 are written from a database read back from its
DEF, which carries no layer or via resistance. The hand-off step sets the
flow's values on every database it reads, so release 1.4's views agree with
release 1.3's as far as the fix allows: its ``clk`` tree path is 339.1 ps
late against 339.0 ps, and its port arcs move by at most 2.64 ps (run
handoff-8). Every net that the fix left alone has release 1.3's
parasitics.


16. Release 1.5
---------------

Release 1.5 is release 1.4's function laid out anew in release 1.4's
slot, with clock gates on register groups that load on few cycles
(block specification, section 17). Its outline, supply and signal pins,
pin order, macro places and M7 to M9 are release 1.4's, and its abstract
has the same outline, pins and M1, M7, M8 and M9 obstructions. Cells,
placement, clock tree and scan chains are its own, so a sector that takes
release 1.5 takes a full mask set. Any sector that runs release 1.4 can
take it.

The fit-worker buffer registers are clocked about 31 ps ahead of the mean
at FF (46 ps at SS) from a branch of their own, and the fit-worker data
inputs have delay cells as their port buffers. The pins' timing against
release 1.4 is given in the following table: worst setup slack at SS and
hold slack at FF in func mode, in ps (run recovery-6). The top must time
the block again with release 1.5's views.

==============================  ===============  ===============
Pins                            1.4 setup, hold  1.5 setup, hold
==============================  ===============  ===============
``fwN_data`` inputs             248.3, 9.5       179.8, 31.8
``fwN_valid`` inputs            193.3, 28.4      196.6, 31.2
Register-port inputs            5624.5, 9.0      5649.0, 10.1
``out_ready``                   89.1, 18.2       111.9, 26.9
``fwN_ready`` outputs           256.2, 73.8      250.0, 72.6
``out_valid``, ``out_data``     159.8, 52.9      139.1, 89.8
Register-port outputs           5682.0, 67.5     5676.8, 69.0
==============================  ===============  ===============

The chains keep their ports, and their lengths and polarities change as
the following table gives. The scan shift simulations of runs recovery-6
and recovery-8 confirm them.

=====  ==========================  ==========================
Chain  Release 1.4                 Release 1.5
=====  ==========================  ==========================
0      478, non-inverting          479, inverting
1-6    479, inverting              479, inverting
7      479, inverting              479, inverting
8      479, inverting              479, inverting
9      480, non-inverting          479, inverting
10     480, non-inverting          479, inverting
11-13  479, inverting              479, inverting
14     479, inverting              480, non-inverting
15     83, inverting               84, non-inverting
=====  ==========================  ==========================

Chain 15 holds the flag of the register port's mend (section 18). The
spares are those of release 1.3, placed again by the same step, and
the top must keep them as section 14 says. ``make handoff`` writes release
1.5's views into ``build/handoff_recovery/``; every model stands within
1.75 ps of the block in func mode and 1.89 ps in shift mode (run
recovery-6).


17. Release 1.6
---------------

Release 1.6 is release 1.5's function with a store of sixteen
``fakeram_256x64`` macros in place of eight ``fakeram_256x128`` (block
specification, section 18), for a memory set that does not offer the
256x128 macro. Release 1.5 stays the release for the 256x128 store. The
outline, supply and signal pins, pin order, M8 and M9 grid and reserved
M7 tracks are release 1.5's, so release 1.6 fits the same slot. Macros,
cells, placement, clock tree and scan chains are its own, so a sector
that takes release 1.6 takes a full mask set. Sign-off passes on its
layout (run x64-15), but two of its own targets are missed and it is not
released; the block specification, section 18.8, gives what is open.

The block holds the macros in the following table, two in each of
release 1.5's columns, with their origins in the layout of run x64-14
and the share of the 256-bit record that each holds. Each is taken at
3.5 mW for the power estimate, the specification's figure for an SRAM.

======================================  ===========  ================  ===========  ========
Instance                                Record bits  Origin (um)       Orientation  Estimate
======================================  ===========  ================  ===========  ========
``u_bank0.u_sram_low.u_macro_lo``       63:0         14.160, 133.488   FN           3.5 mW
``u_bank0.u_sram_low.u_macro_hi``       127:64       14.160, 175.584   FN           3.5 mW
``u_bank0.u_sram_high.u_macro_lo``      191:128      42.880, 133.488   N            3.5 mW
``u_bank0.u_sram_high.u_macro_hi``      255:192      42.880, 175.584   N            3.5 mW
``u_bank1.u_sram_low.u_macro_lo``       63:0         116.500, 133.488  FN           3.5 mW
``u_bank1.u_sram_low.u_macro_hi``       127:64       116.500, 175.584  FN           3.5 mW
``u_bank1.u_sram_high.u_macro_lo``      191:128      145.220, 133.488  N            3.5 mW
``u_bank1.u_sram_high.u_macro_hi``      255:192      145.220, 175.584  N            3.5 mW
``u_bank2.u_sram_low.u_macro_lo``       63:0         14.160, 44.280    S            3.5 mW
``u_bank2.u_sram_low.u_macro_hi``       127:64       14.160, 2.184     S            3.5 mW
``u_bank2.u_sram_high.u_macro_lo``      191:128      42.880, 44.280    FS           3.5 mW
``u_bank2.u_sram_high.u_macro_hi``      255:192      42.880, 2.184     FS           3.5 mW
``u_bank3.u_sram_low.u_macro_lo``       63:0         116.500, 44.280   S            3.5 mW
``u_bank3.u_sram_low.u_macro_hi``       127:64       116.500, 2.184    S            3.5 mW
``u_bank3.u_sram_high.u_macro_lo``      191:128      145.220, 44.280   FS           3.5 mW
``u_bank3.u_sram_high.u_macro_hi``      255:192      145.220, 2.184    FS           3.5 mW
======================================  ===========  ================  ===========  ========

The estimate for the store is therefore 56 mW against 8 x 3.5 = 28 mW
for release 1.5's. Sign-off adds the same 3.5 mW to each macro's model
power, which is per instance, so the macro power that it reads about
doubles, to 97.31 mW against 48.85 mW, and the static drop in the block
reads 0.79% (5.54 mV) against 0.57% (runs x64-15 and recovery-6). The
standard cells draw 5.27 mW at TT on the workload against 4.90 mW.
Every macro figure rests on the typical-only model and is an estimate.

The following table gives the worst slack at the block's pins by
interface, in func mode, setup at SS and hold at FF, against release
1.5's (``make port-timing`` on the sign-off runs x64-15 and recovery-6).

======================================  =================  =================
Interface                               Release 1.5        Release 1.6
======================================  =================  =================
Fit-worker data, setup / hold           179.8 / 31.8 ps    239.4 / 52.5 ps
Fit-worker valid, setup / hold          196.6 / 31.2 ps    179.0 / 30.9 ps
Fit-worker ready, setup / hold          250.0 / 72.6 ps    190.8 / 79.7 ps
Output data, setup / hold               139.1 / 89.8 ps    172.0 / 63.8 ps
Output ready, setup / hold              111.9 / 26.9 ps    81.4 / 32.7 ps
Register port inputs, hold              10.1 ps            9.5 ps
Register port outputs, hold             69.0 ps            64.3 ps
Fit-worker gate enables, setup          196.6 ps           179.0 ps
Paths from the port registers, hold     12.7 ps            14.7 ps
======================================  =================  =================

Every pin keeps its budget in both releases. The block's clock latency
is longer than release 1.5's (late 369.7 against 316.4 ps at SS in the
models), so a top that balances its tree to the block must take release
1.6's views.

The chains keep their ports, and each keeps release 1.5's length and
polarity (section 16), as the following table gives. The scan shift
simulations of runs x64-15 and x64-18 confirm them.

=====  ==========================  ==========================
Chain  Release 1.5                 Release 1.6
=====  ==========================  ==========================
0-13   479, inverting              479, inverting
14     480, non-inverting          480, non-inverting
15     84, non-inverting           84, non-inverting
=====  ==========================  ==========================

The spares are placed again by release 1.3's step with four groups in
each pin channel, 124 groups in all, and the top must keep them as
section 14 says. ``make handoff`` writes release 1.6's views into
``build/handoff_x64/`` (run handoff-9, the layout of run x64-14). Their
abstract has release 1.5's outline, supply pins and signal pins and its
M7, M8 and M9 obstructions, and differs below M7 and in the implant
layers, as a new layout must. Every model stands within 0.97 ps of the
block in func mode and 1.98 ps in shift mode, against the bound of
2.0 ps.


18. Register port of releases 1.5 and 1.6
-----------------------------------------

Releases 1.5 and 1.6 keep a record of a register request that the host
has seen acknowledged and still holds, so that neither reset makes the
block perform or acknowledge it again (block specification, section
8.2). A host that holds ``csr_req`` across a reset after ``csr_ack`` rose
sees ``csr_ack`` stay low until it drops ``csr_req``. Releases 1.0 to 1.4
perform such a request again, and a top that runs them must drop
``csr_req`` before it resets the block (release notes, section 5.8).

The mend is an ECO on each release's signed-off layout: the flag's scan
flip-flop and five gates, placed beside the bridge, and the nets that
they touch routed again. Every other cell stays, every other wire too
but one neighbouring net's in release 1.6, and the outline, pins, pin
order and M8 and M9 grid are those of the layouts before. The new cells
change the base layers where they stand, so a sector that takes the
mended release takes a full mask set. The following table gives what
changes for a top.

==========================  ==========================  ==========================
Item                        Release 1.5                 Release 1.6
==========================  ==========================  ==========================
Layout before the ECO       run recovery-6              run x64-14
Cells added                 six                         six
New or changed nets routed  13                          14, and the wires of one
                                                        neighbouring net
Chain 15 (``reg_clk``)      84, non-inverting           84, non-inverting
==========================  ==========================  ==========================

The flag's flip-flop follows ``request_level`` on the ``reg_clk`` chain,
which therefore holds 84 flip-flops and no longer inverts. A test program
for the chains must take the new length and polarity. The other chains
keep release 1.5's and release 1.6's lengths and polarities (sections 16
and 17). ``make handoff`` writes the views of both mended layouts.
