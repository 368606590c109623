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
Standard cells, synthesized   47,047                   48,212
Utilization                   56.4%                    55.2%
Router and deck markers       0                        0
Power (TT, workload)          54.2 mW                  54.0 mW
Static IR drop                1.57%                    1.59% (11.1 mV)
============================  =======================  =======================

Figures
-------

Four figures of this run come from the flow's logs and the project's
checks rather than from the sign-off report. The following table gives
each with the line it comes from. The paths are under ``build/`` of the
clean checkout, where the flow's logs are in ``flow/logs`` and
``flow_route/logs``.

========================  ==========  ==============================  ====
Figure                    Value       Log or report                   Line
========================  ==========  ==============================  ====
Starting utilization      52.2%       ``checks/floorplan.log``        ``ok    starting utilization 52.2% (cells 7425 um2, macros 11236 um2, core 35719 um2), target 52%``
RVT share of cells        57.5%       ``check_vt_share.py`` output    ``RVT        34155   57.5%``
Global-route overflow     18 tracks   ``5_1_grt.log``                 tools/logs/signoff-4.txt
Design area               19,725 um2  ``6_report.log``                ``Design area 19725 um^2 55% utilization.``
========================  ==========  ==============================  ====

The utilization is that of the first floorplan on the frozen core. Its log
(``2_1_floorplan.log``) gives ``outline: cells 7423.9 um2 (scan flops
counted), macros 11235.8 um2``, which is 52.2% of the 35,719 um2 core. The
RVT line comes from ``scripts/check_vt_share.py``, run again on the routed
DEF of this build (``6_final.def``). The script is the same as at commit
cd7223c, and it repeats the run's own line (SLVT 22.5%). It counts the
59,384 standard cells and leaves out tap, fill and decap cells. The
overflow is that after the timing repair and its incremental route, while
the first pass of global routing left 28 tracks on 26 gcell edges. The
design area is the same after global routing and in the final report.

Power
-----

Sign-off computes power at TT in func mode, with the activity of the
testbench's workload run. Every cell and every SRAM gets its power from
its Liberty view, and the configuration's ``[power] macro_mw`` then adds
3.5 mW to each of the eight SRAM instances. The specification's 3.5 mW
estimate is therefore added to the SRAM model's own power rather than
taking its place. The following table gives the parts of the 53.98 mW,
from ``power/instances.tsv`` and ``report.json``.

=============================  ==========
Part                           Power (mW)
=============================  ==========
Standard cells                 6.23
SRAM model, 8 instances        19.75
Added by macro_mw, 8 x 3.5     28.00
Total                          53.98
=============================  ==========

Each SRAM model gives 2.44 to 2.49 mW, of which 2.29 mW is internal power,
0.02 to 0.07 mW switching and 0.13 mW leakage. With the added 3.5 mW each
instance counts 5.94 to 5.99 mW, and the eight make 47.75 mW
(``macro_power_mw``), the 47.8 mW given for the SRAMs.

The drop analysis takes the same power for each instance. Each SRAM
therefore draws about 6.0 mW there, against the 3.5 mW that the
specification names for IR analysis, and the drop is that of a larger load
than the specification asks for. The report's items (check, item, text)
and the drop analysis logs (``ir/VDD.log``, ``ir/VSS.log``) read::

    power  total     53.98 mW on the run test=workload, mode func, corner TT
    ir     drop/VDD  1.5869 % (at most 3), 11.1 mV at u_slot_table.slot_valid[280]$_SDFFE_PP0P_ (166.563, 109.35)
    ir     drop/VSS  1.4824 % (at most 3), 10.4 mV at u_slot_table.slot_valid[283]$_SDFFE_PP0P_ (166.563, 109.08)
    Total power      : 5.40e-02 W
    Percentage drop  : 1.59 %
    Percentage drop  : 1.48 %

Activity comes from a simulation without cell delays, so glitch power is
left out.

Not checked
-----------

The deck ran on 80 of the die's 396 windows. The drop analysis feeds each
rail at all 45 of its M9 pin shapes, since no bump positions are given.
SRAM timing and power rest on the typical-only macro model and are
estimates. ASAP7 has no antenna rules and no LVS deck, so LVS traced the
metal to the cells' pins without extracting devices.
