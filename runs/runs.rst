Runs
====

Each run that decided something has a record of its own beside this
table. Netlist is the cell count of synthesis with the eight SRAM macros
included.

Setup and Hold give the signed worst slack in ps, so that a positive
figure is the margin left. Setup is read at SS and hold at FF. Up to
placement, timing uses placement parasitics and ideal clocks, and there
is no hold figure. From the clock tree on, it is that of the stage's own
report with propagated clocks, and at sign-off that of the sign-off
report in the worst mode, with extracted parasitics and derates. The
flow's ``wns`` lines clip a positive slack to 0.0, so "not recorded"
marks a stage whose signed slack was not kept, and "not run" one whose
run did not read timing. TNS is the total negative setup slack.

Overflow is that of the stage's global route, or of a trial global route
of the placed design, in tracks over the adjusted capacity. Area is the
design area with macros from the stage's last report, and DRC counts the
router's markers, or the deck's at sign-off. Instances counts the routed
layout's instances with fill, tap and decap cells and macros, and after
the slash without fill, tap and decap cells. The table lists the runs in
the order in which they were made. The records of runs that built no
layout (checks-1 to checks-4, equivalence-1, bench-1, faults-1,
handoff-1 to handoff-8, study-1 and recovery-1) have no row. The eco rows are release 1.1, an ECO
on release 1.0's layout, whose netlist is the patched RTL's synthesis.
The release-2 row gives release 1.1, and release 1.0's figures in that
run are those of release-1. The grade rows are release 1.2, whose
netlist is the patched RTL's synthesis at 1,111 ps, and their setup is
at that period. Runs grade-1 to grade-3 were judged by sign-off's slack
check alone, and their DRC column gives the router's markers. The
release-3 row gives release 1.2, and the figures of releases 1.0 and 1.1
in that run are those of release-2. The spares rows are release 1.3, the
grade's netlist with spare groups added in layout. Runs spares-1 and
spares-2 were judged by parts of sign-off, run spares-3 by the router's
own timing, and their overflow is that of the first global route. The
release-4 row gives release 1.3, and the figures of releases 1.0 to 1.2
in that run are those of their records. The truncation rows are release
1.4, a metal-only fix of release 1.3's layout, whose netlist is the
patched RTL's synthesis (which equivalence holds the layout to). They add
no cell, so area and instances are release 1.3's, and they run no global
route of the whole design. Runs truncation-1 to truncation-3 were judged
by parts of sign-off. The release-5 row gives release 1.4, and the
figures of releases 1.0 to 1.3 in that run are those of their records.
The recovery rows are release 1.5, release 1.4's function with its clock
gates laid out anew; their netlist is that of the gated RTL (49,173 cells
with the first set of gates, 49,490 with the final one). Run recovery-1
broke release 1.4 down and built no layout. Runs recovery-2, recovery-3
and recovery-5 were judged by the flow's own timing, run recovery-4 by a
sign-off run whose figures were not kept, and each gives its decisive
layout. The release-6 row gives release 1.5, and the figures of releases
1.0 to 1.4 in that run are those of their records. The x64 rows are
release 1.6, release 1.5's RTL on sixteen 256x64 macros, whose netlist
(49,506 cells) counts the sixteen macros. Runs x64-1 to x64-14 were
judged by the flow's own timing, and their DRC column gives the router's
markers; runs x64-9 to x64-11, x64-13 and x64-16 were laid out in a
checkout of their own. Run x64-8 also holds that layout's first sign-off, and run
x64-15 is the sign-off of run x64-14's layout. Runs recovery-7 and x64-17
laid out the RTL with the held-request mend anew; their netlist is the
mended synthesis, and their area and instances were not kept. Runs
recovery-8 and x64-18 are the mend made by ECO on the layouts of runs
recovery-6 and x64-14, whose netlist column gives the mended synthesis
that sign-off holds them to. Runs bench-2, handoff-10 and bench-3 built
no layout.
The release-7 row gives release 1.6, and release 1.5's figures in that run
are those of run recovery-8.

