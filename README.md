<!-- ---------------------------------------------------------------- -->
<!-- README.md : duplicate_removal block overview and status           -->
<!-- ---------------------------------------------------------------- -->

# duplicate_removal

`duplicate_removal` is the duplicate-removal stage of a track-trigger
processor, one block per phi sector. It takes Kalman-fitted track
candidates as 256-bit records from four fit workers, compares the
candidates of each seed by a chi-square distance and by shared stubs,
merges duplicates by an information-weighted refit, and sends the survivors
of each event to the track output formatter. The block is one flat hardened
level in ASAP7 at 850 MHz, with 48,212 synthesized standard cells, two
compare lanes and a candidate store of eight `fakeram_256x128` macros, and
release 1.2 is a 900 MHz grade of it in the same slot. No 256x256 macro is
used.

![Routed layout](runs/signoff-5.png)

The bank pairs stand in the corners with their pin channels hatched, and
the centre column holds the pass engine and the merge unit.

## Releases

| Release | Content | Commit | Sign-off |
|---|---|---|---|
| 1.0 | the block as specified; event counters wrap at 32 bits | ad42825 | release-1 and release-2: SIGNOFF PASS at the release bars |
| 1.1 | event counters hold at all ones, as an ECO on release 1.0's routed layout | ba9e588 | release-2: SIGNOFF PASS at the release bars |
| 1.2 | release 1.1's function at a 1.111 ns core clock (900 MHz), laid out anew in release 1.0's slot | bad46a1 | release-3: SIGNOFF PASS at the release bars |

Release 1.1 keeps release 1.0's placement, clock tree, scan chains, power
grid, pins and outline. Its RTL, model and testbench changes are patches in
`eco/`, which make applies to a copy under `build/eco`, so release 1.0's
files are unchanged and `make route` still rebuilds release 1.0.

Release 1.2 is built by `make grade` from release 1.1's patched RTL, with
the constraints `constraints/duplicate_removal_900.sdc`, the settings
`flow/grade.mk` and the steps in `flow/grade/`, and judged by
`signoff/duplicate_removal_900.toml`, which includes the grade's locked
limits unchanged and holds it to release 1.0's ports, pins, pin order,
outline and M8 and M9 grid. Its cells, placement, clock tree and scan
chains are its own (doc/spec.rst, section 14).

## Targets and results

The following table gives each target of the specification against the
figure measured for each release. Release 1.0's figures come from run
signoff-5 (`make signoff` in a clean checkout of commit 2088e07), release
1.1's from run eco-2 (the sign-off of release 1.1 at commit ff8851d), and
release 1.2's from run grade-4 (the sign-off of release 1.2 at commit
ed4b75b). Each gave SIGNOFF PASS with the project's own checks passing,
and runs release-2 (commit ba9e588, releases 1.0 and 1.1) and release-3
(commit bad46a1, all three) gave the same figures at the release bars.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Outline, fixed at RTL freeze | die at most 37,385 um2 | 170.100 x 219.780 um (37,385 um2) | the same, frozen | the same, frozen |
| Core clock period | 1.176 ns; 1.111 ns for release 1.2 | 1.176 ns | 1.176 ns | 1.111 ns (900 MHz) |
| Setup at SS (func) | slack >= 0 | +49.6 ps | +49.4 ps | +42.3 ps |
| Hold at FF, func and shift | slack >= 0 | +9.4 ps, +6.8 ps | +9.4 ps, +7.2 ps | +8.9 ps, +8.9 ps |
| Setup and hold uncertainty, derates | 35 ps, 8 ps, 5% (10% on SRAM) | as limited | as limited | as limited |
| Port budgets (fw, out, csr) | 470 ps, 590 ps, 4 ns | met | met | met |
| Starting utilization | 52% | 52.2% | 52.2% (54.6% final) | 52.6% (55.0% final) |
| SLVT share of cells | at most 32% | 23.3% | 23.8% | 25.8% |
| Power at TT on the workload | none (estimate) | 54.0 mW | 54.0 mW | 55.6 mW |
| Static IR drop per rail | within 3% | 0.48% | 0.48% | 0.51% |
| Signal layers, power layers | M1 to M7, M8 and M9 | met | met, M8 and M9 frozen | met, M8 and M9 frozen |
| Every third M7 track free | no block wire or via | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks |
| 256x256 instances | none | none | none | none |
| Decision latency | at most 8 cycles | 8 | 8 | 8 |
| Merge latency | at most 14 cycles | 13 | 13 | 13 |
| Admission interval, no merge pending | at most 4 cycles | 4 | 4 | 4 |
| Router and DRC markers | 0 | 0 | 0 | 0 |
| Scan chains | 16, one on reg_clk | 16, shift simulation passes | the same chains, shift simulation passes | 16 of its own, shift simulation passes |
| Event counters | hold at all ones (release 1.1 on) | wrap | hold; directed saturation case passes | hold; directed saturation case passes |
| ECO cells added, removed | 852 to 1,100; 764 | n/a | 1,009; 764 | n/a |
| ECO cells resized, moved | none | n/a | 0, 0 | n/a |
| ECO nets rerouted | at most 2,500 | n/a | 2,165 | n/a |

