.. ----------------------------------------------------------------
.. release_notes.rst : release status and open points
.. ----------------------------------------------------------------

=========================================
duplicate_removal: release notes
=========================================

1. Releases
===========

``duplicate_removal`` is hardened as one flat level in ASAP7 at 850 MHz,
with 48,212 synthesized standard cells, two compare lanes and a candidate
store of eight ``fakeram_256x128`` macros. Release 1.2 is a 900 MHz grade
of it in the same slot, release 1.3 is release 1.2 with spare cells, and
release 1.4 adds a truncated-event flag to release 1.3 in the metal layers
alone. The following table lists the releases.

=======  ==========================================  =======  ==================================
Release  Content                                     Commit   Sign-off
=======  ==========================================  =======  ==================================
1.0      the block as specified, with event          ad42825  release-1 and release-2: SIGNOFF
         counters that wrap at 32 bits                        PASS at the release bars
1.1      event counters that hold at all ones, as    ba9e588  release-2: SIGNOFF PASS at the
         an ECO on release 1.0's routed layout                release bars
1.2      release 1.1's function at a 1.111 ns core   bad46a1  release-3: SIGNOFF PASS at the
         clock (900 MHz), laid out anew in release            release bars
         1.0's slot
1.3      release 1.2 laid out again with 116 spare   59979d2  release-4: SIGNOFF PASS at the
         groups for metal-only fixes                          release bars
1.4      bit 254 of a marker flags an event          948c366  release-5: SIGNOFF PASS at the
         truncated by an overflow drop, as a                  release bars
         metal-only fix of release 1.3 from 16
         spares
1.5      release 1.4's function with clock gates     f3b7dd4  recovery-8: SIGNOFF PASS; the
         on rarely loaded registers, laid out anew            layout before the mend passed
         in release 1.4's slot for power and area,            at the release bars (release-6)
         and the held-request mend by ECO
1.6      release 1.5 with a store of sixteen         f3b7dd4  x64-18: SIGNOFF PASS, two own
         256x64 macros, in release 1.5's slot, and            targets missed (section 3.7)
         the held-request mend by ECO
=======  ==========================================  =======  ==================================

Release 1.1 keeps release 1.0's placement, clock tree, scan chains, power
grid, pins and outline. Its RTL, model and testbench changes are patches
in ``eco/``, which make applies to a copy under ``build/eco``. Release
1.0's files are therefore unchanged, and ``make route`` still rebuilds
release 1.0.

Release 1.2 is built by ``make grade`` from release 1.1's patched RTL,
with the constraints ``constraints/duplicate_removal_900.sdc``, the
settings ``flow/grade.mk`` and the steps in ``flow/grade/``. It is judged
by ``signoff/duplicate_removal_900.toml``, which includes the grade's
locked limits unchanged and holds it to release 1.0's ports, pins, pin
order, outline and M8 and M9 grid. Its cells, placement, clock tree and
scan chains are its own (block specification, section 14).

Release 1.3 is built by ``make spares`` (``GRADE=900 SPARES=1``), which
runs release 1.2's flow with the settings ``flow/spares.mk`` and the
steps in ``flow/spares/``. It is judged by
``signoff/duplicate_removal_spares.toml``, which includes the grade's
locked limits unchanged and keeps release 1.2's frozen table and hold
goals (block specification, section 15).

Release 1.4 is built by ``make truncation``, which rebuilds release 1.3,
checks it against the digests recorded from the released layout, and runs
the stages in ``flow/truncation/`` on a copy of its routed database. Its
RTL, model and testbench changes are patches in ``eco/truncation/``,
which make applies to a copy of release 1.3's sources under
``build/truncation``. It is judged by
``signoff/duplicate_removal_truncation.toml``, which includes the grade's
locked limits unchanged and holds it to release 1.3's layout: ports, pins,
pin order, outline, placement, base layers and clock tree, M8 and M9 and
their vias (block specification, section 16).

Release 1.5 is built by ``make recovery`` (``RECOVERY=1``), which applies
``eco/recovery/rtl.patch`` to a copy of release 1.4's sources under
``build/recovery`` and runs release 1.3's flow with the settings
``flow/recovery.mk`` and the steps in ``flow/recovery/``. It is judged by
``signoff/duplicate_removal_recovery.toml``, which includes the grade's
locked limits unchanged and holds it to release 1.4's ports, pins, pin
order, outline and M8 and M9 grid (block specification, section 17).

Release 1.6 is built by ``make x64`` (``X64=1``), which applies
``eco/x64/rtl.patch`` to a copy of release 1.5's sources under
``build/x64`` and runs release 1.5's flow from its own platform copy,
``build/platform_x64``, without the 256x128 and 256x256 macros, with the
settings ``flow/x64.mk`` and the step in ``flow/x64/``. It is judged by
``signoff/duplicate_removal_x64.toml``, which includes the locked limits
of the 256x64 store unchanged and holds it to release 1.5's ports, pins,
pin order, outline and M8 and M9 grid, read from release 1.5's layout
without its macros (``make x64-slot``; block specification, section 18).

2. Figures
==========

The targets and each release's measured figures are tabulated in the
overview, section Targets and results. The following table gives the run
and commit that each release's figures come from. Each of these runs gave
SIGNOFF PASS with the project's own checks passing, but x64-18, where two
own checks fail (section 3.7), and the release runs in the last column
gave the same figures at the release bars. With the current testbench,
releases 1.0 to 1.4 fail its ``reset_transfer`` run (section 5.8).

