Run study-1: release 1.1 timed at the 900 MHz grade's period
============================================================

What was run
------------

At commit 55d28d9, with ``flow/path_study.tcl`` and the ``grade-study``
target added, the study was run by the command below. The layout of
release 1.1 had just been rebuilt and its DEF is that of run eco-2, so
make was told to take it as built. The run took 5.3 minutes, 190 s of it
in the sign-off check.

::

    make -o build/flow_route/results/asap7/duplicate_removal/eco/6_final.def grade-study

The target first runs the sign-off slack check of release 1.1,
``signoff run signoff/duplicate_removal_eco.toml --only slack --out
build/study/signoff``, which exports the layout, extracts the parasitics
and times both modes at every corner at the block's 1,176 ps. It passed
with the figures of run eco-2. The script then reads that run's
database and SS parasitics, the SS libraries of the three flavours with
sign-off's own copies of the sequential ones (which time the clock
gates' enables) and the SRAM's, and the grade's constraints in func mode
after the tree, with the checks that sign-off enables. It writes
``build/study/summary.txt``, ``endpoints.tsv`` (every setup endpoint with
the class and unit of its worst path), and ``class_paths.tsv`` and
``class_paths.rpt`` (the worst path of each class, in full).

The study runs in the open timer that sign-off runs (tools/README.rst,
section 2). On a sign-off run of the same layout with the block's
constraints, the script gave sign-off's func-mode SS slack at all 15,942
setup endpoints within 0.05 ps. The router's timer cannot read the
sign-off run's database. On the same layout read as DEF it put 1,730
endpoints more than 1 ps from sign-off, the ``out_data`` ports up to
35.9 ps lower and some lane endpoints up to 20.8 ps lower, so it is not
used here.

Classes
-------

Each setup endpoint is counted once, by its worst path, in the first
class of the following table that fits. The unit is the top-level
instance of the endpoint.

=====================  =============================================
Class                  Worst path of the endpoint
=====================  =============================================
Clock-gate enable      ends on the ``ENA`` pin of an ICG cell
SRAM write             ends on an SRAM macro pin (data, address,
                       enables)
Port output            ends on an output port
SRAM read              starts at an SRAM macro
Port input             starts at an input port
Lane arithmetic        ends in ``gen_lane[0]`` or ``gen_lane[1]``
Merge                  ends in ``u_merge_unit`` (dot products,
                       reciprocal, refit)
Other                  any other register path
=====================  =============================================

Result
------

At 1,111 ps the layout misses setup at SS by 15.6 ps. The total negative
slack is -250.5 ps over 52 of the 15,942 setup endpoints, and 221 more
have less than 20 ps (139 merge, 63 lane, 17 port input, one clock-gate
enable, one SRAM read). Every ``clk`` endpoint, port paths and crossing
bounds included, lost exactly the 65 ps of the period, and the 173
``reg_clk`` endpoints kept their slack. Key summary lines::

    path_study: duplicate_removal_900.sdc, mode func, corner SS, sign-off parasitics
    clk period 1111 ps, WNS -15.6 ps, TNS -250.5 ps, 52 failing of 15942 setup endpoints
    Sign-off run at 1176 ps: setup func SS +49.4 ps, hold func FF +9.4 ps, hold shift FF +7.2 ps

The failing endpoints by unit are given in the following table. No other
unit and no port has a failing endpoint.

==================  =========  ==========  ==========
Unit                Endpoints  Worst (ps)  Total (ps)
==================  =========  ==========  ==========
``u_merge_unit``    32         -15.6       -126.1
``gen_lane[0]``     16         -14.8       -101.9
``u_output_drain``  1          -14.6       -14.6
``u_csr_file``      2          -5.2        -7.3
``gen_lane[1]``     1          -0.6        -0.6
Total               52         -15.6       -250.5
==================  =========  ==========  ==========

The following table gives the failing endpoints by class, with the slack
of each class's worst path whether it fails or not. No lane endpoint has
its worst path from an SRAM, so the SRAM read class holds the merge
unit's and the output drain's reads, and the worst read into the lanes,
found by a search of its own, is given in a row of its own.

