Run truncation-1: three flip-flops on the strobe's leaf
=======================================================

What was run
------------

The first version of the fix's stages rewired 15 spares of release 1.3's
routed layout (``flow/truncation/patch.tcl``), routed the 32 changed nets
in a scratch session with every other net held as special wiring
(``flow/truncation/route.tcl``) and spliced their wiring into release
1.3's DEF (``scripts/splice_routing.py``). The two flag flip-flops and the
half register took the overflow strobe's own leaf (``clknet_leaf_39_clk``)
and joined the chain at the strobe's own hop. The stages took under a
minute. ``signoff run signoff/duplicate_removal_truncation.toml --only``
judged it with the frozen table still without its except list.

Findings
--------

::

    truncation patch: 15 spares used, 32 nets changed, 17 of them unwired
    [INFO DRT-0199]   Number of violations = 0.
    splice_routing: 32 changed nets spliced, 66463 nets as in the start, 66495 in all
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  slack        36 of 36 items passed, 183 s
    FAIL  electrical   11 of 13 items passed, 187 s
            fail slew/func/SS: 2 pins over; worst spare_g07_03_ao21/A2 0.4076 ns (at most 0.32), spare_g06_13_aoi22/Y 0.3809 ns (at most 0.32)
    FAIL  frozen       10 of 11 items passed, 110 s
            fail clock_tree: 3 changes: spare_g07_12_dff1 (was on spare_g07_12_tielo.L, is on clkbuf_leaf_39_clk.Y), ...

The hand-built logic was proved equal to the resynthesized patched RTL at
the first try, and no cell was added, removed, moved or resized. The
select of the drained half's flag, an AOI22 beside the flags, drives the
wire of about 140 um down to the push logic beside the drain's head
register and missed the slew limit at SS. The clock tree item failed on
the three flip-flops that join the tree, which the configuration lists
under except from run truncation-2 on (``make truncation-frozen``).
``rtl``, ``drc``, ``lvs``, ``routing`` and the timing checks passed.
Setup was +42.1 ps at SS and hold +7.3 ps at FF, 0.8 ps below release
1.3's, on a path into the strobe's leaf.

Fix
---

A spare BUFx4 of the select's group drives the long wire (run
truncation-2).