=======  ================================  ===========  ================================
Release  Figures from                      At commit    Same figures at the release bars
=======  ================================  ===========  ================================
1.0      signoff-5, ``make signoff`` in a  2088e07      release-2 (ba9e588), release-3
         clean checkout                                 (bad46a1)
1.1      eco-2, the sign-off of release    ff8851d      release-2 (ba9e588), release-3
         1.1                                            (bad46a1)
1.2      grade-4, the sign-off of release  ed4b75b      release-3 (bad46a1)
         1.2
1.3      spares-4, the sign-off of         59979d2      release-4 (59979d2)
         release 1.3
1.4      truncation-4, the sign-off of     2aea186      release-5 (948c366)
         release 1.4
1.5      recovery-8, the sign-off of the   f3b7dd4      release-7 (6080262); release-6
         mend on recovery-6's layout                    (47e3235) before the mend
1.6      x64-18, the sign-off of the mend  f3b7dd4      release-7 (6080262), own
         on x64-14's layout                             checks stopped at the power
=======  ================================  ===========  ================================

2.1 Cells and instances
-----------------------

The core is 165.780 um by 215.460 um. The following table gives the cell
and instance counts of each release.

============================================  ===========  ===========  ===========  ===========
Figure                                        Release 1.0  Release 1.1  Release 1.2  Release 1.3
============================================  ===========  ===========  ===========  ===========
Standard cells after synthesis                48,212       48,208       49,368       49,368
Instances of the routed block                 150,120      150,466      153,317      152,400
Instances without fill, tap and decap cells   56,692       56,937       58,943       60,575
Spare cells                                   0            0            0            1,769
Hold repair cells                             3,837        3,834        4,094        3,453
============================================  ===========  ===========  ===========  ===========

Release 1.1's count is that of its patched RTL, and release 1.2's that of
the same RTL synthesized at 1,111 ps. Release 1.0's 56,692 instances
without fill, tap and decap cells are 56,684 standard cells, among them
3,837 hold repair cells, and the 8 macros. Release 1.2 has 4,094 hold
repair cells. Its starting utilization is 52.6% (7,548 um2 of cells and
11,236 um2 of macros in the 35,719 um2 core, own floorplan check in run
release-3), against 52.2% in release 1.0 (7,425 um2 of cells, run
signoff-5).

2.2 Power
---------

Power on the testbench workload is 54.0 mW at TT in func mode in releases
1.0 and 1.1, 55.6 mW in release 1.2 and 55.8 mW in release 1.3, whose
spares leak 0.03 mW more and never switch. The eight SRAMs take 47.8 mW of
it (48.9 mW at 900 MHz). That is their model's own power, about 2.5 mW
each, plus the 3.5 mW that the sign-off configuration adds to each
instance as the specification's estimate. The drop analysis takes the
same powers. These figures rest on the typical-only SRAM model and are
estimates.

3. Status
=========

3.1 Release 1.0
---------------

Release 1.0 is signed off on commit ad42825. In a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at the
release bars, with nothing pending, all six faults of the configuration
caught and the figures held to the record, and the project's own checks
passed (run release-1). ``make handoff`` then wrote the release's views
(runs handoff-2 and release-1). The RTL is frozen (block specification,
section 1.1). ``signoff/pending`` is empty.

3.2 Release 1.1
---------------

Release 1.1 is signed off on commit ba9e588 (block specification, section
13). It is built by ``make eco`` from release 1.0's routed database and
judged by its own configuration, ``signoff/duplicate_removal_eco.toml``.
That configuration includes the block's locked limits unchanged, freezes
release 1.0's ports, pins, pin order, outline, clock tree, placement and
the power grid's M8, M9 and their vias, and sets the ECO's own targets.

In a clean checkout of ba9e588, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt both releases and gave SIGNOFF PASS at the release bars for both
configurations. All six faults of release 1.0 and all four of release 1.1
were caught, the wrapping counter among them, the figures were held to
the record, and the project's own checks passed on both layouts (run
release-2). ``make handoff`` wrote the views of both releases. The deck
read 159 of the 396 windows of release 1.1's layout in three draws, 25 of
them holding ECO cells. Release 1.1's figures come from run eco-2, which
gave the same layout. Later commits add records and a scan-link
comparison to ``make eco``, which passes on that layout.

3.3 Release 1.2
---------------

Release 1.2 is signed off on commit bad46a1 (block specification, section
14). It is built by ``make grade`` and judged by
``signoff/duplicate_removal_900.toml``.

A path study of release 1.1 at 1,111 ps missed by 15.6 ps in the merge
unit, lane 0 and the ``out_ready`` enable of the drain's clock gate (run
study-1). The grade's flow carries the fixes that the study named:
synthesis at the shorter period, copies of the merge unit's wide drivers,
the handshake clock gates placed beside their ports, a capture gate
retarded by 18.5 ps, and SRAM clock taps on tree nets of their own (runs
grade-1 to grade-3). Its first full sign-off passed (run grade-4).

In a clean checkout of bad46a1, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt all three releases and signed releases 1.0 and 1.1 and the own
checks of all three layouts. It killed release 1.2's sign-off for lack of
memory, since that commit ran it beside the others. Run alone in the same
checkout, the same command gave SIGNOFF PASS at the release bars with all
six faults caught and the figures held to the record, and ``make
handoff`` wrote every release's views (run release-3). Commit 0460146
runs the three one at a time again.

3.4 Release 1.3
---------------

