Run signoff-1: full sign-off of the first routed layout
=======================================================

What was run
------------

``signoff run signoff/duplicate_removal.toml`` on the layout of route-2
(DEF, GDS and the netlist of place-4 in ``build/flow_route``), twice on
8 cores. The first run, at commit d0941a7, took 27 minutes. The second,
at commit a0170ad, followed the crossing and structure entries and wrote
``runs/signoff.csv`` with ``--record``.

Key report lines
----------------

First run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": fw0_data[251], ...
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 83 crossings with no [[crossing]] entry: u_csr_bridge.ack_level (clk) to u_csr_bridge.u_sync_ack.first_stage (reg_clk), ...
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 170 of 'Max. vertical width of M6 : 640nm' at (99.34, 71.36), ...
            fail rule/V7.M7.EN.1: 15 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (72.66, 199.38), ...
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL duplicate_removal (not signed off): 25 passed; failed: structure, crossings, drc, record

Second run::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    OPEN  drc          3 of 5 items passed
    SIGNOFF OPEN duplicate_removal (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis
---------

The unread inputs are the merge count and reserved bits of the four
fit-worker records, which the specification has admission ignore, and
the crossings are the register bridge's request and acknowledge levels
with the address, write data and read data that they qualify. Both are
as designed, and the configuration now lists them with their reasons.

Both rules of the deck that fail lie in the supply grid, not in the
routing. Each marker of M6.W.2 is a VSS or VDD M6 shape 0.054 um wide and
1.536 um tall, one under each M8 strap where an M5 strap meets it, so the
grid's single-column stacks from M5 to M8 carry their M6 landing across
the width of the M8 strap, against the M6 direction. The V7 markers sit
in the same stacks. They stand in ``signoff/pending`` for the grid's
next revision. The deck ran on 80 of the 396 windows, so the counts are
a sample.

Results
-------

The following table gives the main figures of the second run.

============================  =====================================
Figure                        Value
============================  =====================================
Setup slack, func SS/TT/FF    +41.1 / +245.7 / +314.0 ps
Hold slack, func SS/TT/FF     +21.2 / +14.3 / +3.5 ps
Setup slack, shift SS         +921 ps
Hold slack, shift FF          +1.9 ps
Clock latency, skew (SS)      309 ps, 37 ps
Port skew, clock slew         20 ps, 33 ps
Utilization                   55.7%
Router markers                0
Deck markers judged           185 (M6.W.2 170, V7.M7.EN.1 15)
Power (TT, workload)          54.1 mW, 47.8 mW of it in the SRAMs
Static IR drop                1.43% (10.0 mV)
============================  =====================================

Not checked
-----------

The drop analysis feeds each rail at all of its M9 pin shapes, since no
bump positions are given. SRAM timing and power rest on the typical-only
macro model and are estimates. The deck's other 316 windows were not
run.
