Run checks-4: release 1.5's own checks seen failing
===================================================

Each check that release 1.5 adds was run once on an input that must fail
it. The following table gives the input and the line that each printed.

============================  ===================================  =====================================================
Check                         Bad input                            Result
============================  ===================================  =====================================================
``check-recovery``            layout A of run recovery-2 (release  ``check_recovery: FAIL`` (59,744 standard cells,
                              1.3's flow on the new netlist)       area 8,306.6 um2, 6.902 mW against 6.350)
``check-recovery``            layout D of run recovery-2           ``FAIL`` (17,876 SLVT cells against 14,821)
``check-overflow``            bound of 50 tracks on layout A       ``check_overflow: FAIL, 63 tracks over capacity
                                                                   on 62 edges after repair, above 50``
``check-overflow``            a log without a global route report  ``check_overflow: FAIL, no overflow report``
``check-hold-cells``          release 1.4                          ``3453 hold repair cells, above the bound of 1200``
``check-sram-advance``        release 1.4                          FAIL on banks 1 to 3 (14.5 to 18.7 ps at FF)
``check-leaf-slew``           release 1.4                          ``1 leaf nets above 60 ps`` (67.2 ps with the load,
                                                                   at a fit-worker gate)
``port-timing``               a folder without a sign-off run      ``port-timing: no sign-off run``
``recovery-source``           a patch that changes the testbench   ``recovery: FAIL, the patches change release 1.4's
                                                                   testbench or model``
``recovery-bench``            a gate enable without the reset      ``BENCH FAIL output record differs`` (directed and
                              term (slot table, half 0, group 0)   resets runs, both simulators)
``recovery-rtl-equivalence``  the same                             NOT-EQUIVALENT (exit 1, 50 s)
============================  ===================================  =====================================================

The checks of the layout also passed with looser bounds on release 1.4
(4,000 hold cells, 14 ps of advance, 70 ps of slew), so each reads its
figure and fails on the bound alone. A missing database, sign-off run or
platform folder fails each of them with a non-zero exit.