Release 1.3 is signed off on commit 59979d2 (block specification,
section 15). The spare groups are placed and fixed after global
placement, 84 on a grid of 13.81 by 14.36 um tiles over the centre column
and the band, 12 down each port strip and two in each pin channel, 1,769
cells in all, with every functional cell within 10.71 um of a group. Four
steps of the flow differ from release 1.2's, each from a report: the
placement step, the channel blockages cut around the channel groups (the
detailed placer refuses a fixed cell under one, run spares-1), a buffer
on scan_out[3], which the chain reorder had left unbuffered (run
spares-2), and a step that puts SLVT cells with 60 ps of slack to spare
back to LVT, since the share had reached 32.8% without the spares (run
spares-3). The retard step now leaves a capture gate as it is when no
cell delays it within 20 ps.

``signoff run signoff/duplicate_removal_spares.toml --record`` gave
SIGNOFF PASS in 21 minutes with all ten faults caught, and the own checks
passed, the spare check and the fix-site margin among them (run
spares-4). Setup is +42.3 ps at SS, as in release 1.2, and the fix sites
keep 85.0 ps or more. ``make handoff-spares`` wrote its views, whose
models stand within 1.01 ps of the block in func mode and 1.62 ps in
shift mode (run handoff-6).

In a clean checkout of 59979d2, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt all four releases, each layout byte for byte that of its record,
and gave SIGNOFF PASS at the release bars for each, with 6, 4, 6 and 12
faults caught, the figures held to the record and the own checks passing
on all four layouts (run release-4). It took 187 minutes 26 seconds: 20
minutes for release 1.0, 20 for release 1.1, 109 for release 1.2, 27 for
release 1.3 and the builds. ``make handoff`` then wrote and compared the
views of all four releases in 10 minutes 17 seconds.

3.5 Release 1.4
---------------

Release 1.4 is signed off on commit 948c366, whose flow is that of 2aea186
(block specification, section 16). ``make truncation`` rebuilt release
1.3, found its DEF and all 47 GDS layers equal to the digests recorded
from the released layout, and rewired 16 spares of four groups: three
flip-flops, each on an ungated leaf of its own and in a chain hop of that
leaf, and 13 gates. 39 nets changed and only they were routed, in a
scratch session where every other net was held as special wiring, and
their wiring was spliced into release 1.3's DEF. Three runs before it
decided the design: a select that missed the slew limit over 140 um of
wire (run truncation-1), three flip-flops on one leaf that moved its
other sinks by 5.8 ps (run truncation-2), and a leaf rerouted on M6 and
M7 that moved them by 2.3 ps (run truncation-3).

``signoff run signoff/duplicate_removal_truncation.toml`` passed every
check but the record, for which release 1.4 had no rows yet, with the
five faults that run outside a release caught (run truncation-4). The
rows were then written by a run of the checks that give the main figures
with ``--record``. No cell was added, removed, resized or moved, 39 nets
were rerouted, setup is +42.3 ps at SS and hold +8.1 ps at FF in both
modes, as in release 1.3, every existing clock sink moved by at most 1.39
ps, and only M1 to M7 and V1 to V6 changed. The own checks passed, ten of
them: scan, reset, threshold share, floorplan, reserved tracks, macros,
spares with the used list, masks, rerouted nets and clock arrival.
``make handoff-truncation`` wrote its views, whose models stand within
1.04 ps of the block in func mode and 1.69 ps in shift mode (run
handoff-7). ``make ci`` passed in a clean clone of 2aea186 with an empty
HOME in 7 minutes 34 seconds.

In a clean checkout of 948c366, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt all five releases, each layout byte for byte that of its record,
and gave SIGNOFF PASS at the release bars for each, with 6, 4, 6, 12 and 6
faults caught, release 1.4's RTL fault among them, the figures held to the
record and the own checks passing on all five layouts (run release-5).
``make handoff`` wrote and compared the views of all five releases in 11
minutes 59 seconds.

3.6 Release 1.5
---------------

Release 1.5 is signed off with the held-request mend on commit f3b7dd4
(run recovery-8). The layout that the mend went into was signed off by
its own configuration on commit 900d9ee (run recovery-6) and at the
release bars on commit 47e3235 (run release-6).
``make recovery`` applied
the clock gates of ``eco/recovery/rtl.patch`` (20 gates on 1,201
registers), synthesized the copy afresh (49,490 cells) and laid it out in
release 1.4's slot with its own tree, clock advances, scan order and
routed threshold recovery (block specification, section 17). The locked
testbench passed on the gated RTL in both simulators, and the gated
netlist is proved equal to release 1.4's RTL (``make
recovery-rtl-equivalence``, 4 minutes 11 seconds). Runs recovery-1 to
recovery-5 record the breakdown and the layouts that decided the design.

``signoff run signoff/duplicate_removal_recovery.toml --record`` gave
SIGNOFF PASS in 21 minutes with all ten faults caught, and wrote release
1.5's rows. Standard-cell power is 4.90 mW at TT against 6.90 mW, hold
repair cells 992 against 3,453, standard cells 56,443 against 58,798 with
less area, SLVT cells 3,829 against 14,821, setup +21.7 ps at SS and hold
+8.1 ps at FF in both modes, and every fix site keeps 84.4 ps or more.
All thirteen own checks pass, the leaf slew with room for a spare
flip-flop among them. ``make handoff-recovery`` wrote its views, within
1.75 ps of the block in func mode and 1.89 ps in shift mode.

In a clean checkout of 47e3235, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt all six releases, each layout byte for byte that of its record,
and gave SIGNOFF PASS at the release bars for each, with 6, 4, 6, 12, 6
and 10 faults caught, the figures held to the record and the own checks
passing on all six layouts (run release-6). The whole target took 251
minutes, 112 of them for release 1.2. ``make handoff`` wrote and compared
the views of all six releases in 15 minutes 15 seconds.