==================  =========  ==========  ==========
Class               Endpoints  Worst (ps)  Total (ps)
==================  =========  ==========  ==========
SRAM read           0          +17.9       0
SRAM read, lanes    0          +55.0       0
Lane arithmetic     17         -14.8       -102.5
Merge               32         -15.6       -126.1
SRAM write          0          +554.5      0
Clock-gate enable   1          -14.6       -14.6
Port input          2          -5.2        -7.3
Port output         0          +150.8      0
Other               0          +22.1       0
==================  =========  ==========  ==========

The merge endpoints are 16 bits of ``dot0_result`` (worst -15.6 ps,
from ``step[3]``), 14 of ``dot1_result`` (worst -5.2 ps, from
``step[1]``), ``adjugate_u[0][27]`` (-2.0 ps) and ``result_params[66]``
(-1.4 ps, from ``zeros[1][4]``). The lane endpoints are 15 bits of lane
0's ``stage3_form[0]`` from ``stage2_weights`` (worst -14.8 ps),
``stage2_cross[0][21]`` of lane 0 and ``stage3_form[0][36]`` of lane 1
(-0.6 ps each). The top ten failing endpoints are given in the following
table.

=====  =================  =========================================  =========================================
Slack  Class              Endpoint                                   Startpoint
=====  =================  =========================================  =========================================
-15.6  Merge              ``u_merge_unit.dot0_result[0][48]``        ``u_merge_unit.step[3]``
-14.8  Lane arithmetic    ``gen_lane[0].u_lane.stage3_form[0][22]``  ``gen_lane[0].u_lane.stage2_weights[0]``
-14.6  Clock-gate enable  ``u_output_drain.u_skid_gate.u_icg/ENA``   ``out_ready``
-11.8  Lane arithmetic    ``gen_lane[0].u_lane.stage3_form[0][23]``  ``gen_lane[0].u_lane.stage2_weights[0]``
-11.6  Lane arithmetic    ``gen_lane[0].u_lane.stage3_form[0][32]``  ``gen_lane[0].u_lane.stage2_weights[34]``
-10.5  Lane arithmetic    ``gen_lane[0].u_lane.stage3_form[0][38]``  ``gen_lane[0].u_lane.stage2_weights[34]``
-10.3  Lane arithmetic    ``gen_lane[0].u_lane.stage3_form[0][31]``  ``gen_lane[0].u_lane.stage2_weights[34]``
-9.0   Merge              ``u_merge_unit.dot0_result[0][46]``        ``u_merge_unit.step[3]``
-7.9   Merge              ``u_merge_unit.dot0_result[0][47]``        ``u_merge_unit.step[3]``
-7.8   Merge              ``u_merge_unit.dot0_result[0][44]``        ``u_merge_unit.step[3]``
=====  =================  =========================================  =========================================

Worst path of each class
------------------------

The following table gives the worst path of each class. Depth counts
the cells after the launching register or macro, a full adder whose
carry and sum both lie on the path once. Clock arrivals are the late
one at launch and the early one at capture, before the common-path
credit. At a port (marked "port") the path takes the clock of the
register that the port budgets name as their reference,
``u_dedup_control.merge_seed[5]``, at its late arrival of 335.9 ps.
Times are in ps.

==================  ======  ===============  ======================  =======  ========  ======
Class               Slack   Depth (buffers)  Largest fanout          Launch   Capture   Skew
==================  ======  ===============  ======================  =======  ========  ======
SRAM read           +17.9   23 (3)           2, the macro            292.4    282.8     -9.6
SRAM read, lanes    +55.0   24 (3)           11, AO21x1              292.4    287.5     -4.9
                                             ``_12367_``
Lane arithmetic     -14.8   25 (1)           11, the launching       325.6    281.9     -43.7
                                             SDFHx1
Merge               -15.6   32 (8)           34, OR2x4 ``_24416_``   328.6    282.6     -46.0
SRAM write          +554.5  2 (2)            2, the launching        341.9    230.4     -111.5
                                             register
Clock-gate enable   -14.6   9 (7)            3, INVx2                335.9    161.3     -174.6
                                             ``rebuffer5432``        (port)
Port input          -5.2    15 (9)           6, AND2x4               335.9    298.0     -37.9
                                             ``eco_cell_432``        (port)
Port output         +150.8  4 (3)            6, the launching        325.9    335.9     +9.9
                                             register                          (port)
Other               +22.1   25 (1)           31, INVx6               332.9    298.8     -34.1
                                             ``eco_cell_227``
