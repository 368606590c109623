Run x64-17: release 1.6 with the mend, laid out anew (not kept)
===============================================================

What was run
------------

At commit fd6bbe8 ``make x64`` synthesized release 1.6's RTL with the
held-request mend and laid it out anew with release 1.6's flow (6
minutes). ``signoff run signoff/duplicate_removal_x64.toml --record``
judged it in 26 minutes, and the own checks ran with ``make -k``.

Key report lines::

    SIGNOFF PASS duplicate_removal_x64: 30 passed; not applicable: antenna, rebuilt, levels, record
    u_csr_file             45.2 ps  FAIL  at u_csr_file.counter[2][16]$_SDFF_PP0_/D
    standard cells                      58068        56867  at most 57435 (1% above)  FAIL
    standard-cell power (mW)            5.264          4.9  at most 5.145 (5% above)  FAIL
    check_overflow: FAIL, 128 tracks over capacity on 125 edges after repair, above 97
    hold_cells: FAIL, 1573 hold repair cells, above the bound of 1200

Results
-------

Synthesis gave 50,948 cells and 14,015 SLVT cells against 49,506 and
12,658 without the mend, 815 more in the merge unit alone, although only
the bridge's RTL changed. The layout passed sign-off (setup +27.3 ps at
SS, hold +9.1 ps at FF, twelve faults caught) but missed five own targets
where run x64-15 missed two: standard cells, standard-cell power,
overflow, hold repair cells (1,573) and the fix-site margin, which the
event counters' saturating increment missed by 14.8 ps. That path runs
from ``u_dedup_control.count_overflow`` through 21 gates, 12 of them
LVT or RVT, with the launch clocked 49 ps after the capture. The routed
recovery had judged it above 72 ps on the flow's timing. SLVT cells
(3,952), the SRAM advance (36.9 to 57.5 ps), the leaf slew (56.6 ps), the
spare reach and the census passed.

Release 1.6's layout of run x64-14 was therefore kept, and the mend went
into it as an ECO (run x64-18). Nothing of this layout is used.