The held-request mend (``eco/held/rtl.patch``, block specification 8.2)
went into that layout as an ECO: ``make recovery`` builds the layout of
run recovery-6 byte for byte from the sources without the mend, and
``flow/held/patch.tcl`` adds the flag's scan flip-flop and five gates,
which release 1.1's place, route and fill stages finish. No cell moved,
13 new or changed nets were routed, and route repair added nothing. ``signoff run
signoff/duplicate_removal_recovery.toml --record`` gave SIGNOFF PASS with
all ten faults caught, with setup, hold, power and every own figure as
in run recovery-6 but six more cells and chain 15 one flip-flop longer,
and all thirteen own checks pass (run recovery-8). The locked bench
passes in RTL and gate-level runs, its ``reset_transfer`` run included,
the mended netlist is proved equal to the mended RTL, and sign-off proves
the routed netlist equal to it. The views stand within 1.75 ps of the
block in func mode and 1.89 ps in shift mode (run handoff-10). In a
clean checkout of commit 6080262, ``make signoff SIGNOFF_FLAGS=--release``
for releases 1.5 and 1.6 rebuilt the layout byte for byte and gave
SIGNOFF PASS at the release bars, with all ten faults caught, the record
held and the own checks passing, and ``make handoff`` wrote and compared
the views of all seven releases in 17 minutes 25 seconds (run
release-7).

3.7 Release 1.6
---------------

Release 1.6 is not released. ``make x64`` applied the wrapper patch of
``eco/x64/rtl.patch``, synthesized the copy afresh from its own platform
copy and laid it out in release 1.5's slot with release 1.5's flow, two
256x64 macros in each of release 1.5's columns (block specification,
section 18). The locked testbench passed on its RTL in both simulators
(all nine runs, decision 8, merge 13 and admission every 4 cycles), the
wrapper's own bench (``make x64-unit-bench``) passed 11,789 checks that
cover every bit of both macros and failed on a wrapper with the write
halves swapped, and the equivalence checks passed: the netlist against
its RTL (``make x64-equivalence``, 27 s), the RTL outside the wrapper
against release 1.5's (``make x64-rtl-equivalence``, registers paired
one to one, every input free) and the wrapper against release 1.5's,
with the macros cut at their pins and on the macro models (``make
x64-wrapper-equivalence``). Tools, section 4, and ``tools/eqcheck/x64.rst``
say what each proof leaves out.

Runs x64-1 to x64-14 record the layouts that decided the design, and run
x64-15 its sign-off. ``signoff run signoff/duplicate_removal_x64.toml
--record`` gave SIGNOFF PASS in 24 minutes with all twelve faults caught,
and wrote release 1.6's rows. Setup is +26.9 ps at SS and hold +9.1 ps
at FF in both modes, static IR drop 0.79% with each of the sixteen macros
at 3.5 mW, and the routed layout has no router or deck marker. Twelve of
the fourteen own checks pass, among them the census of sixteen 256x64
macros and no other, the floorplan of the stacks, the spare reach
(10.56 um), the fix sites (70.0 ps or more), 1,171 hold repair cells,
29.8 to 48.9 ps of SRAM advance at FF on every macro and a leaf slew of
54.5 ps. Two fail:

* Standard-cell power is 5.274 mW at TT on the workload, 7.6% above
  release 1.5's 4.900 mW, where the target allows 5%. The ungated clock
  tree draws 0.731 mW against 0.541 mW and the sixteen SRAM clock pins
  0.176 mW against 0.088 mW; the rest is within 0.1 mW of release 1.5.
* Global-route overflow after repair is 98 tracks against release 1.3's
  97. It moved between 59 and 101 tracks among close layouts (runs x64-10
  to x64-14), most of it on M6 over the south macros near the joints of
  the stacks.

``make handoff-x64`` wrote its views (run handoff-9). Its configuration
alone also gave SIGNOFF PASS at the release bars (31 checks, twelve
faults, the record held; run x64-15, commit 421e3fb).

The held-request mend went into the layout of run x64-14 as in release
1.5, with the take condition gated where it leaves its gate, since this
release's synthesis makes it from ``request_level``'s next value. Six
cells were added and 14 new or changed nets routed, and the router moved
the wires of one neighbouring net. ``signoff run
signoff/duplicate_removal_x64.toml --record`` gave SIGNOFF PASS with all
twelve faults caught and every figure of run x64-15 but six more cells and
chain 15 one flip-flop longer, and the same two own checks fail (run
x64-18). The views stand within 0.97 ps of the block in func mode and
1.98 ps in shift mode (run handoff-10). At the release bars, in the clean
checkout of run release-7, its sign-off passes with all twelve faults
caught and the record held. Its own checks there passed up to the fix
sites and stopped at the standard-cell power target, so the overflow,
hold-cell, SRAM advance, leaf slew and census checks ran only in run
x64-18.

The release run of all seven releases was not made. Releases 1.0 to 1.4
fail the current testbench's ``reset_transfer`` run, which stands as
pending for them with coverage, gate-level runs and mutants, so none of
them can pass at the release bars (section 5.8). Without the release
bars, ``make signoff`` gives SIGNOFF OPEN for them, and it exits non-zero
while release 1.6 misses its two own targets.

4. Closed work
==============

The following work is closed.

* RTL of every unit, with the reference model and the testbench, which
  pass with 100% of lines and branches and 30 of 30 mutants (20 of 20 in
  control logic). In RTL runs the testbench measures both latencies
  itself at the SRAM wrapper pins and holds the latency registers to them
  (run bench-1).
