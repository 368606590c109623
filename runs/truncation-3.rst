Run truncation-3: one flip-flop a leaf
======================================

What was run
------------

The patch stage now chooses, for each new flip-flop, an ungated leaf of
``clk`` within 30 um of the overflow strobe that has a chain hop on it,
and the free spare flip-flop closest to one of its sinks. It found 32
such leaves and took ``clknet_leaf_56_clk``, ``_33_`` and ``_31_``, with
spares 0.65 to 0.97 um from a sink. 16 spares, 39 nets changed and
rerouted. ``signoff run ... --only`` and the clock arrival check as in run
truncation-2.

Findings
--------

Sign-off's checks passed (setup +42.3 ps at SS, hold +8.1 ps at FF in
both modes). The clock arrival check failed at SS by 0.29 ps::

    FAIL  clock arrival: u_dedup_control.entry_cut[2][27]$_DFFE_PP_/CLK (clk) late arrival moved +2.286 ps, bound 2 ps
    compare_clock_arrival: 7290 sinks in both tables at FF, ... largest change 1.410 ps

Leaf 33 was rerouted with M6 and M7 (15 VIA56 and VIA67 vias), where
release 1.3 routes its leaves on M4 and M5 alone, and its vias rose from
67 to 94. The scratch session had allowed clock nets up to M7.

Fix
---

The route stage limits clock nets to M4 and M5
(``FIX_MAX_CLK_ROUTING_LAYER`` in ``flow/truncation.mk``, run
truncation-4).
