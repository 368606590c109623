Run signoff-2: deck and grid checks on route-3
==============================================

What was run
------------

On the layout of route-3, one after the other on 8 cores::

    signoff run signoff/duplicate_removal.toml --only drc -j 8 --out build/signoff/drc_1
    signoff run signoff/duplicate_removal.toml --only grid,ir,routing -j 8 --out build/signoff/gir_1

The deck took 457 s and the other three 590 s. The full sign-off was not
run.

Key report lines
----------------

::

    FAIL  drc          3 of 5 items passed, 457 s
            fail pending/rule/M6.W.2: nothing fails under the pending row duplicate_removal:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row duplicate_removal:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
    PASS  grid         7 of 7 items passed, 74 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  ir           2 of 2 items passed, 588 s
            drop/VDD 1.5693 % (at most 3), 11 mV at clkbuf_leaf_137_clk (166.104, 109.35)
            drop/VSS 1.4729 % (at most 3), 10.3 mV at clkbuf_leaf_118_clk (161.46, 116.64)

The deck's only failures were the two rows of ``signoff/pending``, which
have now been removed.

Results
-------

=============================  =============  =============
Figure                         signoff-1      signoff-2
=============================  =============  =============
rule/M6.W.2 markers            170            0
rule/V7.M7.EN.1 markers        15             0
Deck markers judged            185            0
Stock markers, not judged      42,774         38,230
Static IR drop, VDD / VSS      1.43 / 1.37%   1.57 / 1.47%
Router markers, opens, shorts  0, 0, 0        0, 0, 0
=============================  =============  =============

Not checked
-----------

The deck ran on 80 of the 396 windows. Timing, power, antenna, LVS and
the other checks of the full sign-off were not run on this layout.