* Layout to GDS with timing met in both modes at every corner, router and
  deck checks clean, and a grid whose every M8 strap reaches M5 (run
  pdn-1).
* Hold closed at its causes. The scan chains are ordered by clock tree
  leaf, and hold is repaired once at global route with the kit's delay
  cells, which gives 3,837 repair cells where route-3 had 10,132 (runs
  hold-1, signoff-5).
* The project's own checks on every release's layout: scan shift through
  all 16 chains, reset from an unknown state, SLVT share, floorplan, pins,
  reserved tracks and the absence of the 256x256 macro. Each fails on a
  bad input (runs checks-1, faults-1). The sign-off configurations plant
  six faults of this design, four of release 1.1 and six of release 1.2,
  which they and the testbenches must catch.
* Hand-off views of every release (``make handoff``, runs handoff-2,
  handoff-3 and handoff-5). The abstracts leave the reserved M7 tracks
  open and agree on pins, outline and M7 to M9, the constraints keep every
  exception's reason, and the func-mode timing models stay within 1.3 ps
  of the block. The integration note, section 12, says what the top takes
  over for release 1.1 and how its timing models differ.
* Release 1.1's ECO. 852 cells were copied from the patched netlist's
  counter cones and 764 swept as dead, the new cells were placed with
  every other cell locked, only the touched nets were rerouted, and its
  netlist was proved equal to its RTL (runs eco-1, eco-2).
* Release 1.2 at 1,111 ps in release 1.0's slot, with its own sign-off
  configuration, faults and own checks, and views whose abstract agrees
  with release 1.0's on pins, outline and M7 to M9 (runs grade-4,
  handoff-5). Among the faults is the grade timed at 1,176 ps, which
  sign-off must fail. The integration note, section 13, says which
  sectors take it and how its timing models differ from release 1.1's.
* Shift-mode timing models of every release beside the func ones, held
  against the block in shift mode (run handoff-4).
* Release 1.3's spare groups, their check, their faults and the fix-site
  margin, with the rules for a metal-only fix in the block specification,
  section 15 (runs spares-4, checks-2, handoff-6). The integration note,
  section 14, says what the top must keep.
* Release 1.4's truncated-event flag as a metal-only fix from 16 spares,
  with no cell added, removed, resized or moved and only M1 to M7 and V1
  to V6 changed (runs truncation-4, release-5). The integration note,
  section 15, gives the changed masks and chains.
* Release 1.5's cuts in standard-cell power, cells, hold repair and SLVT
  against release 1.4, in release 1.4's slot and function (runs
  recovery-6, release-6). The integration note, section 16, gives its pin
  timing and chains.
* Release 1.6's sources, layout, sign-off configuration and checks: the
  wrapper patch, the 256x64 macro's model and the wrapper's bench, the
  three equivalence proofs against release 1.5, the platform copy without
  the 256x128 views, the stacked floorplan with four spare groups in each
  channel, the macro census, and a sign-off that passes every check of
  the sign-off command (runs x64-14 and x64-15). Two of its targets are
  still open (section 5.7).
* The register port's held-request mend in releases 1.5 and 1.6, by ECO
  on their signed-off layouts, with the register bridge's own bench
  (runs bench-2, recovery-8, x64-18, handoff-10). The integration note,
  section 18, says what changes for a top.

5. Open and weak points
=======================

5.1 Releases 1.0 and 1.1
------------------------

* Hold at FF in shift mode has 6.8 ps (release 1.0) and 7.2 ps (release
  1.1), just above the 6 ps that the block keeps for flat timing at the
  top.
* The port inputs take 2,702 of the hold repair cells. Their minimum
  input delay of 0 at the mean clock arrival leaves the derates, the 8 ps
  uncertainty and the register's hold time to the block (run hold-1).
* The SRAM clock advance of bank 1 is 38 ps at SS and 16 to 17 ps at FF,
  against about 60 ps planned, so its write data pins take delay cells.
* RVT, not LVT, is the largest flavour (56.4% of cells). The
  specification limits only SLVT.
* SRAM timing and power rest on the typical-only macro model and are
  estimates. The locked limits add 3.5 mW to each SRAM's model power, so
  the drop analysis takes about 6 mW an SRAM where the specification
  names 3.5 mW. The drop analysis feeds each rail at all of its M9 pins,
  because no bump positions are given. The DRC deck runs on 80 of the 396
  windows in each sign-off run, and about 41,000 markers in 15 rules that
  stock blocks also break are not judged.