The core is 165.780 um by 215.460 um. Synthesis gives 48,212 standard
cells for release 1.0, 48,208 for release 1.1's patched RTL, and 49,368
for the same RTL at 1,111 ps, whose floorplan design area of 18,255 um2
against release 1.0's 18,131 um2 gives its starting utilization. Release 1.0's routed block holds 150,120
instances, or 56,692 without fill, tap and decap cells (56,684 standard
cells, among them 3,837 hold repair cells, and the 8 macros). Release
1.1's holds 150,466, or 56,937 without them, and release 1.2's 153,317, or
58,943 without them (4,094 hold repair cells).

Power on the testbench workload is 54.0 mW at TT in func mode in releases
1.0 and 1.1 and 55.6 mW in release 1.2. The eight SRAMs take 47.8 mW
(48.9 mW at 900 MHz) of it: their model's own power, about 2.5 mW each,
and the 3.5 mW that the sign-off configuration adds to each instance as
the specification's estimate. The drop analysis takes the same powers.
These figures rest on the typical-only SRAM model and are estimates.

## Status

**Release 1.0 is signed off** on commit ad42825. In a clean checkout of
that commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at
the release bars, with nothing pending, all six faults of the
configuration caught and the figures held to the record, and the
project's own checks passed (run release-1). `make handoff` then wrote the
release's views (runs handoff-2 and release-1). The RTL is frozen
(doc/spec.rst, section 1.1). `signoff/pending` is empty.

**Release 1.1 is signed off** on commit ba9e588 (doc/spec.rst, section
13). It is built by `make eco` from release 1.0's routed database and
judged by its own configuration, `signoff/duplicate_removal_eco.toml`,
which includes the block's locked limits unchanged, freezes release 1.0's
ports, pins, pin order, outline, clock tree, placement and the power
grid's M8, M9 and their vias, and sets the ECO's own targets. In a clean
checkout of ba9e588, `make signoff SIGNOFF_FLAGS=--release` rebuilt both
releases and gave SIGNOFF PASS at the release bars for both
configurations, with all six faults of release 1.0 and all four of
release 1.1 caught (the wrapping counter among them) and the figures held
to the record, and the project's own checks passed on both layouts (run
release-2). `make handoff` wrote the views of both releases, and the deck
read 159 of the 396 windows of release 1.1's layout in three draws, 25 of
them holding ECO cells. Release 1.1's figures above come from run eco-2,
which gave the same layout. Later commits add records and a scan-link
comparison to `make eco`, which passes on that layout.

**Release 1.2 is signed off** on commit bad46a1 (doc/spec.rst, section
14). It is built by `make grade` and judged by
`signoff/duplicate_removal_900.toml`. A path study of release 1.1 at
1,111 ps missed by 15.6 ps in the merge unit, lane 0 and the `out_ready`
enable of the drain's clock gate (run study-1), and the grade's flow
carries the fixes that the study named: synthesis at the shorter period,
copies of the merge unit's wide drivers, the handshake clock gates placed
beside their ports, a capture gate retarded by 18.5 ps, and SRAM clock taps
on tree nets of their own (runs grade-1 to grade-3). Its first full
sign-off passed (run grade-4). In a clean checkout of bad46a1, `make
signoff SIGNOFF_FLAGS=--release` rebuilt all three releases and signed
releases 1.0 and 1.1 and the own checks of all three layouts, but killed
release 1.2's sign-off for lack of memory, since that commit ran it
beside the others. Run alone in the same checkout, the same command gave
SIGNOFF PASS at the release bars with all six faults caught and the
figures held to the record, and `make handoff` wrote every release's views
(run release-3). Commit 0460146 runs the three one at a time again.

