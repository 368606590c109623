Run signoff-3: first sign-off from a clean checkout
===================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
4952278, with the RTL frozen and the outline fixed: synthesis, floorplan,
placement, clock tree, routing and GDS, then the full sign-off run and
the project's own checks. The flow took about 6 minutes and the sign-off
23 minutes on 8 cores.

Key report lines
----------------

::

    FAIL  crossings    5 of 6 items passed
            fail reset/rst_n: rst_n reaches u_output_drain.u_head_gate.u_icg.ENA, which is no flip-flop, ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/FF: -0.002302 ns (at least 0), reg_rst_n to u_reg_reset.first_stage$_DFF_P_/D
    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut (...): rst_n
    FAIL  sdc          20 of 21 items passed
            fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)
    SIGNOFF FAIL duplicate_removal (not signed off): 24 passed; failed: crossings, slack, sdc, constrained

The project's own checks passed on the same layout.

Diagnosis
---------

Three of the four failures have one cause. Synthesis of the frozen RTL
mapped the test-mode select of the core reset chain, ``test_mode ?
~rst_n : ~third_stage``, into an OA222 cell with a consensus term
(``~rst_n | ~third_stage``). The term is redundant, but case analysis on
``test_mode`` does not cut it, so in func mode ``rst_n`` reaches the
whole core logic in the netlist. The crossing check then finds the raw
reset beyond its chain, and the timer times ``rst_n`` into port registers
against ``clk``, which the sdc and constrained checks reject. The
netlist of signoff-1 had mapped the same select without that term.

The fourth is a shift-mode hold miss of 2 ps from ``reg_rst_n`` into the
first stage of its chain. Shift mode times the reset inputs as clocked
ports, but the flow's constraints cut their hold checks, so hold repair
never saw the path.

Fix
---

Commit cd7223c builds both selects of each reset chain (logic reset and
port enable) from an instantiated AO22 cell, which synthesis keeps as
written, and leaves the resets' hold checks in the flow's constraints, so
that only func mode cuts them. The RTL change rests on this report.

Results
-------

The following table gives the main figures of this run.

============================  =====================================
Figure                        Value
============================  =====================================
Setup slack, func SS/TT/FF    +46.5 / +246.1 / +319.8 ps
Hold slack, func SS/TT/FF     +13.5 / +11.0 / +8.9 ps
Hold slack, shift SS/TT/FF    -0.9 / -1.7 / -2.3 ps
Clock latency, skew           303 ps, 51 ps
Port skew, clock slew         31 ps, 27 ps
Utilization                   56.4%
Router and deck markers       0
Power (TT, workload)          54.2 mW, 47.8 mW of it in the SRAMs
Static IR drop                1.57% (11.0 mV)
============================  =====================================