* Sign-off's ``rtl`` check, which compares the routed netlist with the
  RTL, is not a full proof. 765 of 23,252 compare points of release 1.0
  (the compare lanes' squares, ``stage2_square``) rest on 64 random runs
  of 20,000 cycles (run release-1). Its ``equiv`` check proves the routed
  netlist equal to the synthesized one in full. The project's own
  equivalence check claims less than a full proof (section 7).
* The sign-off run's own bench reads the latency figures from the
  registers, since the latency monitors run only in the project's RTL
  runs.
* The shift-mode models of releases 1.0 and 1.1 ask 8 to 14.5 ps more
  setup of a falling ``rst_n`` than the block needs. The model check lists
  that arc as safe, up to 16 ps, and its cause in the model writer is not
  known (run handoff-4). No top-level route has read an abstract yet.

5.2 Release 1.1
---------------

* The saturation of the counters is checked only in RTL runs, by a
  deposit that a module bound into the counter file makes. Sign-off's own
  bench cannot reach all ones (2^32 increments), so at a release its
  coverage is 99.7% of lines and branches, and no netlist run checks the
  saturation. The mutant draws held no mutant of the saturation logic.
  The hand-made changes of that logic were each caught (Top-level
  testbench, section 7).
* The ECO's new logic hangs on the output handshake. The timing model's
  setup of ``out_ready`` grows by 62 ps at SS, and the worst TT setup
  path, from ``out_ready``, lost 41 ps (runs eco-2, handoff-3). The block
  still meets its port budget and its margins.
* The router moved the wires of a few nets that the edit did not touch,
  among them two ``clk`` leaf nets, although they were held. The clock
  tree's cells and sinks are unchanged and sign-off times the result.
* The counters' reset select is copied rather than reused, because layout
  repair had rebuilt release 1.0's into other cells.

5.3 Release 1.2
---------------

* Bank 0's SRAM clock advance is 38.4 to 39.4 ps at SS and 10.5 to 11.5
  ps at FF, just over the 38 ps that the plan asks of every bank, against
  the 60 ps aimed at. Its tap stops on an upper tree net 15.8 ps short
  (run grade-3). Banks 0 and 3 take delay cells on 156 and 212 SRAM input
  pins, and the four banks on 398 against release 1.1's 208, because the
  advance of banks 0 and 3 at FF
  stays under the 23 ps that a write-data path needs to go without them.
* The router's own timing reads the lane and merge paths 10 to 14 ps
  short of sign-off and 77 port inputs between +3.2 and +10 ps of hold at
  FF, where sign-off gives +8.9 ps or more. The flow's margins are set by
  its own timing, so they carry that spread (runs grade-3, study-1).
* The lanes and the merge unit still capture behind clock gates that lead
  their launch by 56 to 60 ps. One lane gate was retarded, by 18.5 ps,
  within the 20 ps that the plan allows.
* The grade's fault that times it at 1,176 ps repeats sign-off's timing
  audit, so a sign-off of release 1.2 takes 107 minutes, 85 of them in
  the fault check (run release-3, ``signoff run
  signoff/duplicate_removal_900.toml --release``).
* The saturation check, the typical-only SRAM model, the deck's window
  draw and its unjudged stock-rule markers are as in release 1.1.

5.4 Release 1.3
---------------

* 30 register-to-register endpoints of the lanes and the merge unit keep
  less than the 60 ps that one spare gate costs (worst +42.3 ps in lane 0,
  run spares-4). A fix that reaches them needs a new layout (block
  specification, section 15.5).
* The SLVT share depends on the course of timing repair: one buffer added
  after the tree moved it by more than a point (run spares-3). The
  threshold recovery step brings it to 24.5% (25.2% without the spares),
  but the share is not held by a margin of its own.
* The group table that the spare check holds the layout to is written by
  the same placement step. The check also counts the groups of every pin
  channel and the reach of every cell, which do not depend on the table.
* Bank 3's SRAM clock advance is 45.3 to 45.9 ps at SS and 15.5 to 16.1
  ps at FF, short of the 60 ps aimed at, so its write-data pins take
  delay cells (148 hold cells on SRAM inputs against 421 in release 1.2).
* Hold at FF is +8.1 ps in both modes, 0.8 ps less than in release 1.2.
* Global-route overflow after repair is 97 tracks against release 1.2's
  91, while the channel mouths have 14 against 18. All overflowing edges
  have free tracks and the router leaves no marker.
* The top must keep the spares, their ties and their names through its
  own flows (integration note, section 14). No metal-only fix has been
  made with them yet, and the spare check will need a list of used
  spares before one is.

5.5 Release 1.4
---------------

* The fix loads the register outputs of ``clear_half`` and
  ``oldest_half``'s inverter directly. ``clear_half``'s SDFHx1 now drives
  103 um of wire, and the drain's worst setup slack fell from 169.4 to
  100.2 ps, the slot table's from 186.9 to 137.0 ps (run truncation-4).
  Both keep the 60 ps that a later fix needs, but buffered copies of the
  two nets would have cost nothing.
* The abstract differs from release 1.3's in the obstructions of M3 to M6,
  where the new wires lie. Outline, pins, M1, M2 and M7 to M9 are equal.
* The views of every release are extracted by the router's extractor,
  whose capacitance is about 8% above sign-off's in total. Clock arrival
  reads about 4 ps late and early outputs up to 14 ps late at SS against
  sign-off's own timing of the same layout (run handoff-8). A database
  read back from DEF, as release 1.4's is, lacked the layers' resistance
  and read 10.6 ps late; the hand-off step now sets it.
* The set-over-reset priority (review finding J1) cannot be seen at the
  ports, because a reset of several cycles clears the flag again. The
  assertion in the RTL and equivalence carry it. No mutant of sign-off's
  draw fell in the new logic, and directed changes stand in (run
  checks-3).
* The clock arrival check compares func mode only; shift mode has the
  same tree.

5.6 Release 1.5
---------------

* The leaf-slew check (review finding K4) passes because two clock gates
  at the far end of loaded nets have a buffer of their own; that step
  took hold repair from 701 to 992 cells (run recovery-6).
* SRAM-input hold cells are 89, with 29.8 to 37.2 ps of advance at FF on
  every bank: the 23 ps floor of finding K3 does not by itself keep the
  write data free of delay cells, and a larger advance costs the read
  paths as much (run recovery-5). The largest class of hold cells (754)
  sits at the output drain's data registers and the slot table's
  entries.
* The fit-worker registers reached about 31 ps of advance at FF at
  sign-off, where the flow's estimate gave 14 ps; the tap search aims at
  30 ps on placement estimates and cannot reach it (run recovery-3).
* Setup at SS is +21.7 ps against +42.3 ps, at a lane endpoint, and 518
  lane and merge endpoints are under 60 ps against 30 in release 1.3.
* The hold count depends on the tree's particular result: settings that
  differ little gave 528 to 1,138 cells (runs recovery-5 and recovery-6). The own check
  holds it, no margin does.
* The 992 hold repair cells do not count the 1,004 fit-worker data port
  buffers, which are HB4xp67 delay cells and carry the port-input hold
  that repair would otherwise add (run recovery-3). With them, release
  1.5 holds 1,996 cells that serve hold, against 3,453 repair cells in
  release 1.4, whose port buffers were the smallest delay cells. The same
  holds for release 1.6 (1,171 and 1,004).
* The gates of the event counters and the dedup entries were left out,
  because gating each element of a register array made memories that
  sign-off's reading of the RTL refuses, and the testbench deposits into
  the counter array.

5.7 Release 1.6
---------------

* Standard-cell power misses its target: 5.274 mW against at most
  5.145 mW (run x64-15). The target was derived from about 100 more cells
  and did not count the eight more SRAM clock pins (0.088 mW) nor the
  taps that reach the sixteen pins. One tap for each stack level drew
  5.332 mW (run x64-8), one tap a bank with a buffer for each level
  5.274 mW (run x64-15).
* Global-route overflow after repair misses its bound by one track (98
  against 97). Close layouts gave 59 to 101 tracks without a change of
  floorplan, and the own check holds the figure, no margin does.
* The stacked macros stand 96 nm apart, not abutting as planned: each
  outer macro's ``rd_out[0]`` pin lies 48 nm from its edge, and abutting
  macros broke the spacing that the kit asks beside wide metal (runs
  x64-8 and x64-9). Each stack is 84.096 um tall, and the band between
  the rows 0.192 um shorter than release 1.5's.
* Only 22 of the 40 address and enable registers stay in their pin
  channels; legalization moves the rest beside the columns. Room cut for
  them in the channel blockage kept all 40 there, but that layout missed
  the hold-cell and SLVT bounds (run x64-16).
* The north banks' SRAM taps take the root buffer's net, which release
  1.5 left free. Their macros lead their registers by 43.2 to 48.9 ps at
  FF, more than the 31 ps aimed at, which costs the read paths setup.
* The hold count still depends on the tree: 748 to 1,990 cells among
  close layouts (runs x64-2 to x64-14). The lanes' stage-2 registers take
  the largest share of the other class (runs x64-4 to x64-6), behind the
  buffer that brings the two lanes' stage-2 gates into step.
* The views and the equivalence of the wrapper rest on the typical-only
  macro model. The wrapper proof on the models holds with registers free
  and reads the models' unknown-value branches as never taken
  (``tools/eqcheck/x64.rst``).

5.8 Register port, every release
--------------------------------

* Releases 1.0 to 1.4 perform and acknowledge again a request that the
  host has seen acknowledged and still holds across a core or register
  reset. After a core reset a write held so is written again (in the
  bench, CHI2_CUT reads 0x00ABCDE1 against its reset value 0x0001_0000),
  and a host
  that drops ``csr_req`` near the end of the reset can take the second
  acknowledge for its next transfer, with the wrong data. The locked
  bench's ``reset_transfer`` run fails on them in the RTL and on the
  synthesized and final netlists from all four starts (runs bench-2 and
  bench-3). Coverage and mutants need every run of the bench to pass, so
  neither is measured on these releases. The four items stand in
  ``signoff/pending`` for each of their five configurations, where sign-off
  gives SIGNOFF OPEN, and none of the five passes sign-off with the
  current bench. Their layouts and views are unchanged. Releases 1.5 and
  1.6 carry the mend (block specification, section 8.2).
* On every release the bridge loads ``csr_rdata`` when a read's
  acknowledge reaches the ``reg_clk`` side after a reset has closed the
  port, while ``csr_ack`` stays low. The read is acknowledged once after
  the reset, with the value read then, but ``csr_rdata`` is not zero in
  between, for one or two cycles after a register reset and through a
  core reset. The bridge's own bench fails on it, and ``make
  held-unit-bench`` lists it as its one miss (run bench-2). The RTL is not
  changed for it.
* The mend of releases 1.5 and 1.6 is an ECO on their signed-off
  layouts. The flow of ``make recovery`` and ``make x64`` still lays out
  the RTL without it, and laid out anew with it, release 1.5 missed the
  SRAM advance target and release 1.6 five targets (runs recovery-7 and
  x64-17), from a synthesis that moved by 400 to 1,400 cells for a change
  of four cells. A later change of either release's function needs the
  same care.

6. Make targets
===============

The following table gives the make targets that build, judge and study
the releases.

=========================  ======================================================
Target                     Action
=========================  ======================================================
``make ci``                The test command, which CI runs. It runs release
                           1.6's testbench with coverage and mutants, release
                           1.0's testbench, the unit benches, the flow
                           through placement with its stage checks, the
                           equivalence check of the placed netlist against
                           the RTL and the early sign-off run. It then runs
                           release 1.1's patched bench under its sign-off
                           configuration and the equivalence check of its
                           synthesized netlist against its RTL, the benches
                           of releases 1.2 to 1.6 under their sign-off
                           configurations, release 1.6's wrapper bench and
                           the register bridge's bench with its listed
                           miss.
``make route``             Builds release 1.0's layout to GDS.
``make eco``               Builds release 1.1 from release 1.0's layout.
``make grade``             Builds release 1.2.
``make spares``            Builds release 1.3 and draws its spare groups.
``make truncation``        Builds release 1.4 from release 1.3's layout, after
                           the digest check of the rebuilt release 1.3.
``make truncation-bench``  Runs release 1.4's testbench in both simulators.
``make recovery``          Builds release 1.5 from release 1.4's sources with
                           its clock gates, draws its spare groups, and
                           carries the held-request mend into the routed
                           layout by ECO (flow variant ``held``).
``make recovery-bench``    Runs release 1.5's testbench, with the mend, in
                           both simulators; ``recovery-equivalence`` and
                           ``recovery-rtl-equivalence`` prove the laid-out
                           netlist without the mend against its own RTL and
                           release 1.4's, and ``recovery-held-equivalence``
                           the mended netlist against the mended RTL.
``make x64``               Builds release 1.6 from release 1.5's sources
                           with the 256x64 store, from its own platform
                           copy, draws its spare groups, and carries the
                           held-request mend into the routed layout by ECO.
``make x64-bench``         Runs release 1.6's testbench, with the mend, in
                           both simulators; ``x64-unit-bench`` runs its
                           wrapper's bench and ``x64-held-equivalence``
                           proves the mended netlist against the mended RTL.
``make held-unit-bench``   Runs the register bridge's bench on the mended
                           bridge, which passes with its one listed miss.
``make x64-equivalence``   Proves release 1.6's netlist against its RTL;
                           ``x64-rtl-equivalence`` and
                           ``x64-wrapper-equivalence`` prove its RTL
                           outside the wrapper, and its wrapper, against
                           release 1.5's.
``make x64-slot``          Writes release 1.5's layout without its 256x128
                           macros, which release 1.6's sign-off reads.
``make check-census``      The macro census of release 1.6's netlist and
                           layouts (with ``OWN_CONFIG``, ``X64=1``).
``make breakdown``         Power, cells and area by class, hold cells by
                           class and clock branches of a sign-off run
                           (``BREAKDOWN_SIGNOFF``, ``BREAKDOWN_DB``).
``make port-timing``       Setup and hold at the block's pins by interface,
                           on a sign-off run (``PORT_TIMING_SIGNOFF``).
``make signoff``           Rebuilds all seven releases from a clean checkout and
                           runs the full sign-off of each configuration and the
                           project's own checks on each layout, one after the
                           other.
``make handoff``           Writes the hand-off views of all seven releases and
                           compares them.
``make check-spares``      The spare check on release 1.3's layout (with
                           ``OWN_CONFIG``, ``GRADE=900 SPARES=1``).
