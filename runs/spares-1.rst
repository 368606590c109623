Run spares-1: first layout with spare groups
============================================

What was run
------------

``make GRADE=900 SPARES=1 route`` laid out release 1.2's netlist with the
new step ``flow/spares/place_spares.tcl`` after global placement, and
``signoff run signoff/duplicate_removal_spares.toml --only slack`` timed
the result (167 s). ``flow/unit_slack.tcl`` then gave the worst setup
slack of each unit on that run's parasitics, and a full sign-off run was
started. The run decided three changes to the flow and failed sign-off on
the wells of the channel groups.

Findings
--------

The first placement stopped in the detailed placer::

    [WARNING DPL-9532] 122 of them are fixed and lie under a placement blockage, first spare_b0a_dff0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The 122 cells are the eight channel groups. The pin channels carry a
partial blockage over their whole length, and the placer refuses a fixed
cell under any blockage. The placement step now cuts each channel's
blockage around the groups inside it, and the pieces keep the 40%
density.

The stage check then failed on ``Warning: There are 232 unclocked
register/latch pins``, which are the clock pins of the 116 groups' spare
flip-flops, tied low. ``flow/check_stage.tcl`` now accepts unclocked pins
only if every one of them belongs to a spare (``STAGE_SPARES``), and
still fails on any other. Without the spare pattern it gives the same
warning and fails.

The layout then routed with 0 router markers in 1.5 minutes. The groups
came out as planned: 84 on the grid, 12 in each port strip and 2 in each
pin channel, 1,769 cells, 29 of them clock gates. Every functional cell
lies within 10.56 um of a group.

Sign-off's timing of this layout gave setup +30.0 ps at SS and hold
+8.6 ps at FF. The fix sites had 107.0 ps (control unit), 203.3 ps (slot
table), 347.6 ps (arbiter), 179.2 ps (drain) and 159.0 ps (register
bank). SLVT was 30.2% of the cells with the spares and 31.1% without
them, against 25.8% in release 1.2, with the same flow. The placement
stage's timing repair started from nearly the same state as release
1.2's (WNS -97.1 ps and 92 endpoints against -98.3 ps and 97) and took a
different course: 57,327 resized cells (40,035 of them to another
threshold) against 45,632 (32,453), ending at +36.4 ps against +24.6 ps.

The full sign-off run failed ``lvs``::

    FAIL  lvs          6 of 7 items passed, 262 s
            fail wells: 16 n-wells reach no tap (fill every row): 139.212,214.65 um, 36.882,191.3625 um, ...

The 16 n-wells are those of the eight channel groups. The channel rows
hold no fill, so a group in the middle of a row had no tap on its wells.
The channel groups now stand against the tap cells at the west end of
their rows, and the run was stopped.

Not checked
-----------

Only slack and LVS of this layout were judged. The stopped run's other
results are not used.