Closed:

* RTL of every unit, with the reference model and the testbench, which pass
  with 100% of lines and branches and 30 of 30 mutants (20 of 20 in control
  logic). In RTL runs the testbench measures both latencies itself at the
  SRAM wrapper pins and holds the latency registers to them (run bench-1).
* Layout to GDS with timing met in both modes at every corner, router and
  deck checks clean, and a grid whose every M8 strap reaches M5 (run pdn-1).
* Hold closed at its causes: scan chains ordered by clock tree leaf, one
  hold repair at global route with the kit's delay cells, 3,837 repair
  cells where route-3 had 10,132 (runs hold-1, signoff-5).
* The project's own checks: scan shift through all 16 chains, reset from an
  unknown state, SLVT share, floorplan, pins, reserved tracks and the
  absence of the 256x256 macro, on every release's layout. Each fails on a
  bad input (runs checks-1, faults-1), and the sign-off configurations
  plant six faults of this design, four of release 1.1 and six of release
  1.2 that they and the testbenches must catch.
* Hand-off views of every release (`make handoff`, runs handoff-2,
  handoff-3 and handoff-5), with abstracts that leave the reserved M7 tracks open and
  agree on pins, outline and M7 to M9, constraints that keep every
  exception's reason, and func-mode timing models within 1.3 ps of the
  block. The
  integration note (doc/integration.rst, section 12) says what the top
  takes over for release 1.1 and how its timing models differ.
* Release 1.1's ECO: 852 cells copied from the patched netlist's counter
  cones, 764 swept as dead, new cells placed with every other cell locked,
  only the touched nets rerouted, and its netlist proved equal to its RTL
  (runs eco-1, eco-2).
* Release 1.2 at 1,111 ps in release 1.0's slot, with its own sign-off
  configuration, faults (among them the grade timed at 1,176 ps, which
  sign-off must fail) and own checks, and views whose abstract agrees with
  release 1.0's on pins, outline and M7 to M9 (runs grade-4, handoff-5).
  The integration note (doc/integration.rst, section 13) says which
  sectors take it and how its timing models differ from release 1.1's.
* Shift-mode timing models of every release beside the func ones, held
  against the block in shift mode (run handoff-4).

Open and weak points of releases 1.0 and 1.1:

* Hold at FF in shift mode has 6.8 ps (release 1.0) and 7.2 ps (release
  1.1), just above the 6 ps that the block keeps for flat timing at the
  top.
* The port inputs take 2,702 of the hold repair cells. Their minimum input
  delay of 0 at the mean clock arrival leaves the derates, the 8 ps
  uncertainty and the register's hold time to the block (run hold-1).
* The SRAM clock advance of bank 1 is 38 ps at SS and 16 to 17 ps at FF,
  against about 60 ps planned, so its write data pins take delay cells.
* RVT, not LVT, is the largest flavour (56.4% of cells). The specification
  limits only SLVT.
* SRAM timing and power rest on the typical-only macro model and are
  estimates. The locked limits add 3.5 mW to each SRAM's model power, so
  the drop analysis takes about 6 mW an SRAM where the specification names
  3.5 mW. The drop analysis feeds each rail at all of its M9 pins, because
  no bump positions are given. The DRC deck runs on 80 of the 396 windows
  in each sign-off run, and about 41,000 markers in 15 rules that stock
  blocks also break are not judged.
