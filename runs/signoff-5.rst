Run signoff-5: closing sign-off with the outline goal, SIGNOFF PASS
===================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
2088e07, with the outline goal in the locked limits: synthesis, the
floorplan on the frozen outline, placement, the clock tree, routing and
GDS, the full sign-off run and the project's own checks. Against
signoff-4 the flow orders the scan chains by clock tree leaf, repairs hold
once at global route with the kit's delay cells (runs hold-1 and checks-1),
and puts the M6 straps in phase with the M8 straps (run pdn-1). The RTL is
that of signoff-4. The flow took about 4 minutes and the sign-off 25 minutes.
The run renewed ``runs/signoff.csv``.

A first attempt in the same clone with ``--record --release`` stopped at
once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the record was written alone. The
release run is release-1.

Key report lines
----------------

::

    PASS  crossings    6 of 6 items passed, 118 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  constrained  19 of 19 items passed, 1406 s
    PASS  clocks       16 of 16 items passed, 1406 s
    PASS  sdc          21 of 21 items passed, 1406 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 46 s
            note: 2 faults are planted only at a release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS duplicate_removal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    scan_shift: PASS, 16 chains
    reset_x: PASS, controls known for 500 cycles after reset, last 111100
    check_vt_share: ok, SLVT 23.3% of standard cells, limit 32%
    check_reserved_tracks: ok, every reserved M7 track free of wires and vias
    own-checks: 6 checks passed on build/flow_route/results/asap7/duplicate_removal/base/6_final.def

Results
-------

The following table compares the figures with those of signoff-4. Slack
is the sign-off report's worst in the mode named.

==============================  =========================  =========================
Figure                          signoff-4 (cd7223c)        signoff-5 (2088e07)
==============================  =========================  =========================
Verdict                         PASS                       PASS, with the outline goal
Die area (goal at most 37,385)  37,385 um2, no goal        37,385 um2 (37,384.6)
Setup slack, func SS/TT/FF      +38.3 / +219.4 / +300.3    +49.6 / +232.7 / +308.7 ps
Hold slack, func SS/TT/FF       +24.1 / +15.7 / +8.4       +23.8 / +15.6 / +9.4 ps
Hold slack, shift FF            +8.4 ps                    +6.8 ps
Clock latency (SS), skew        307 ps, 42 ps              311 ps, 36 ps
Port skew, clock slew           24 ps, 31 ps               15 ps, 27 ps
Hold repair cells               not counted (route-3:      3,837 (14 after the tree,
                                6,861 + 3,271)             3,823 at global route)
Standard cells, synthesized     48,212                     48,212
Standard cells, placed          not recorded               56,684
Instances with fill, tap,       not recorded               150,120
decap and macros
Utilization                     55.2%                      54.5%
SLVT / RVT / LVT share          22.5% / 57.5% / 20.0%      23.3% / 56.4% / 20.4%
Router and deck markers         0                          0
Power (TT, workload)            54.0 mW                    54.0 mW
Static IR drop                  1.59% (11.1 mV)            0.48% (3.36 mV)
M8 straps without a stack       12 of 39                   0 of 39
==============================  =========================  =========================

Hold classes
------------

``make hold-classes`` ran in the same clone. Before the global route
stage's repair, at FF in func mode, the classes were those of hold-1 to
within a few endpoints: 1,043 port inputs (median -29.2 ps), 261 scan
neighbours (median +5.2 ps), 32 SRAM write data pins and 2 register
links, 1,340 in all. Shift mode adds 13 scan inputs from the ports and one
reset chain input. The hold repair cells end on the following pins.

=================  ======
Class              Cells
=================  ======
Port input         2,702
Scan input         588
SRAM write data    209
Other registers    338
=================  ======

On the final layout with its extracted parasitics, 3 endpoints in func
mode and 4 in shift mode stay under the 10 ps margin at FF, the least at
7.1 ps (``u_reg_reset.first_stage``, shift mode). Sign-off reads +6.8 ps
in shift mode.

Figures
-------

Five figures come from the flow's logs and the project's scripts, under
``build/`` of the clone. The following table gives each with its line.

=========================  ==========  ==================================  ====
Figure                     Value       Log or report                       Line
=========================  ==========  ==================================  ====
Starting utilization       52.2%       ``checks/floorplan.log``            ``ok    starting utilization 52.2% (cells 7425 um2, macros 11236 um2, core 35719 um2), target 52%``
RVT share of cells         56.4%       ``check_vt_share.py`` output        ``RVT        31946   56.4%``
Global-route overflow      46 tracks   ``5_1_grt.log``                     tools/logs/signoff-5.txt
Design area                19,468 um2  ``6_report.log``                    ``Design area 19468 um^2 55% utilization.``
Instances                  150,120     ``instance_count.py`` output        ``instance_count: 150120 instances, 56692 without fill, tap and decap cells (56684 standard cells and 8 macros), 93428 fill, tap and decap``
=========================  ==========  ==================================  ====

The SRAM clock advance, from the flow's final report (``sram_clock:``
lines of ``6_report.log``), is 62.2 to 69.8 ps at SS and 25.6 to 29.4 ps
at FF for banks 0, 2 and 3. Bank 1 reached only 37.7 to 38.6 ps at SS and
15.9 to 16.8 ps at FF. The tap search ended 31.3 ps late on it
(``post_cts: round 2 u_bank1 from clknet_leaf_16_clk by BUFx10_ASAP7_75t_L
31.3 ps off``), since no tree net within reach of its pin channel arrives
early enough. Its write data pins take delay cells at FF.

Power
-----

Power on the testbench workload is 54.0 mW at TT in func mode. The eight
SRAMs take 47.8 mW of it: their model's own power and the 3.5 mW that the
sign-off configuration adds to each instance. The static drop analysis
takes the same powers.

Not checked
-----------

The deck ran on 80 of the die's 396 windows, and 41,265 markers lie in
15 rules that stock blocks break too, which sign-off does not judge. The
two release faults (R1 and S1) were not planted in this run. SRAM timing
and power rest on the typical-only model and are estimates.
