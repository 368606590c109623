Run handoff-5: views of release 1.2
====================================

What was run
------------

``make handoff`` at 4 threads, in the working tree at commit eb0d86f with
the changes of this run to ``Makefile`` and ``scripts/compare_models.py``
in place. ``make handoff`` now also runs ``handoff-grade``, which writes
release 1.2's views from the grade's routed layout into
``build/handoff_900/`` with the steps, read-back and model checks of the
other releases, and its constraints from ``duplicate_removal_900.sdc``.
The layouts were not rebuilt. Release 1.2's is that of the grade's flow
with the settings of run grade-3, with 153,317 instances and the same
lane gate retarded by 18.5 ps. The three releases took 7 minutes 59
seconds, and the target passed.

After the views, the target compares the abstracts of releases 1.0 and
1.1 with ``--kept M1 M7 M8 M9``, as before, and those of releases 1.0 and
1.2 with ``--kept M7 M8 M9``, since the grade's cells and wires are new.
It then compares the models of releases 1.0 and 1.1, and of releases 1.1
and 1.2, in every view (SS, TT, FF, func and shift). ``compare_models.py``
keeps its line on the sampled arcs and, with ``--liberty``, reads both
Liberty files in full and prints, for each port group, the largest
change of setup, hold, clock-to-output and port-to-port delay over every
port, the worst value of the group in each release, and the clock tree
paths. Each table is read by interpolation at the least slews with no
load beyond the pin's own, and at 20 ps slews with 10 fF beyond it,
because the model writer chooses other load indices for each layout.
The script fails if the two models have other ports, a timing type or
table variable that it has no rule for, or no arc.

A first run of the target, with the script before its worst values and
its port check, gave the same lines otherwise.

Key report lines of release 1.2
-------------------------------

::

    check_abstract: ok, 886 reserved M7 tracks open and the pins as placed
    handoff: abstract M7 obstruction in 886 strips beside 886 reserved tracks of 2658, all 36982 M7 shapes of the block within them
    handoff: sdc 47 constraints written from duplicate_removal_900.sdc in mode func
    handoff: sdc gives the project's slack at all 31962 setup and hold endpoints (SS)
    handoff: lef duplicate_removal 170.100 x 219.780 um, 1413 pins, 2 supply pins, 67022 obstructions, 886 on M7
    handoff: lib SS 1411 pins, 2749 arcs; clk to out_data[0] 478.01/499.3 out_data[128] 494.4/519.47 out_data[255] 446.93/469.74 out_valid 499.75/568.61 ps
    handoff: lib shift-SS 1411 pins, 2798 arcs; clk to scan_out[0] 579.46/609.73 scan_out[7] 474.58/507.67 scan_out[14] 560.19/587.31 ps
    handoff: model SS 227 arcs held against the block, largest difference +1.19 ps (out_ready hold rise), bound 2.0 ps, 0 listed arcs on the safe side
    handoff: model shift-SS 323 arcs held against the block, largest difference -1.59 ps (scan_in[15] setup rise), bound 2.0 ps, 0 listed arcs on the safe side
    compare_abstracts: outline, supply pins and signal pins the same
    compare_abstracts: M7 obstruction the same (886 shapes)
    compare_abstracts: M8 obstruction the same (39 shapes)
    compare_abstracts: M9 obstruction the same (30 shapes)
    compare_models: SS 232 sampled values in both models, 232 changed by 0.05 ps or more, largest -92.81 ps (out_ready setup fall at 20/20), 7 in one model only

The hand-off constraints differ from release 1.1's in the period, the
func-mode scan budgets (444 ps against 470 ps), the reset and crossing
bounds (1,111 ps) and the two reference registers, which the same rule
chose on the new layout.

Model check
-----------

The following table gives, for each model, the number of arcs held
against the block and the largest difference, model less block, in ps.

=================  ==============  ==============  ==============
Models             Release 1.0     Release 1.1     Release 1.2
=================  ==============  ==============  ==============
Func, SS           220, -0.92      220, -0.92      227, +1.19
Func, TT           228, -0.92      228, -0.92      232, +1.30
Func, FF           232, -0.93      232, -0.93      232, +1.27
Shift, SS          316, -1.59      316, -1.59      323, -1.59
Shift, TT          324, -1.61      324, -1.60      328, -1.60
Shift, FF          328, -1.62      328, -1.63      328, -1.64
Listed arcs        +14.47, +9.98,  +14.47, +9.98,  none
(SS, TT, FF)       +8.08           +8.08
=================  ==============  ==============  ==============

