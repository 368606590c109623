Run recovery-2: first layouts of release 1.5
============================================

What was run
------------

``make RECOVERY=1 route`` on release 1.4's patched copy synthesized afresh
(49,723 cells), first with release 1.3's flow unchanged (layout A), then
with the new tree settings and gate centring (B), then with the SRAM
advance aimed at FF and a tap for the fit-worker gates (C), and last on
release 1.5's RTL with its clock gates (D). Each layout took about 3.5
minutes. Hold cells were counted by ``flow/hold_cells.tcl`` on the global
route database, where hold repair ends. Standard-cell power of D comes from
``signoff run ... --only power``.

Results
-------

The following table gives the main figures of each layout against
release 1.4.

======================  =======  =======  =======  =======  ==========
Figure                  1.4      A        B        C        D
======================  =======  =======  =======  =======  ==========
Hold repair cells       3,453    4,553    4,724    1,672    1,749
 port input             2,754    n/a      n/a      388      602
 scan link              441      n/a      n/a      n/a      548
 SRAM input             148      n/a      n/a      n/a      99
 other                  110      n/a      n/a      773      500
Tree latency at CTS     300-330  296-320  244-276  244-276  245-281
(SS, ps)
Standard cells          58,798   59,744   n/a      n/a      56,282
SLVT cells              14,821   14,030   n/a      n/a      17,876
Standard-cell power     6.902    n/a      n/a      n/a      4.741
(mW, TT)
======================  =======  =======  =======  =======  ==========

Layout A shows that release 1.3's flow alone does not recover anything
on the new netlist. The tree of B (large buffers, leaves at 45 ps) is
about 50 ps shorter at CTS but leaves hold as it was. In C the tap moved
the fit-worker registers 17.5 ps ahead of the mean at FF, and port-input
cells fell from about 2,750 to 388, while 773 cells appeared one stage in:
the slot table's entry registers, which take the port records through the
admission multiplexer, and lanes whose gates the retard step delays. The
SRAM taps reached 26 to 37 ps at FF on every bank.

D has release 1.5's clock gates. Standard-cell power fell to 4.74 mW,
31% below release 1.4's, so the power target is met by the gates alone.
The routing stage's repair then resized 11,843 cells, 8,366 of them by
threshold, while setup was already met, and the SLVT count rose to 17,876,
above release 1.4's.

Log lines::

    post_cts: 1004 port registers behind 4 gates, advance slow  41.7 ps  fast  18.0 ps
    [INFO RSZ-0032] Inserted 1749 hold buffers.
    figures: power_mw=53.594

Not run
-------

Only D was signed off, and only for power. Setup and hold were read from
the flow's own reports.