============  =======  ==========  ============  ========  ============  ========  =====  ============  =================
Run           Netlist  Stage       Setup (ps)    TNS (ps)  Hold (ps)     Overflow  DRC    Area (um2)    Instances
============  =======  ==========  ============  ========  ============  ========  =====  ============  =================
place-1       47,666   placement   -74.5         -11,102   ideal         194       n/a    19,247        n/a
place-2       47,666   placement   +6.8          0.0       ideal         114       n/a    19,230        n/a
place-3       47,666   floorplan   n/a           n/a       n/a           n/a       n/a    n/a           n/a
place-4       47,055   placement   not recorded  0.0       ideal         206       n/a    19,210        n/a
cts-1         47,055   clock tree  +24.8         0.0       +3.3          n/a       n/a    n/a           n/a
route-1       47,055   route       not run       not run   not run       228       0      19,911        not recorded
cts-2         47,055   clock tree  +28.5         0.0       +10.0         n/a       n/a    19,286        n/a
route-2       47,055   GDS         +29.2         0.0       +3.4          228       0      19,911        not recorded
signoff-1     47,055   sign-off    +41.1         0.0       +1.9          228       185    19,911        not recorded
route-3       47,055   GDS         +31.5         0.0       +8.7          126       0      20,138        not recorded
signoff-2     47,055   sign-off    not run       not run   not run       126       0      20,138        not recorded
signoff-3     47,055   sign-off    +46.5         0.0       -2.3          126       0      20,138        not recorded
signoff-4     48,220   sign-off    +38.3         0.0       +8.4          18        0      19,725        not recorded
pdn-1         48,220   GDS         +32.7         0.0       +9.1          73        0      19,764        not recorded
hold-1        48,220   sign-off    +47.0         0.0       +6.3          48        0      19,468        150,060 / 56,708
signoff-5     48,220   sign-off    +49.6         0.0       +6.8          46        0      19,468        150,120 / 56,692
release-1     48,220   sign-off    +49.6         0.0       +6.8          46        0      19,468        150,120 / 56,692
eco-1         48,216   sign-off    +49.5         0.0       +7.0          n/a       n/a    not recorded  not recorded
eco-2         48,216   sign-off    +49.4         0.0       +7.2          n/a       0      19,499        150,466 / 56,937
release-2     48,216   sign-off    +49.4         0.0       +7.2          n/a       0      19,499        150,466 / 56,937
grade-1       49,376   sign-off    +48.4         0.0       -24.5         59        0      not recorded  not recorded
grade-2       49,376   sign-off    +33.9         0.0       +8.7          96        0      19,676        153,733 / 59,063
grade-3       49,376   sign-off    +42.3         0.0       +8.9          91        0      19,656        153,317 / 58,943
grade-4       49,376   sign-off    +42.3         0.0       +8.9          91        0      19,656        153,317 / 58,943
release-3     49,376   sign-off    +42.3         0.0       +8.9          91        0      19,656        153,317 / 58,943
spares-1      49,376   sign-off    +30.0         0.0       +8.6          91        n/a    not recorded  not recorded
spares-2      49,376   sign-off    not recorded  n/a       not recorded  72        n/a    not recorded  not recorded
spares-3      49,376   GDS         +20.0         0.0       +7.7          69        n/a    not recorded  not recorded
spares-4      49,376   sign-off    +42.3         0.0       +8.1          99        0      19,978        152,400 / 60,575
release-4     49,376   sign-off    +42.3         0.0       +8.1          99        0      19,978        152,400 / 60,575
truncation-1  49,715   sign-off    +42.1         0.0       +7.3          n/a       0      19,978        152,400 / 60,575
truncation-2  49,715   sign-off    +42.1         0.0       +7.3          n/a       n/a    19,978        152,400 / 60,575
truncation-3  49,715   sign-off    +42.3         0.0       +8.1          n/a       n/a    19,978        152,400 / 60,575
truncation-4  49,715   sign-off    +42.3         0.0       +8.1          n/a       0      19,978        152,400 / 60,575
release-5     49,715   sign-off    +42.3         0.0       +8.1          n/a       0      19,978        152,400 / 60,575
recovery-2    49,173   GDS         +34.1         0.0       +9.8          not rec.  n/a    not recorded  not recorded
recovery-3    49,173   GDS         not recorded  n/a       not recorded  not rec.  n/a    not recorded  not recorded
recovery-4    49,173   sign-off    not recorded  0.0       not recorded  94        0      not recorded  not recorded
recovery-5    49,490   GDS         not recorded  n/a       not recorded  79        n/a    not recorded  not recorded
recovery-6    49,490   sign-off    +21.7         0.0       +8.1          64        0      19,745        149,771 / 58,220
release-6     49,490   sign-off    +21.7         0.0       +8.1          64        0      19,745        149,771 / 58,220
x64-1         49,506   GDS         +39.1         0.0       +7.6          77        8      not recorded  not recorded
x64-2         49,506   GDS         +27.0         0.0       +9.6          75        n/a    not recorded  not recorded
x64-3         49,506   GDS         +11.1         0.0       +9.6          74        n/a    not recorded  not recorded
x64-4         49,506   GDS         +17.0         0.0       +9.1          77        n/a    not recorded  not recorded
x64-5         49,506   GDS         +26.9         0.0       +9.5          79        n/a    not recorded  not recorded
x64-6         49,506   GDS         +15.8         0.0       +9.6          81        n/a    not recorded  not recorded
x64-7         49,506   GDS         +35.2         0.0       +9.4          79        n/a    not recorded  not recorded
x64-8         49,506   sign-off    +27.1         0.0       +8.4          96        8      19,588        not recorded
x64-9         49,506   GDS         not recorded  n/a       not recorded  113       8      not recorded  not recorded
x64-10        49,506   GDS         +37.4         0.0       +8.5          101       0      not recorded  not recorded
x64-11        49,506   GDS         +19.6         0.0       +9.8          90        8      not recorded  not recorded
x64-12        49,506   GDS         +26.8         0.0       +9.0          59        0      not recorded  not recorded
x64-13        49,506   route       not run       not run   not run       not rec.  2      not recorded  not recorded
x64-14        49,506   GDS         +41.2         0.0       +9.2          98        0      not recorded  not recorded
x64-15        49,506   sign-off    +26.9         0.0       +9.1          98        0      19,555        150,762 / 58,159
x64-16        49,506   GDS         +31.3         0.0       +7.6          57        0      not recorded  not recorded
recovery-7    49,902   sign-off    +27.0         0.0       +8.7          92        0      not recorded  not recorded
x64-17        50,932   sign-off    +27.3         0.0       +9.1          128       0      not recorded  not recorded
recovery-8    49,902   sign-off    +21.7         0.0       +8.1          64        0      19,746        149,781 / 58,226
x64-18        50,932   sign-off    +26.9         0.0       +9.1          98        0      19,783        150,766 / 58,165
release-7     50,932   sign-off    +26.9         0.0       +9.1          98        0      19,783        150,766 / 58,165
============  =======  ==========  ============  ========  ============  ========  =====  ============  =================