The largest func-mode difference lies at the setup of ``fw0_valid`` in
releases 1.0 and 1.1, and at the hold of ``out_ready`` in release 1.2.
In shift mode it lies at ``scan_in[15]`` in all three. The listed arc,
the falling setup of ``rst_n`` against ``clk`` in shift mode, stays
within its 16 ps in releases 1.0 and 1.1. In release 1.2 it agrees with
the block within 0.66 ps, as the rising edge does, so no arc of the grade
is listed.

Abstracts
---------

The following table gives the obstruction shapes of each release's
abstract that are not in release 1.0's, as ``compare_abstracts.py``
counted them (only in release 1.0 / only in the other release). Outline,
supply pins and signal pins are the same in all three.

=================================  ==============  ==============
Layers                             Release 1.1     Release 1.2
=================================  ==============  ==============
M1, M7, M8, M9                     the same        the same
M2                                 the same        866 / 899
M3                                 340 / 276       3,845 / 3,828
M4                                 189 / 155       3,728 / 3,478
M5                                 253 / 249       2,835 / 3,253
M6                                 176 / 186       3,127 / 2,772
LVT, RVT and SLVT implants         up to 239 /     up to 8,725 /
                                   438             9,534
=================================  ==============  ==============

Release 1.2 against release 1.1
-------------------------------

Every port arc changes, since every port has new cells and wires behind
it. The following table gives the largest change at any port of a group,
release 1.2 less release 1.1, and the group's worst value in each release
(largest setup and hold, latest clock-to-output), in ps at SS in func
mode.

==========================  ===============  ==========================
Ports and arc               Largest change   Worst value, 1.1 and 1.2
==========================  ===============  ==========================
``fwN_valid`` setup         +90.45           53.5, 61.6
``fwN_valid`` hold          +59.31           210.2, 182.3
``fwN_data`` setup          -158.67          63.1, 4.4
``fwN_data`` hold           +130.28          204.1, 219.6
``fwN_ready`` clock to out  -88.43           717.1, 659.9
``out_ready`` setup         -92.81           169.9, 98.6
``out_ready`` hold          +27.43           181.6, 190.7
``out_valid`` clock to out  -44.12           640.3, 599.0
``out_data`` clock to out   +132.74          624.5, 620.6
``csr_*`` setup             +23.40           218.3, 214.0
``csr_*`` hold              +29.72           15.7, 15.5
``csr_*`` clock to out      -57.26           416.8, 401.5
``rst_n``, ``reg_rst_n``    +49.77           107.0, 124.6
setup
==========================  ===============  ==========================

The TT and FF figures, and those of shift mode, are in the integration
note, section 13. The clock tree path of ``clk`` at SS grows from 336.3
to 346.1 ps and that of ``reg_clk`` falls from 80.4 to 67.6 ps.

Read over every port, release 1.1's models also differ from release
1.0's outside ``out_ready``: the clock-to-output of ``out_data[1]`` grows
by 17.3 ps at SS, 11.1 ps at TT and 7.6 ps at FF, where the sampled
ports of ``out_data`` and ``out_valid`` showed at most 4.3 ps.

Failure on a bad input
----------------------

``compare_models.py`` failed on release 1.2's SS model with the pin
``out_ready`` renamed (``the models have other ports: out_readx
out_ready``), on an empty file (``holds no timing arc``), and on a copy
with one ``setup_rising`` changed to ``setup_falling`` (``csr_req has
timing type setup_falling, which has no rule``). ``compare_abstracts.py
--kept M7 M8 M9`` failed on a copy of release 1.2's abstract with one M8
obstruction shape moved by 1 nm (``FAIL, M8 obstruction differs, 1 shapes
only in the first, 1 only in the second``).

Not checked
-----------

Release 1.2's views were not read into a top, and the models were not
held against sign-off's own timing of the grade, whose full run had not
finished. The model check samples three ports of each group at two table
points, as for the other releases. The line on the sampled arcs pairs
table points by their place in the table, and where the writer chose
other indices for the two layouts it compares other slews or loads (7
values at SS in one model only). The full comparison interpolates
instead, but it reads two points of each table only.
