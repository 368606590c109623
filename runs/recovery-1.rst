Run recovery-1: release 1.4 broken down by class
================================================

What was run
------------

``make breakdown`` with the scripts of commit a096e7e, on release 1.4's
sign-off run of run release-5 (a clean checkout of 948c366) and on its
flow database. ``scripts/power_breakdown.py`` sorts sign-off's
``power/instances.tsv`` (TT, workload) by class and reconciles the total
with sign-off's figures (``power_mw`` 55.755 less ``macro_power_mw``
48.853, difference under 0.01%). Clock nets' switching power is split
between their wire and their pin loads by the TT parasitics and the TT
Liberty pin capacitance. ``flow/clock_branches.tcl`` times sign-off's
database one corner a session, and ``flow/hold_cells.tcl`` counts the
hold repair cells by the pin that each chain ends on. Release 1.3's
sign-off run gave the same figures within 0.01 mW and 0.1 ps.

Power, cells and area at TT
---------------------------

The following table gives release 1.4's standard cells by class. Register
internal power includes the clock pin's own toggling.

=================================  ======  ========  ========  =========  =======
Class                              Cells   Area um2  Internal  Switching  Total mW
=================================  ======  ========  ========  =========  =======
Clock tree, ungated                153     24.8      0.438     0.361      0.799
Clock tree, behind gates           336     70.3      0.053     0.046      0.099
Clock tree, reg_clk                9       1.6       0.003     0.001      0.004
Clock gates                        29      7.6       0.014     0.030      0.044
Clock pins, registers and SRAMs    n/a     n/a       n/a       0.534      0.534
Registers, ungated                 1,878   687.1     2.059     0.025      2.087
Registers, behind gates            5,311   1,965.1   0.500     0.085      0.617
Registers, reg_clk                 93      33.2      0.011     0.000      0.011
Combinational logic                47,536  5,231.5   0.829     1.670      2.684
Hold repair cells                  3,453   258.7     n/a       n/a        0.018
Spares                             1,769   235.9     0.003     0.000      0.005
Standard cells                     60,567  8,515.8   3.919     2.761      6.902
=================================  ======  ========  ========  =========  =======

Leakage is 0.222 mW of the 6.902 mW, 0.185 mW of it in combinational
logic. An ungated register draws 1.11 uW and a gated one 0.12 uW.

Hold repair, clock and SRAM advance
-----------------------------------

The following table gives the hold repair cells by class.

==================  =====
Class               Cells
==================  =====
Port input          2,754
Scan link           441
SRAM input          148
Other               110
Total               3,453
==================  =====

Clock insertion (mean of early and late arrival at the register clock
pins) is 314.2 ps at SS and 178.5 ps at FF, with 36.9 and 35.3 ps of skew.
The ungated branch has a mean of 311.3 ps at SS and 177.1 ps at FF, and
the 29 gate branches 303.9 to 324.2 and 167.6 to 191.9 ps. The SRAM clock
advance is 70.1 to 70.6, 61.2 to 62.8, 64.1 to 65.6 and 44.0 to 44.6 ps
at SS on banks 0 to 3, but 27.0 to 27.5, 17.1 to 18.7, 16.9 to 18.3 and
14.5 to 15.0 ps at FF. The worst leaf clock-pin slew at TT is 58.8 ps, at
a port clock gate, and 67.2 ps with one more SDFHx1 and 11 um of wire;
at register clock pins alone it is 27.3 ps (30.5 ps with the load).

Estimates before the runs
-------------------------

Each means of the plan was weighed against its share above. The power
target is 8% of 6.902 mW, so release 1.5 must stay under 6.350 mW.

- Clock gates on ungated groups that load on few cycles (the slot valid
  bits at 0.6% duty per group of 64, event counters, configuration and
  entry fields): 1,560 registers, about 1.5 mW from the registers and
  part of the ungated tree's 0.80 mW.
- A tree of fewer, larger buffers with leaves aimed at 45 ps at SS:
  about 0.1 to 0.2 mW of the 0.90 mW tree.
- Port registers advanced by about 30 ps at FF: most of the 2,754
  port-input cells, against new repairs one stage in.
- SRAM advance aimed at FF: the 148 SRAM-input cells.
- Repair overshoot: at most the 0.185 mW of combinational leakage.

Hold repair cells draw 0.018 mW in all, so removing them counts towards
the cell and area targets but not the power target.

Not run
-------

Register internal power was not split into its clock-pin part. Shift mode
was not broken down.
