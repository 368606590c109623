Integration note: duplicate_removal
===================================

This note tells chip integration how to place, supply, route over and time
the hardened ``duplicate_removal`` block. Function, ports and modes are in
the block specification, which the sections below name where detail lives.

1. Views
--------

``make handoff`` writes the views from the routed layout into
``build/handoff/``. It rebuilds the layout first if any of its inputs
changed. The views are listed in the following table.

=================================  =============================================
File                               Content
=================================  =============================================
``duplicate_removal.gds``          Layout, a copy of the router's final GDS
``duplicate_removal.lef``          Abstract: outline, pins, supply pins and
                                   obstructions
``duplicate_removal.v``            Final netlist, without fill, decap and tap
                                   cells
``duplicate_removal_SS.spef``      Extracted parasitics, one file per corner
``duplicate_removal_FF.spef``
``duplicate_removal_TT.spef``
``duplicate_removal_SS.lib``       Timing model, one file per corner
``duplicate_removal_FF.lib``
``duplicate_removal_TT.lib``
``duplicate_removal.sdc``          Functional-mode constraints of the block
=================================  =============================================

Each timing model is written in a session that loads only its own corner
and that corner's parasitics, so each corner keeps its own clock-to-output.
The models come from the project's constraints in functional mode without
the ``set_driving_cell`` lines, because the model writer would otherwise add
the clock port's driving cell to every arc. The derates of the constraints,
including 10% on the SRAM, are part of the models. Scan inputs carry no
check in functional mode.

The constraints file is the project's SDC evaluated in functional mode on
the routed block. Its port budgets refer to register clock pins inside the
block, so it serves block-level and flat runs, not a top that times the
block through its Liberty model.

The extraction rules hold one model, so the three SPEF files carry the same
parasitics. They differ only in the corner named when they were written.

``make handoff`` reads the abstract and each model back and prints the pin
and arc counts and the clock-to-output of a few ``out_data`` pins. In the
views written so far, the late clock-to-output of ``out_data[0]`` at the
least slew and load was 460 ps at SS, 329 ps at TT and 256 ps at FF.

2. Outline and pins
-------------------

The block is a rectangle of 170.100 um by 219.780 um, as the final DEF
gives it, with its origin at the lower-left corner. The abstract places the
pins on the edges as the following table shows.

===========  ==================================================  ==========
Edge         Pins                                                Layers
===========  ==================================================  ==========
West         ``fwN_valid``, ``fwN_data``, ``fwN_ready``          M4, M6
             (N = 0 to 3)
East         ``out_valid``, ``out_data``, ``out_ready``          M4, M6
North        ``csr_*``, ``reg_clk``, ``reg_rst_n``               M5
South        ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,     M5
             ``scan_in``, ``scan_out``
===========  ==================================================  ==========

Pin order and the port list are in the block specification, section 2
(Ports) and section 11.3 (Pins and routing layers).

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
sector links: 886 of the 2,658 tracks, at x = 0.016 + 0.192 k um for
k = 0 to 885, each 32 nm wide and running the full height. The block has no
wire or via on them, which the layout flow checks on every final database.

The abstract does not show them open. Its M7 obstruction is merged over
the whole layer, and the block's database also holds each reserved track
as an obstruction. The top therefore routes its sector links over the block
as fixed wires on exactly these positions, or ignores the block's M7
obstruction on them.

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
registers against those values.

6. Port budgets
---------------

The port budgets count from the mean clock arrival at the block's
registers, and the top's paths to and from the block must fit in the rest of
the period. The budgets are given in the following table.

=======================================  ==========  ==========
Ports                                    Clock       Budget
=======================================  ==========  ==========
``fwN_valid``, ``fwN_data``,             ``clk``     470 ps
``fwN_ready``
``out_valid``, ``out_data``,             ``clk``     590 ps
``out_ready``
``csr_*``                                ``reg_clk`` 4 ns
``scan_in``, ``scan_out``                shift clock 4 ns
=======================================  ==========  ==========

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input, a load of
4 fF on each output, and 10 fF on ``out_valid`` and ``out_data``. The block
specification, section 2 (Ports), gives them per port.

7. SRAM clock advance and hold
------------------------------

The clock pins of the eight SRAMs are taken off the ``clk`` tree ahead of
the registers around them, by about 60 ps at SS, so that the macros' 50 ps
hold is met without delay chains on their inputs. In the present layout the
advance is 60 to 66 ps at SS and 24 to 28 ps at FF.

Hold inside the block is met with 8 to 10 ps to spare at FF in the
block's own timing. Flat timing at the top can read hold inside a block a
few picoseconds worse than the block alone, so the top should not skew the
block's ``clk`` later than its own registers without rechecking hold into
the block from the FF model.

8. IR drop
----------

Sign-off reads a static drop of 1.59% (11.1 mV) in the block (run
signoff-4), with each SRAM taken at 3.5 mW and each rail fed at all of its
M9 pin shapes. The
drop of the top's grid up to those shapes adds to it, and the sum must stay
within the 3% per rail that the block specification, section 12 (Clock
tree, scan and power), allows.

9. Estimates
------------

The SRAM has a typical Liberty view only. It serves every corner with a
derate of 10%, so all SRAM timing in the models is an estimate, as the
block specification, section 9 (Memories), states. The SRAM power of
3.5 mW behind the drop figure is an estimate too. The parasitics of all
three corners come from the one model of the extraction rules.
