Run truncation-2: the leaf that gained three flip-flops
=======================================================

What was run
------------

As run truncation-1, with the select's spare buffer: 16 spares, 33 nets
changed and rerouted. ``signoff run ... --only`` with the frozen table
written by ``make truncation-frozen`` and then ``make own-checks`` on the
layout, with the clock arrival compared against release 1.3's sign-off
run.

Findings
--------

``electrical``, ``slack``, ``frozen`` (12 of 12), ``equiv``, ``structure``
and ``routing`` passed, and every own check but the clock arrival::

    FAIL  clock arrival: u_csr_file.counter[2][1]$_SDFF_PP0_/CLK (clk) late arrival moved +5.774 ps, bound 2 ps
    compare_clock_arrival: FAIL, 25 findings at FF, mode func
      clknet_leaf_39_clk   yes   changed yes        17.77     36.67    40   100

The three new flip-flops, two in group g07_13 and one 16 um away in g07_12,
doubled the leaf's wire (17.8 to 36.7 um) and added three clock pins to
its BUFx6f, so every other sink of the leaf moved by 5.0 to 5.8 ps at SS
and up to 2.6 ps at FF.

Fix
---

Each new flip-flop takes an ungated leaf of its own near the strobe, with
the free spare flip-flop and hop that add the least clock wire (run
truncation-3).
