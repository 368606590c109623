Run grade-1: first layout of the 900 MHz grade
==============================================

What was run
------------

On commit 55d28d9 with the first version of the grade's steps, which
commit 8f6a4da took in together with this run's fix, ``make grade``:
synthesis of release 1.1's patched RTL with the grade's constraints,
then the grade's flow variant to GDS with the fixes of run study-1
(copies of wide merge drivers, handshake gates beside their ports,
capture gates retarded where a path still fails after the tree, SRAM
taps from anywhere within 300 um). The layout took 3 minutes at 8
threads. Sign-off was run on it with ``--only slack``.

Result
------

Setup met 1,111 ps at every corner, with +48.4 ps at SS, and the
retarding step found no failing path after the tree's repair. Hold
failed at FF in both modes at four inputs of bank 0's SRAMs::

    fail hold/func/FF: -0.024497 ns (at least 0), u_bank0.chip_enable$_DFF_P_/QN to u_bank0.u_sram_high.u_macro/ce_in; 4 of 15644 endpoints miss, by 0.07412 ns in all
    fail hold/shift/FF: -0.024497 ns (at least 0), u_bank0.chip_enable$_DFF_P_/QN to u_bank0.u_sram_high.u_macro/ce_in; 4 of 15663 endpoints miss, by 0.07412 ns in all

The copy step split four drivers of 18 to 37 loads (the operand select
among them) into eight copies, and the handshake gates moved 16 to 62 um
towards their ports.

Diagnosis
---------

The SRAM clock taps were tuned in three rounds, and in the last round
three banks took their tap from the same leaf net, ``clknet_leaf_2``.
Each tap's buffer loads that net, so every later tap slowed the earlier
ones, and bank 0 ended 35 ps short of its 60 ps advance at SS and 8 ps
late at FF. Its SRAM then captures the chip enable after the register
that drives it has changed. The hold repair at global route had seen the
same, but a hold buffer on the enable could not cover 50 ps of SRAM hold
behind a late clock. The following table gives each bank's advance,
the mean clock arrival of its registers less that of its SRAMs, in ps.

================  ==============  ==============
Bank              Advance at SS   Advance at FF
================  ==============  ==============
0                 24.6 to 25.0    -9.2 to -8.8
1                 42.7 to 43.8    4.8 to 5.9
2                 69.5 to 70.3    31.8 to 32.5
3                 43.6 to 44.0    16.7 to 17.1
================  ==============  ==============

Fix
---

The tap tuning takes an option, ``SRAM_CLOCK_TAP_OWN_NET``, under which
no two banks share a tree net. The grade sets it. Release 1.0 does not,
and its rebuilt layout is the same as before, byte for byte (run
grade-2).

Figures
-------

The following table gives the run's figures. Slack is in ps.

=========================  =========================
Figure                     grade-1
=========================  =========================
Setup, func, SS/TT/FF      +48.4 / +198.5 / +262.5
Hold, func, SS/TT/FF       +21.8 / +3.6 / -24.5
Hold, shift, FF            -24.5
Setup, shift, SS           +848.2
SLVT share at placement    24.8%
Overflow at placement      94 tracks
Router markers             0
=========================  =========================

Power, drop, the deck and the other sign-off checks were not run on
this layout.
