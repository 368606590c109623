Run eco-2: counter ECO with matched signatures, SIGNOFF PASS
============================================================

What was run
------------

At commit ff8851d, ``make eco`` on release 1.0's routed database, then the
full sign-off of release 1.1, ``signoff run
signoff/duplicate_removal_eco.toml --record``, which gave SIGNOFF PASS,
and ``make handoff`` (run handoff-3). The ECO stages took 48 s, and the
sign-off run 25 minutes at 8 cores.

Estimate
--------

With inverter pairs passed through and alike pins sorted (run eco-1), the
cone comparison expected 852 cells to add and 764 to fall dead before the
patch stage ran. Of the 764, 657 come from release 1.0's synthesis and
107 are cells that layout repair had rebuilt or added on them, so
repair on the new cones was expected to add some cells too. The reset
select of the counters is still copied, because layout repair rebuilt
release 1.0's into other cells, but no copied cell takes a port.

Result
------

The sweep removed exactly the 764 expected cells. On global route
parasitics the new cones missed setup by up to 187 ps at 155 endpoints,
where synthesis had met it: the copied cells stand where their neighbours
left room, up to 11.2 um from their start, and the long nets that the old
cones had buffered are now unbuffered. Repair inserted 157 buffers and
sized 412 of the new cells, and routing ended with no marker. The picture
shows the added cells in red and the removed ones in blue, most of them
beside the counters at the north edge.

.. image:: eco-2.png

Key report lines::

    PASS  frozen       11 of 11 items passed, 205 s
            note: placement: frozen.except allows 764 changes
    PASS  slack        36 of 36 items passed, 229 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       3 of 3 items passed, 50 s
    SIGNOFF PASS duplicate_removal_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: cells_added=1009 cells_removed=764 cells_resized=0 cells_moved=0 nets_rerouted=2165

The following table compares release 1.1 with release 1.0 (run
release-1). Slack is in ps.

=========================  =========  ========
Figure                     release-1  eco-2
=========================  =========  ========
Cells added                n/a        1,009
Cells removed              n/a        764
Cells resized, moved       n/a        0, 0
Nets rerouted              n/a        2,165
Setup, func, SS            +49.6      +49.4
Setup, func, TT            +232.7     +191.7
Setup, func, FF            +308.7     +270.9
Hold, func, SS             +23.8      +23.8
Hold, func, TT             +15.6      +15.6
Hold, func, FF             +9.4       +9.4
Setup, shift, SS           +885.2     +880.4
Setup, shift, TT           +989.6     +986.4
Setup, shift, FF           +1044.5    +1042.3
Hold, shift, SS            +23.8      +23.8
Hold, shift, TT            +14.8      +15.5
Hold, shift, FF            +6.8       +7.2
Clock skew                 36         36
Port skew                  15         16
Static IR drop             0.48%      0.48%
Power, TT workload (mW)    54.0       54.0
Router and deck markers    0, 0       0, 0
Standard cells placed      56,684     56,929
Utilization                54.5%      54.6%
Run time of the layout     3 min      48 s
=========================  =========  ========

The SS setup still ends on release 1.0's worst path in the merge unit. At
TT and FF the worst setup path now runs from ``out_ready`` to the clock
gate of the output skid register and to the SURVIVORS_SENT counter: the
new cone hangs on the output handshake, whose load slowed that gate's
enable, and the counter path holds the new saturation logic. At SS that
path has 50.4 ps.

``make eco`` now also compares the scan links of both netlists, the cell
that drives each scan input, and stops on a difference. On this layout it
printed ``compare_chains: ok, all 7266 scan links the same``, and on a
copy with two scan inputs swapped ``compare_chains: FAIL, 2 scan links
differ``. The chains and their order are release 1.0's.

The 2,165 rerouted nets are the 1,009 new nets, the 764 removed ones and
392 kept nets with new wires. The router moved a few wires of nets that
the edit did not touch to make way (27 in run eco-1), among them two
``clk`` leaf nets. The clock tree's cells, places and sinks are unchanged,
and its skew and latency are those of release 1.0 within 0.2 ps.

Bench
-----

Coverage is 100% of lines and branches with the extra bench, the
directed run with the deposit module, and 99.7% with the design's own
bench alone, which misses the branch that loads all ones (tb/README.rst,
section 7). The mutant draw caught 30 of 30 (20 of 20 in control logic)
but held no mutant of the saturation logic. Three more draws, ``signoff
run signoff/duplicate_removal_eco.toml --only mutants --seed N`` for N =
2, 3 and 4, caught every mutant drawn and held none there either. The
changes of that logic listed in tb/README.rst, section 7, were each
caught by the directed run.

Not checked
-----------

The release-only fault of release 1.1 (a counter that wraps again) is
planted at a release only (run release-2). No netlist run checks the
saturation, because sign-off's gate-level runs have no deposit module.
