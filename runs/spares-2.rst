Run spares-2: channel groups against the taps
=============================================

What was run
------------

After run spares-1, the channel groups were moved against the tap cells
at the west end of their rows, and ``make GRADE=900 SPARES=1 route`` laid
the block out again. ``signoff run signoff/duplicate_removal_spares.toml
--record`` judged it. The run decided two changes and was stopped after
the checks below.

Findings
--------

The clock tree step stopped in the grade's retard step::

    Error: cts.tcl, 90 retard_gates: no cell of BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L delays gen_lane[1].u_lane.u_gate_stage3.u_icg by 20 ps or less

On this placement four capture gates qualified, and the least retard that
any listed cell gives is 23.7 to 25.9 ps, over the 20 ps that hold at FF
allows (review finding G4). ``flow/grade/retard_gates.tcl`` now takes the
trial buffer out again and leaves such a gate as it is, with a line in the
log. Release 1.2's layout never reaches that branch, so it is unchanged.

With that, the layout routed (the router's own timing gave setup
+20.7 ps at SS and hold +8.1 ps at FF), and sign-off passed ``lvs`` (the
wells of the channel groups reach the row-end taps) and ``slack``, whose
figures were not kept. It failed ``electrical``::

    FAIL  electrical   12 of 13 items passed, 179 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

The chain reorder after the tree joins a scan output port straight to the
last flip-flop's net when the port's driver is no longer a buffer. Here
timing repair had replaced it, and the net also fed an inverter. In
release 1.2 the same port is driven by a pair of inverters that timing
repair put in front of it. Release 1.3's steps after the tree now
put a buffer (BUFx2) on every output port that a cell other than a
buffer, inverter or delay cell drives, or whose net has other loads
(``flow/spares/port_buffers.tcl``). On this layout that is scan_out[3]
alone.

SLVT was 30.1% of the cells with the spares and 31.0% without them.

Not checked
-----------

The run was stopped after ``lvs``, ``electrical`` and ``slack``. Its
other results are not used.
