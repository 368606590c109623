Run x64-6: taps held, stage-2 gates as built
============================================

What was run
------------

``make x64`` as run x64-4, with the SRAM taps legalized and held before
tuning (run x64-5).

Results
-------

==============================  ==============  ==============
Figure                          x64-4           x64-6
==============================  ==============  ==============
Setup at SS, flow               +17.0 ps        +15.8 ps
Hold at FF, flow                +9.1 ps         +9.6 ps
Hold repair cells               1,429           1,467
Port input, scan, SRAM, other   8, 215, 209,    18, 217, 179,
                                997             1,053
SRAM advance at FF, flow        1.8 to 41.7 ps  3.2 to 42.2 ps
==============================  ==============  ==============

Bank 1's inner taps stayed 3.2 to 6.2 ps ahead, and took 175 SRAM-input
hold cells. The inner taps of banks 0 and 1 were legalized at x = 60.75
and 163.08 um, beyond the high column of their pair, 18 um from the
pins, although the channel rows at the joint were nearly empty: the
legalizer keeps such a cell out of the channel's partial blockage.
