Run recovery-4: SLVT held back, and the first sign-off
======================================================

What was run
------------

Layout D of run recovery-2 had 17,876 SLVT cells because the routing
stage's repair resizes every cell for slack in hand once setup is met. Two
changes followed: SLVT cells barred from that repair (a hook before global
route), and a stage on the routed layout, ``flow/recovery/recover_routed.tcl``,
that puts each combinational SLVT cell back to its LVT twin where every
path through it keeps 60 ps at SS in the fix-site units and 20 ps
elsewhere, on the flow's extracted parasitics. The SRAM taps were aimed at
32 ps at FF. ``signoff run signoff/duplicate_removal_recovery.toml`` then
judged the layout (20 minutes).

Results
-------

The following table gives the layout against release 1.4.

=======================  ========  =======
Figure                   1.4       E
=======================  ========  =======
Hold repair cells        3,453     1,092
 port input              2,754     8
 scan link               441       524
 SRAM input              148       198
 other                   110       362
Standard cells           58,798    56,535
Cell area (um2)          8,279.9   8,125.8
SLVT cells               14,821    3,934
Overflow after repair    97        94
=======================  ========  =======

Log lines::

    pre_grt: SLVT cells barred from the routing stage's repair
    [INFO RSZ-0032] Inserted 1090 hold buffers.
    recover_routed: 8032 of 10998 SLVT cells back to LVT, 2966 kept
    SIGNOFF FAIL duplicate_removal_recovery (not signed off): 28 passed; failed: rtl, clocks, record

Sign-off passed slack, electrical, crossings, equivalence, gate-level
simulation, LVS, DRC, IR, power and all ten faults. Three checks failed:

- ``rtl``: the reading of the RTL made memories of two arrays of registers
  that several clocks write, the event counters and the dedup entries'
  fields, once each element had a gate of its own. Those gates were taken
  out of the RTL change (run recovery-5). The testbench deposits into the
  counter array, so the array could not be split.
- ``clocks``: the ``[[timing.offset]]`` entry also named the fit-worker
  gates, which are no registers. The entry now names the registers alone.
- ``record``: release 1.5 had no rows yet.

Scan links (524) were now the largest class: 325 of the repaired hops
joined registers of different clock gates.
