Run x64-5: stage-2 gates sized, taps held before tuning
=======================================================

What was run
------------

``make x64`` with two changes over run x64-4: the lanes' stage-2 gates,
236 registers each, sized to ICGx4 like the write gates, and the SRAM
taps legalized and set FIRM before they are tuned, so that the search
measures each tap where it will stay.

Results
-------

==============================  ==============  ==============
Figure                          x64-4           x64-5
==============================  ==============  ==============
Setup at SS, flow               +17.0 ps        +26.9 ps
Hold at FF, flow                +9.1 ps         +9.5 ps
Hold repair cells               1,429           1,990
Port input, scan, SRAM, other   8, 215, 209,    594, 222, 169,
                                997             1,005
Lane stage-2 registers          585             543
SRAM advance at FF, flow        1.8 to 41.7 ps  10.7 to 41.5 ps
==============================  ==============  ==============

Sizing the stage-2 gates did not help. The worst hold path into them is a
one-inverter transfer from stage 1 to stage 2 of the same lane, and the
capture branch held the buffer that brings the two lanes' stage-2 gates
into step (34.4 ps at FF)::

    launch  gen_lane[0].u_lane.stage1_weights[32]/CLK   147.9 ps
    capture gen_lane[0].u_lane.stage2_weights[32]/CLK   207.3 ps
            lane_gate_step BUFx4 34.4 ps, slack -14.4 ps at FF (4_cts)

The lane step protects the control unit's fix-site margin (run
recovery-6) and stays. The stage-2 sizing was taken out again. Holding the
taps before tuning raised the worst advance from 1.8 to 10.7 ps, and was
kept. The fit-worker port hold (594 cells) moved with the tree, as in
release 1.5's runs.