``make check-fix-sites``   The setup margin at the fix sites, on the sign-off
                           run's folder.
``make check-masks``       The GDS layers of release 1.4 that differ from
                           release 1.3's recorded digests, failing outside M1
                           to M7 and V1 to V6.
``make check-rerouted``    Every rerouted net of release 1.4 is one whose
                           pins the fix changed.
``check-clock-arrival``    Clock arrival at every sink of release 1.4 against
                           release 1.3's, on their sign-off runs (a make
                           target).
``make unit-slack``        Worst setup slack by unit on a sign-off run's folder
                           (``UNIT_SLACK_SIGNOFF``).
``make congestion``        Global-route overflow by floorplan region.
``make grade-study``       Times release 1.1's layout at the grade's period by
                           class of path.
``make eco-bench``         Runs release 1.1's testbench, with the saturation
                           case, in both simulators.
``make eco-deck-seeds``    Runs the DRC deck on release 1.1's layout with two
                           more window draws.
``make hold-classes``      Sorts the hold endpoints of the routed build by
                           class.
=========================  ======================================================

The equivalence check of ``make ci`` proves that the placed netlist, with
scan enable held low, behaves as the RTL at every output and SRAM pin for
any power-up state. It does not pair registers one to one, compare shift
mode or the scan chains, or look for glitches on clocks and resets or for
faults in the crossings between the two clocks. The scan shift simulation
and the sign-off crossing and timing checks cover those (Tools, section
4).

