Run x64-12: one tap a bank, with a buffer for each stack level
==============================================================

What was run
------------

``make x64`` with three changes over run x64-10, each from an earlier
run:

1. One SRAM tap a bank on the tree, as in release 1.5, driving a BUFx8
   for each level of the bank's stacks, placed 4 um from that level's
   clock pins, with the tap 8 um from the inner pins. Run x64-8 showed
   that a tap for each level put eight long branches on the ungated tree
   (0.25 mW). The channel blockage is cut 10 um inwards of the inner
   clock pins for them (run x64-3 had them legalized out of the channel).
2. The taps and level buffers held before tuning, and the taps freed
   again afterwards: a held tap that tuning had sized up overlapped its
   held level buffer and stopped the first attempt (DPL-0033).
3. Routing obstructions on M1 to M3 over the space between the stacked
   macros (run x64-11).

Results
-------

==============================  ============  ============
Figure                          x64-10        x64-12
==============================  ============  ============
Router markers                  0             0
Setup at SS, flow               +37.4 ps      +26.8 ps
Hold at FF, flow                +8.5 ps       +9.0 ps
Hold repair cells               1,082         820
Port input, scan, SRAM, other   6, 201, 1,    4, 178, 186,
                                874           452
Standard cells                  57,972        56,148
SLVT cells                      4,127         4,192
Overflow after repair           101 tracks    59 tracks
SRAM advance at FF, flow        34.4 to 44.1  10.9 to 38.8
                                ps            ps
==============================  ============  ============

Every target read on the flow's figures was met but the SRAM advance: the
north banks' taps, one buffer stage longer than before, came 17.1 and
15.5 ps late from the earliest net they may use, and their macros were
10.9 to 14.0 ps ahead of their registers at FF (186 SRAM-input hold
cells). The south banks reached 31.6 to 38.8 ps.
