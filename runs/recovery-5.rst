Run recovery-5: chains by clock branch, and the final settings
==============================================================

What was run
------------

Four changes, each judged by its hold cells at global route:

1. Scan chains visit the leaves of one clock branch together, branches in
   falling order of their clock arrival at FF, with the fit-worker
   registers as one branch at the end (``::scan_leaf_branch`` in
   ``flow/scan_reorder.tcl``, filled by ``flow/recovery/post_cts.tcl``).
2. The RTL change without the gates of the event counters and dedup
   entries (run recovery-4): 20 gates and 1,201 registers in place of 30
   and 1,560.
3. The SRAM taps aimed at 28, 31, 34 and 36 ps at FF.
4. The SLVT bar of run recovery-4 taken out again, leaving the routed
   recovery stage alone to hold the SLVT count.

Results
-------

The following table gives the hold cells by class, the cells and the SLVT
count of each layout.

=================  ======  ======  ======  ======  ======  ======
Layout             F       G       H       J       K       L
=================  ======  ======  ======  ======  ======  ======
RTL gates          30      20      20      20      20      20
SRAM aim (ps, FF)  36      36      28      31      31      34
SLVT bar           yes     yes     yes     yes     no      no
Port input         51      8       2       8       8       n/a
Scan link          187     154     139     137     144     n/a
SRAM input         2       85      429     268     278     n/a
Other              288     891     506     446     467     n/a
Total              528     1,138   1,076   859     897     1,068
Standard cells     55,976  57,792  57,625  57,362  56,329  57,398
SLVT cells         3,644   4,565   3,688   3,593   3,783   4,217
=================  ======  ======  ======  ======  ======  ======

Ordering the chains by branch took the scan-link cells from 524 to about
150. With fewer gates the other class rose, mainly at the output drain's
data registers and the slot table's entries, and it moves by a few hundred
cells with the SRAM aim: an early SRAM clock helps the write paths and
costs the read paths as much. Barring SLVT at global route made the repair
insert 1,291 buffers in place of 852, which cost the cell target (G, H
and J miss it by 64 to 494 cells), while the routed recovery stage brings
the SLVT count to under 4,300 either way. Layout K has release 1.5's
settings; run recovery-6 adds the changes for the fix-site margin
and the leaf slew.

Not run
-------

Only K was signed off. The spread of the hold count between settings that
differ little (528 to 1,138) shows that it depends on the tree's
particular result; the count is held by the own check, not by a margin.
