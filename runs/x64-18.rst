Run x64-18: the held-request mend in release 1.6's layout, by ECO
=================================================================

What was run
------------

``make x64`` at commit f3b7dd4 rebuilt the layout of run x64-14 from the
sources without the mend (DEF md5 da94c79c, byte for byte) and carried
the mend into it as the flow variant ``held``, with the patch of run
recovery-8, in a minute and a half. ``signoff run
signoff/duplicate_removal_x64.toml --record`` judged it in 27 minutes and
wrote release 1.6's rows of ``runs/signoff.csv``. ``make -k own-checks
OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1`` ran the project's
checks, and ``make x64-held-equivalence`` proved the mended netlist equal
to the mended RTL in 23 seconds.

Key report lines::

    held patch: scan link from request_level to u_csr_bridge.write_data_hold\[27\]$_DFFE_PP_/SI
    held patch: take condition u_csr_bridge._309_ from u_csr_bridge._578_ (AND3x2_ASAP7_75t_L)
    held patch: take condition gated before its 4 loads
    held patch: 6 cells added
    eco route: 14 nets touched, 8 of them had wires
    SIGNOFF PASS duplicate_removal_x64: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  faults       12 of 12 items passed
    standard-cell power (mW)            5.274          4.9  at most 5.145 (5% above)  FAIL
    check_overflow: FAIL, 98 tracks over capacity on 95 edges after repair, above 97

The ECO
-------

Release 1.6's synthesis makes the take condition from ``request_level``'s
next value rather than from ``csr_req``, so the patch gates the condition
where it leaves its gate, ahead of its four loads (the inverter of its
complement and three buffers), with an AND2x4. The rest is as in run
recovery-8: the flag's flip-flop after ``request_level`` on the
``reg_clk`` chain, two gates for its next value and two for
``request_level``'s. No cell moved, route repair added none, and the
router left no marker. Besides the 14 nets of the patch, the router moved
the wires of one neighbouring net, ``u_csr_file._0932_`` (24.5 to
24.8 um), whose pins did not change. ``make x64`` compares the two DEFs
with ``scripts/compare_routing.py`` (commit 3fa1bed): the other 65,955
cell statements, the pins and the special nets are equal, and the one
clock leaf that changed gained only the flag's flip-flop.

Results
-------

The following table gives the figures of sign-off and the own checks
against run x64-15.

==========================================  ==================  ==================
Figure                                      Run x64-15          Run x64-18
==========================================  ==================  ==================
Setup at SS, func                           +26.9 ps            +26.9 ps
Hold at FF, func and shift                  +9.1 ps             +9.1 ps
Power at TT, standard cells                 102.58, 5.274 mW    102.58, 5.274 mW
Standard cells without spares, area         56,252, 8,066.8     56,258, 8,067.6
SLVT cells                                  3,610               3,610
Hold repair cells                           1,171               1,171
Fix sites, worst (control, slot table)      89.3, 70.0 ps       89.2, 70.0 ps
Spare reach                                 10.56 um            10.56 um
Overflow after repair (global route)        98 tracks           98 tracks
Chain 15                                    83, inverting       84, non-inverting
Instances, all and without fill             150,762 / 58,159    150,766 / 58,165
==========================================  ==================  ==================

Twelve of the fourteen own checks pass, and the same two fail as in run
x64-15: standard-cell power and overflow. The cell bound is now 57,013,
1% above release 1.5's 56,449 with the mend. The signed-off DEF has the
md5 e68421ea, and a clean checkout of commit 6080262 rebuilt it byte for
byte (run release-7).