* Sign-off's `rtl` check, which compares the routed netlist with the RTL,
  is not a full proof: 765 of 23,252 compare points of release 1.0 (the
  compare lanes' squares, `stage2_square`) rest on 64 random runs of
  20,000 cycles (run release-1). Its `equiv` check proves the routed
  netlist equal to the synthesized one in full. The project's own
  equivalence check claims less than a full proof (below).
* The sign-off run's own bench reads the latency figures from the
  registers, since the latency monitors run only in the project's RTL
  runs.
* The shift-mode models of releases 1.0 and 1.1 ask 8 to 14.5 ps more
  setup of a falling `rst_n` than the block needs. The model check lists
  that arc as safe, up to 16 ps, and its cause in the model writer is not
  known (run handoff-4). No top-level route has read an abstract yet.

Open and weak points of release 1.1:

* The saturation of the counters is checked only in RTL runs, by a
  deposit that a module bound into the counter file makes. Sign-off's own
  bench cannot reach all ones (2^32 increments), so at a release its
  coverage is 99.7% of lines and branches, and no netlist run checks the
  saturation. The mutant draws held no mutant of the saturation logic; the
  hand-made changes of that logic were each caught (tb/README.rst,
  section 7).
* The ECO's new logic hangs on the output handshake: the timing model's
  setup of `out_ready` grows by 62 ps at SS, and the worst TT setup path,
  from `out_ready`, lost 41 ps (runs eco-2, handoff-3). The block still
  meets its port budget and its margins.
* The router moved the wires of a few nets that the edit did not touch,
  among them two `clk` leaf nets, although they were held. The clock
  tree's cells and sinks are unchanged and sign-off times the result.
* The counters' reset select is copied rather than reused, because layout
  repair had rebuilt release 1.0's into other cells.

Open and weak points of release 1.2:

* Bank 0's SRAM clock advance is 38.4 to 39.4 ps at SS and 10.5 to 11.5 ps
  at FF, just over the 38 ps that the plan asks of every bank, against the
  60 ps aimed at. Its tap stops on an upper tree net 15.8 ps short (run
  grade-3). Banks 0 and 3 take delay cells on 156 and 212 SRAM input pins,
  398 in all against release 1.0's 208, because their advance at FF stays
  under the 23 ps that a write-data path needs to go without them.
* The router's own timing reads the lane and merge paths 10 to 14 ps short
  of sign-off and 77 port inputs between +3.2 and +10 ps of hold at FF,
  where sign-off gives +8.9 ps or more. The flow's margins are set by its
  own timing, so they carry that spread (runs grade-3, study-1).
* The lanes and the merge unit still capture behind clock gates that lead
  their launch by 56 to 60 ps. One lane gate was retarded, by 18.5 ps,
  within the 20 ps that the plan allows.
* The grade's fault that times it at 1,176 ps repeats sign-off's timing
  audit, so a sign-off of release 1.2 takes about an hour.
* The saturation check, the typical-only SRAM model, the deck's window
  draw and its unjudged stock-rule markers are as in release 1.1.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and mutants, the unit benches, the
flow through placement with its stage checks, the equivalence check of the
placed netlist against the RTL and the early sign-off run, then release
1.1's patched bench under its sign-off configuration and the equivalence
check of its synthesized netlist against its RTL, and release 1.2's
bench under its sign-off configuration. The equivalence check
proves that the placed netlist, with scan enable held low, behaves as the
RTL at every output and SRAM pin for any power-up state, but it does not
pair registers one to one, compare shift mode or the scan chains, or look
for glitches on clocks and resets or for faults in the crossings between
the two clocks, which the scan shift simulation and the sign-off crossing
and timing checks cover (tools/README.rst, section 4).

`make route` builds release 1.0's layout to GDS, `make eco` builds
release 1.1 from it, and `make grade` builds release 1.2. `make signoff`
rebuilds all three from a clean checkout and runs the full sign-off of
each configuration and the project's own checks on each layout. `make
handoff` writes the hand-off views of all three releases and compares
them. `make grade-study` times release 1.1's layout at the grade's
period by class of path. `make eco-bench` runs release 1.1's testbench, with the
saturation case, in both simulators, and `make eco-deck-seeds` runs the
DRC deck on release 1.1's layout with two more window draws. `make
hold-classes` sorts the hold endpoints of the routed build by class.

The project needs the installed `signoff` command, which is its sign-off,
the OpenROAD flow scripts with the ASAP7 platform, and the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Only SIGNOFF PASS counts as signed off.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, latency monitors, unit benches and gate-level benches |
| `constraints/` | SDC of the func and shift modes and of the flow |
| `flow/` | flow settings and hooks: floorplan, pins, grid, scan, clock tree, repair, hand-off, the ECO stages in `flow/eco/`, and the grade's settings (`flow/grade.mk`) and steps in `flow/grade/` |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of the three releases with their faults, locked limits and open items |
| `eco/` | release 1.1's patches to the RTL, model and testbench |
| `tests/faults/` | the planted faults of the sign-off configuration |
| `doc/` | specification, interface, design review, integration note |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |
