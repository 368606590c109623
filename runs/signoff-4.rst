Run signoff-4: clean-checkout sign-off, SIGNOFF PASS
====================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
cd7223c: synthesis, floorplan on the frozen outline, placement with scan
stitching, clock tree with the SRAM clock advance, routing and GDS, the
full sign-off run and the project's own checks. The flow took about
4 minutes and the sign-off 27 minutes on 8 cores. The run renewed
``runs/signoff.csv``.

Key report lines
----------------

::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS duplicate_removal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: PASS, 16 chains
    reset_x: PASS, controls known for 500 cycles after reset
    check_vt_share: ok, SLVT 22.5% of standard cells, limit 32%
    check_reserved_tracks: ok, every reserved M7 track free of wires and vias
    own-checks: all passed

The reset selects built from kit cells (signoff-3) removed the raw reset
from the core logic, and the flow's hold repair on the reset inputs
closed the shift-mode hold miss.

Results
-------

The following table compares the figures with those of signoff-3.

============================  =======================  =======================
Figure                        signoff-3 (4952278)      signoff-4 (cd7223c)
============================  =======================  =======================
Verdict                       FAIL, 4 checks           PASS
Setup slack, func SS/TT/FF    +46.5 / +246.1 / +319.8  +38.3 / +219.4 / +300.3 ps
Hold slack, func SS/TT/FF     +13.5 / +11.0 / +8.9     +24.1 / +15.7 / +8.4 ps
Hold slack, shift FF          -2.3 ps                  +8.4 ps
Clock latency, skew           303 ps, 51 ps            307 ps, 42 ps
Port skew, clock slew         31 ps, 27 ps             24 ps, 31 ps
Synthesized cells             47,047                   48,212
Utilization                   56.4%                    55.2%
Router and deck markers       0                        0
Power (TT, workload)          54.2 mW                  54.0 mW
Static IR drop                1.57%                    1.59% (11.1 mV)
============================  =======================  =======================

Not checked
-----------

The deck ran on 80 of the die's 396 windows. The drop analysis feeds each
rail at all 45 of its M9 pin shapes, since no bump positions are given.
SRAM timing and power rest on the typical-only macro model and are
estimates. ASAP7 has no antenna rules and no LVS deck, so LVS traced the
metal to the cells' pins without extracting devices.