7. Repository contents
======================

The following table gives the content of each folder.

======================  ==============================================================
Folder                  Content
======================  ==============================================================
``rtl/``                SystemVerilog of the block, one module per file
``model/``              bit-exact reference model
``tb/``                 top-level testbench, latency monitors, unit benches and
                        gate-level benches
``constraints/``        SDC of the func and shift modes and of the flow
``flow/``               flow settings and hooks for floorplan, pins, grid, scan,
                        clock tree, repair and hand-off, the ECO stages in
                        ``flow/eco/`` and the held-request patch of releases
                        1.5 and 1.6 in ``flow/held/``, the grade's settings (``flow/grade.mk``)
                        and steps in ``flow/grade/``, release 1.3's in
                        ``flow/spares/``, release 1.4's fix in
                        ``flow/truncation/``, release 1.5's settings
                        (``flow/recovery.mk``) and steps in ``flow/recovery/``
                        and release 1.6's settings (``flow/x64.mk``) and step
                        in ``flow/x64/``
``scripts/``            own checks and generators
``signoff/``            sign-off configurations of the seven releases with their
                        faults, locked limits and open items
``eco/``                release 1.1's patches to the RTL, model and testbench, and
                        release 1.4's in ``eco/truncation/``, release 1.5's
                        RTL patch in ``eco/recovery/``, release 1.6's in
                        ``eco/x64/`` and the held-request mend of both in
                        ``eco/held/``
``tests/faults/``       the planted faults of the sign-off configuration
``tests/equivalence/``  the split 256x128 macro that release 1.6's wrapper
                        proof reads
``doc/``                specification, interface, design review, integration note,
                        release notes
``runs/``               run table and records
``tools/``              everything that names a tool
======================  ==============================================================
