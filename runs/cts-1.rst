Run cts-1: trial of the clock tree hook
=======================================

What was run
------------

The flow's clock tree step on the placed design of place-4, with
``SKIP_CTS_REPAIR_TIMING`` set and ``flow/post_cts.tcl`` reading the
constraints again on the built tree and repairing setup and hold. Timing
was then read at SS alone with propagated clocks and placement
parasitics. The run only checks the hook; the clock tree is not yet
designed (no SRAM advance, no skew target, no FF check).

Key report lines
----------------

::

    [INFO RSZ-0094] Found 16 endpoints with setup violations.
    [INFO RSZ-0046] Found 1630 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6672 hold buffers.
    wns max 0.0
    tns max 0.0
    wns min 0.0
    flavour L     24140 cells  35.3%
    flavour R     30149 cells  44.0%
    flavour SL    14183 cells  20.7%

The tree of ``clk`` reached its registers between 298.8 and 326.5 ps,
with 27.7 ps of skew, and that of ``reg_clk`` between 104.4 and 105.7 ps
(tools/logs/cts-1.txt). The report lines clip positive slack to zero.
cts-2 gives this stock tree +24.8 ps of setup slack at SS and +3.3 ps of
hold slack at FF.

Diagnosis
---------

The hook works: the port budgets move to the tree's mean arrival, and
repair then closes setup and hold at SS. Two findings are left for the
clock tree work. Hold took 6,672 buffers, largely on the SRAM inputs,
whose clock pins the tree builds with the registers and not ahead of
them. The repair's flavour swaps and its RVT hold buffers make RVT the
largest flavour after the tree, so LVT stays the main flavour only if
the tree stage bars RVT outside hold buffers.
