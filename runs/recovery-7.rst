Run recovery-7: release 1.5 with the mend, laid out anew (not kept)
===================================================================

What was run
------------

At commit fd6bbe8 the held-request mend stood among release 1.5's RTL
patches, so ``make recovery`` synthesized the mended RTL and laid it out
anew with release 1.5's flow (7 minutes). ``signoff run
signoff/duplicate_removal_recovery.toml --record`` judged it in 23 minutes
and ``make own-checks OWN_CONFIG=signoff/duplicate_removal_recovery.toml
RECOVERY=1`` ran the project's checks. ``make recovery-rtl-equivalence``
proved the netlist equal to release 1.4's RTL with the mend (4 minutes
12 seconds).

Key report lines::

    SIGNOFF PASS duplicate_removal_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record
    check_recovery: PASS ... standard-cell power (mW)  4.984  6.902  at most 6.350 (8% below)  ok
    check_overflow: PASS, 92 tracks over capacity on 89 edges after repair, at most 97
    hold_cells: ok, 952 hold repair cells, at most 1200
    FAIL sram_advance: u_bank0.u_sram_low.u_macro advance 10.9 ps at FF, below 23 ps

Results
-------

Four more cells in the bridge (446 against 442) moved synthesis by 412 cells
(49,910 against 49,498 without the mend), most of them in the merge unit
and the slot table, and the layout that followed was a different one.
Sign-off passed with setup +27.0 ps at SS and hold +8.7 ps at FF, but the
SRAM clock advance at FF fell to 10.9 to 26.6 ps, against at least 23 ps
a bank and 29.8 to 37.2 ps in run recovery-6: the tap search aims at
31 ps on placement estimates and landed at 15 to 27 ps on this placement.
The make target stopped there, so the leaf-slew check did not run.

Release 1.5's signed-off layout was therefore kept, and the mend went
into it as an ECO (run recovery-8). Nothing of this layout is used.
