Runs
====

Each run that decided something has a record of its own beside this
table. Timing is at the SS corner with placement parasitics and ideal
clocks, overflow is that of a trial global route of the placed design in
tracks over the adjusted capacity, and area is the design area with
macros after detailed placement. From the clock tree on, timing is that
of the stage's own report with propagated clocks, hold is read at FF, and
DRC counts the router's markers, or the deck's at sign-off.

========  =========  ==========  ========  =========  ========  ========  =====  =========
Run       Netlist    Stage       WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
========  =========  ==========  ========  =========  ========  ========  =====  =========
place-1   47,666     placement   -74.5     -11,102    ideal     194       n/a    19,247
place-2   47,666     placement   0.0       0.0        ideal     114       n/a    19,230
place-3   47,666     floorplan   n/a       n/a        n/a       n/a       n/a    n/a
place-4   47,055     placement   0.0       0.0        ideal     206       n/a    19,210
cts-1     47,055     clock tree  0.0       0.0        0.0 (SS)  n/a       n/a    n/a
route-1   47,055     route       n/a       n/a        n/a       228       0      19,911
cts-2     47,055     clock tree  0.0       0.0        0.0 (FF)  n/a       n/a    19,286
route-2   47,055     GDS         0.0       0.0        0.0 (FF)  228       0      19,911
signoff-1 47,055     sign-off    0.0       0.0        0.0 (FF)  228       185    19,911
route-3   47,055     GDS         0.0       0.0        0.0 (FF)  126       0      20,138
signoff-2 47,055     sign-off    n/a       n/a        n/a       126       0      20,138
signoff-3 47,047     sign-off    0.0       0.0        -2.3 (FF) 126       0      20,138
signoff-4 48,212     sign-off    0.0       0.0        0.0 (FF)  18        0      19,725
========  =========  ==========  ========  =========  ========  ========  =====  =========
