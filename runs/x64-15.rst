Run x64-15: release 1.6 signed off, two own targets missed
==========================================================

What was run
------------

The layout of run x64-14 (commit f8457fb), judged by ``signoff run
signoff/duplicate_removal_x64.toml --record`` at commit 6c9af7d in 24
minutes, after a first attempt at f8457fb failed on the frozen check and
two faults (below). ``make -k own-checks
OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1`` ran the project's
checks, ``make X64=1 breakdown`` and ``make X64=1 port-timing`` read the
sign-off run, and ``make handoff-x64`` wrote the views (run handoff-9).

Key report lines::

    SIGNOFF PASS duplicate_removal_x64: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  faults       12 of 12 items passed
    check_macro_census: ok, 16 fakeram_256x64 and no other macro in each of 5 files
    check_spares: PASS, 1891 spares in 124 groups, farthest functional cell 10.56 um (u_bank1._1024_)
    hold_cells: ok, 1171 hold repair cells, at most 1200
    leaf_slew: ok, every leaf at most 60 ps with the added load
    standard-cell power (mW)            5.274          4.9  at most 5.145 (5% above)  FAIL
    check_overflow: FAIL, 98 tracks over capacity on 95 edges after repair, above 97

Twelve of the fourteen own checks pass; check-recovery fails on
standard-cell power and check-overflow on the overflow. The signed-off
DEF has the md5 da94c79c (sha256 5e7a88d0), and ``make x64`` rebuilt it
byte for byte after a change of its hooks' dates.

The first attempt
-----------------

At commit f8457fb sign-off failed on two checks. ``frozen`` refused
release 1.5's layout written without any cell (``start.v holds no cell``),
so ``make x64-slot`` now writes it without the eight 256x128 macros and
their pins alone. ``faults`` failed on two spare faults: the group fault
removed ``b2w``, which a stacked channel no longer has (now ``b2w0``),
and the far-cell fault did not know the numbered channel groups and put
its cell within reach of one.

Results against release 1.5
---------------------------

The following table gives release 1.6's figures against release 1.5's
(run recovery-6) from the same kind of run.

==========================================  ==================  ==================
Figure                                      Release 1.5         Release 1.6
==========================================  ==================  ==================
Standard cells, spares excluded             56,443              56,252
Standard-cell area                          8,046.3 um2         8,066.8 um2
SLVT cells                                  3,829 (6.8%)        3,610 (6.4%)
Standard-cell power, TT, workload           4.900 mW            5.274 mW
  clock tree, ungated                       0.541 mW            0.731 mW
  clock tree behind gates, and gates        0.184 mW            0.181 mW
  clock pins of registers                   0.195 mW            0.195 mW
  clock pins of the SRAMs                   0.088 mW            0.176 mW
  registers                                 1.429 mW            1.437 mW
  combinational logic                       2.426 mW            2.528 mW
Macro power in sign-off                     48.85 mW            97.31 mW
Hold repair cells                           992                 1,171
  port input, scan link, SRAM input, other  7, 142, 89, 754     3, 166, 4, 998
Clock insertion at SS, mean and spread      272.4, 104.0 ps     307.4, 145.4 ps
Clock insertion at FF, mean and spread      176.8, 73.9 ps      204.4, 104.4 ps
Clock skew (sign-off)                       104.0 ps            145.4 ps
SRAM advance at FF, each macro              29.8 to 37.2 ps     29.8 to 48.9 ps
Setup at SS, func, shift                    +21.7, +871.5 ps    +26.9, +882.9 ps
Setup at TT, FF (func)                      +226.8, +287.2 ps   +195.2, +257.3 ps
Hold at FF, func and shift                  +8.1 ps             +9.1 ps
Hold at SS, TT (func)                       +20.7, +12.3 ps     +17.6, +13.4 ps
Fix sites, worst (control, slot table)      84.4, 86.9 ps       89.3, 70.0 ps
SRAM read paths at SS, worst                +25.4 ps            +26.9 ps
Overflow after repair                       64 tracks           98 tracks
Overflow at the channel mouths (route)      6 tracks            5 tracks
Router and deck markers                     0, 0                0, 0
Static IR drop, macros at 3.5 mW each       0.57%               0.79%
==========================================  ==================  ==================