==================  ======  ===============  ======================  =======  ========  ======

The start, end and clock gates of these paths are given in the following
table. A gate is named with its unit.

=================  ========================================  ============================================  ====================================
Class              Startpoint                                Endpoint                                      Clock gates (launch, capture)
=================  ========================================  ============================================  ====================================
SRAM read          ``u_bank1.u_sram_low.u_macro/rd_out[0]``  ``u_merge_unit.captured_difference[0][17]``   none, ``u_gate_capture``
SRAM read, lanes   ``u_bank1.u_sram_low.u_macro/rd_out[0]``  ``gen_lane[1].u_lane.stage1_residual[0][0]``  none, ``u_gate_stage1``
Lane arithmetic    ``gen_lane[0].u_lane.stage2_weights[0]``  ``gen_lane[0].u_lane.stage3_form[0][22]``     ``u_gate_stage2``, ``u_gate_stage3``
Merge              ``u_merge_unit.step[3]``                  ``u_merge_unit.dot0_result[0][48]``           none, ``u_gate_dot0``
SRAM write         ``u_bank2.write_data[90]``                ``u_bank2.u_sram_low.u_macro/wd_in[90]``      ``u_write_gate``, none
Clock-gate enable  ``out_ready``                             ``u_output_drain.u_skid_gate.u_icg/ENA``      none
Port input         ``out_ready``                             ``u_csr_file.counter[4][18]``                 none
Port output        ``u_output_drain.head_valid``             ``out_valid``                                 none
Other              ``u_dedup_control.count_overflow``        ``u_csr_file.counter[2][0]``                  none
=================  ========================================  ============================================  ====================================

Merge. The step register drives the operand select of the dot products,
whose OR2x4 drives 34 loads with a 69 ps slew. Ten full-adder stages in
nine cells and a carry tail follow. The capture clock passes the dot
product's clock gate and two buffers and arrives 46.0 ps before the
launch clock, of which the common-path credit returns 14.8 ps::

    328.6 ^ u_merge_unit.step[3]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    559.8 v u_merge_unit._24416_/Y (OR2x4_ASAP7_75t_SL)      fanout 34, delay 56.8
   1072.5 ^ u_merge_unit._32333_/CON (FAx1_ASAP7_75t_SL)      last full adder
   1376.0 v u_merge_unit.dot0_result[0][48]$_DFF_P_/D         data arrival
   1297.3 ^ u_merge_unit.u_gate_dot0.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   1393.6 ^ u_merge_unit.dot0_result[0][48]$_DFF_P_/CLK        capture, 282.6 ps after the edge
    -15.6   slack (VIOLATED)

Lane arithmetic. The weights register of stage 2 drives 11 loads from
an SDFHx1 (78.0 ps clock to output, 66.6 ps slew). Twelve full adders
and three majority cells of the block sums follow, and the capturing
LVT flip-flop asks 30.5 ps of setup at a 50.8 ps slew. Launch and capture
sit behind the stage 2 and stage 3 clock gates of lane 0, whose subtrees
differ by 43.7 ps (22.6 ps returned)::

    325.6 ^ gen_lane[0].u_lane.stage2_weights[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    403.6 v gen_lane[0].u_lane.stage2_weights[0]$_DFF_P_/QN   fanout 11
   1364.8 ^ gen_lane[0].u_lane.stage3_form[0][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1306.1 ^ gen_lane[0].u_lane.u_gate_stage3.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   1392.9 ^ gen_lane[0].u_lane.stage3_form[0][22]$_DFF_P_/CLK
    -30.5   library setup time
    -14.8   slack (VIOLATED)

Clock-gate enable. ``out_ready`` arrives 590 ps after the reference
register's clock at 335.9 ps, and the skid register's clock gate, which
hangs four buffers below the clock port, takes its enable at 161.3 ps.
The enable path passes a hold delay cell, six buffers and inverters, an
AND2 and an AOI211x1 whose 92 ps slew asks 54.5 ps of setup. Run eco-2
found this enable slowed by the load that the counter cone put on the
output handshake::

    925.9 v input external delay
    959.3 v hold13742/Y (HB1xp67_ASAP7_75t_R)
   1195.1 ^ remap7454/Y (AOI211x1_ASAP7_75t_SL)               slew 91.9
   1197.3 ^ u_output_drain.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   1272.3 ^ u_output_drain.u_skid_gate.u_icg/CLK
    -54.5   library setup time
    -14.6   slack (VIOLATED)

Port input. The same ``out_ready`` path runs on through the ECO's
counter cone (``eco_cell_424`` to ``eco_cell_469``) into the
SURVIVORS_SENT counter, ``counter[4]``, with 30.1 ps of setup and a
capture clock 37.9 ps before the reference register.

The SRAM read, SRAM write, port output and other classes meet. The
worst SRAM read ends in the merge unit's capture of the read difference
behind ``u_gate_capture`` (+17.9 ps, 17 full adders), and the worst read
into the lanes ends in lane 1's residual stage (+55.0 ps).

Diagnosis
---------

The grade's 65 ps come off every path of the core clock, so the paths
that miss are those of release 1.1 with less than 65 ps at 1,176 ps.
They lie in three places. In the merge unit and in lane 0 the paths are
full-adder chains of 25 to 32 cells, captured behind a clock gate
whose subtree delivers the clock 44 to 46 ps before the launch clock.
Near their start the operand select or the weights register fans out to
11 to 34 loads. Lane 1 has the same logic and misses only once, by
0.6 ps, which this study did not trace to placement, sizing or the gated
subtrees. The third place is the output handshake. ``out_ready`` has an
absolute 590 ps input budget, counted from the reference register's
clock, and both its clock-gate enable and the new counter cone are
captured earlier in the tree, the gate 174.6 ps earlier. This is the
handshake logic that the ECO loaded (run eco-2).

Hold does not depend on the period here. The grade changes only the
func-mode period and the bounds derived from it, which bound setup
alone, and the hold checks between the two clocks are false. Hold at FF
is therefore that of the sign-off run: +9.4 ps in func mode and +7.2 ps
in shift mode, whose 10 ns clocks the grade leaves alone.

Fixes for the grade's layout
----------------------------

The grade's layout carries the following fixes, each a scripted step of
its flow variant that finds its objects by query (``flow/grade/``). The
gains are expected at SS on the study's paths, before the new synthesis
and placement at 1,111 ps, which change every path.

==  ====================================================  =====================  ==========================
#   Fix                                                   Class                  Expected gain
==  ====================================================  =====================  ==========================
1   Synthesis and placement at 1,111 ps, so that repair   all                    most of the 15.6 ps, as
    aims at the grade's cycle from the start                                     every stage aims 65 ps
                                                                                 further
2   Copies of each driver over 16 loads on the merge      merge                  10 ps: the OR2x4's
    unit's failing paths (the operand select), one for                           56.8 ps at fanout 34 falls
    each group of up to 12 nearby loads, after global                            to about 35 ps at 12
    placement and before its repair
3   Handshake clock gates (drain head and skid,           clock-gate enable,     15 ps: the enable path
    input-buffer gates) moved beside ``out_ready`` and    port input             crosses about 45 um
    ``fwN_valid`` in the east and west strips before                             through six buffers
    placement repair, so that their enables are timed
    to the gate at short range (review finding G1)
4   One buffer ahead of each clock gate at the capture    merge, lane            up to 20 ps of the 44
    end of merge and lane paths under a set slack, at                            to 46 ps capture lead;
    most 20 ps at SS, setup repaired again, hold                                 costs about 12 ps of FF
    repaired at global route and timed at FF in both                             hold on ungated paths
    modes before it is kept (G4)                                                 into those registers
5   SRAM clock taps on tree nets of their own, from the   SRAM write and         hold at FF on SRAM inputs
    whole tree, tuned to 60 ps of advance at SS for       address (hold)         without delay cells; no
    every bank, kept for hold and not as useful skew                             setup is taken from it
    (G3)
6   Repair free to use SLVT, with the share held at or    lane, merge            a few ps on full-adder
    under 32% and read by the SLVT share check                                   chains
==  ====================================================  =====================  ==========================

Not checked
-----------

Only SS in func mode was timed at 1,111 ps. Since every ``clk`` path
loses exactly 65 ps, setup at TT and FF would be about +126.7 ps and
+205.9 ps from the sign-off run's +191.7 ps and +270.9 ps, but these
were not timed. Shift mode is not affected by the grade. The SRAM paths
rest on the typical-only macro model. The comparison with sign-off at
1,176 ps was made by hand and is not part of the target.