The SRAM advance is read at FF over the 1,262 registers of each bank,
as ``make check-sram-advance`` reads it: 43.2 to 48.9 ps on the north
banks, whose taps take the root net, and 29.8 to 38.2 ps on the south
banks. On placement estimates with ideal clocks, the read paths from the
outer macros kept +77.7 ps at worst and those from the inner macros
+76.6 ps (``flow/sram_paths.tcl``), against +81.1 ps in release 1.5.

The following table gives the worst setup at SS of each unit's
register-to-register endpoints.

===================  ===========  ===========  ===================
Unit                 Release 1.5  Release 1.6  Below 60 ps (1.6)
===================  ===========  ===========  ===================
lane 0               29.4 ps      31.3 ps      53
lane 1               21.7 ps      28.0 ps      52
merge unit           28.1 ps      28.0 ps      364
dedup control        84.4 ps      89.3 ps      0
slot table           86.9 ps      70.0 ps      0
output drain         146.0 ps     149.0 ps     0
register bank        187.5 ps     89.8 ps      0
arbiter              308.8 ps     330.8 ps     0
banks 0 to 3         98.9 ps      44.6 ps      1
===================  ===========  ===========  ===================

Bank 2's worst register path, 44.6 ps, is not a fix site.

Port pins
---------

The following table gives the worst slack at the block's pins in func
mode, setup at SS and hold at FF.

====================================  ===============  ===============
Interface                             Release 1.5      Release 1.6
====================================  ===============  ===============
Fit-worker data, setup / hold         179.8 / 31.8 ps  239.4 / 52.5 ps
Fit-worker valid, setup / hold        196.6 / 31.2 ps  179.0 / 30.9 ps
Fit-worker ready, setup / hold        250.0 / 72.6 ps  190.8 / 79.7 ps
Output data, setup / hold             139.1 / 89.8 ps  172.0 / 63.8 ps
Output ready, setup / hold            111.9 / 26.9 ps  81.4 / 32.7 ps
Register port inputs, hold            10.1 ps          9.5 ps
Register port outputs, hold           69.0 ps          64.3 ps
Paths that leave the port registers   12.7 ps          14.7 ps
====================================  ===============  ===============

The other hold class
--------------------

The other class holds 998 cells. By launching and capturing clock branch
(``flow/hold_cells.tcl``, the launch being the register nearest each
chain's head) the largest groups are:

========================================  ==========================================  =====
Launching branch                          Capturing branch                            Cells
========================================  ==========================================  =====
``u_port0`` and ``u_port2`` buffer gates  slot table entries 0 and 1                  470
``u_port0`` to ``u_port2`` buffer gates   no gate (the ungated leaves)                166
lane 1 stage 2                            lane 1 stage 3                              68
``u_port2`` and ``u_port3`` buffer gates  slot table entries 0 and 2                  61
``clk``, ``reg_clk`` (ungated)            the same                                    73
========================================  ==========================================  =====

The largest group is the price of the fit-worker advance. The port
registers are clocked ahead of the mean from a branch of their own so
that the port inputs need few delay cells (release 1.5, section 17.2 of
the block specification), and the records that they hold are written
straight into the slot table's entries, whose gated branches are not
advanced. The advance that saves hold at the ports therefore comes back
as hold on these one-stage paths: 531 cells in all, where release 1.5's
largest group sat at the output drain's data registers (486).

At the release bars
-------------------

``signoff run signoff/duplicate_removal_x64.toml --release`` at commit
421e3fb gave SIGNOFF PASS in 23 minutes 28 seconds: 31 checks passed,
all twelve faults caught and the record's 19 figures held::

    SIGNOFF PASS duplicate_removal_x64: 31 passed; not applicable: antenna, rebuilt, levels

A first attempt failed four faults with ``No space left on device``
while the project was copied for them, on a disk that other builds had
filled; with 58 GB free the run passed.

Not checked
-----------

The release run of all seven releases was not made. The views were
written, but no top has read them.
