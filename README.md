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
compare lanes and a candidate store of eight `fakeram_256x128` macros. No
256x256 macro is used.

![Routed layout](runs/signoff-5.png)

The bank pairs stand in the corners with their pin channels hatched, and
the centre column holds the pass engine and the merge unit.

## Targets and results

The following table gives each target of the specification against the
figure measured. Figures come from run signoff-5, `make signoff` in a clean
checkout of commit 2088e07, which gave SIGNOFF PASS with the project's own
checks passing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline, fixed at RTL freeze | die at most 37,385 um2 | 170.100 x 219.780 um (37,385 um2) | signoff-5 |
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +49.6 ps | signoff-5 |
| Hold at FF, func and shift | slack >= 0 | +9.4 ps, +6.8 ps | signoff-5 |
| Setup and hold uncertainty, derates | 35 ps, 8 ps, 5% (10% on SRAM) | as limited | signoff-5 |
| Port budgets (fw, out, csr) | 470 ps, 590 ps, 4 ns | met | signoff-5 |
| Starting utilization | 52% | 52.2% | signoff-5, own checks |
| SLVT share of cells | at most 32% | 23.3% | signoff-5, own checks |
| Static IR drop per rail | within 3% | 0.48% | signoff-5 |
| Signal layers, power layers | M1 to M7, M8 and M9 | met | signoff-5 |
| Every third M7 track free | no block wire or via | 0 on 886 tracks | signoff-5, own checks |
| 256x256 instances | none | none | signoff-5, own checks |
| Decision latency | at most 8 cycles | 8 | signoff-5, bench-1 |
| Merge latency | at most 14 cycles | 13 | signoff-5, bench-1 |
| Admission interval, no merge pending | at most 4 cycles | 4 | signoff-5, bench-1 |
| Router and DRC markers | 0 | 0 | signoff-5 |
| Scan chains | 16, one on reg_clk | 16, shift simulation passes | signoff-5, own checks |

The core is 165.780 um by 215.460 um. Synthesis gives 48,212 standard
cells. The routed block holds 150,120 instances, or 56,692 without fill,
tap and decap cells (56,684 standard cells, among them 3,837 hold repair
cells, and the 8 macros). Utilization is 54.5%.

Power on the testbench workload is 54.0 mW at TT in func mode. The eight
SRAMs take 47.8 mW of it: their model's own power, about 2.5 mW each, and
the 3.5 mW that the sign-off configuration adds to each instance as the
specification's estimate. The drop analysis takes the same powers. Both
figures rest on the typical-only SRAM model and are estimates.

## Status

**Release 1.0 is signed off** on commit ad42825. In a clean checkout of
that commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at
the release bars, with nothing pending, all six faults of the
configuration caught and the figures held to the record, and the
project's own checks passed (run release-1). `make handoff` then wrote the
release's views from the same layout: the GDS, the LEF abstract, the
netlist, the functional-mode SDC, and SPEF and Liberty for SS, TT and FF
(runs handoff-2 and release-1). The figures above come from run signoff-5
at commit 2088e07, which differs from ad42825 only in records and
documents and gave the same layout and the same figures. The RTL is frozen
(doc/spec.rst, section 1.1). `signoff/pending` is empty.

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
  absence of the 256x256 macro. Each fails on a bad input (runs checks-1,
  faults-1), and the sign-off configuration plants six faults of this
  design that they and the testbench must catch.
* Hand-off views (`make handoff`, run handoff-2), with an abstract that
  leaves the reserved M7 tracks open, constraints that keep every
  exception's reason, and timing models within 1 ps of the block
  (doc/integration.rst).

Open and weak points:

* Hold at FF in shift mode has 6.8 ps, just above the 6 ps that the block
  keeps for flat timing at the top.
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
  no bump positions are given. The DRC deck runs on 80 of the 396 windows,
  and 41,265 markers in 15 rules that stock blocks also break are not
  judged.
* The equivalence check claims less than a full proof (below), and the
  sign-off run's own bench reads the latency figures from the registers,
  since the latency monitors run only in the project's RTL runs.
* There is no shift-mode timing model, and no top-level route has read the
  abstract yet.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and mutants, the unit benches, the
flow through placement with its stage checks, the equivalence check of the
placed netlist against the RTL, and the early sign-off run. It took 6.5
minutes with an empty home folder. The equivalence check proves that the
placed netlist, with scan enable held low, behaves as the RTL at every
output and SRAM pin for any power-up state, but it does not pair registers
one to one, compare shift mode or the scan chains, or look for glitches on
clocks and resets or for faults in the crossings between the two clocks,
which the scan shift simulation and the sign-off crossing and timing checks
cover (tools/README.rst, section 4).

`make route` builds the layout to GDS, `make signoff` rebuilds everything
from a clean checkout and runs the full sign-off and the project's own
checks, and `make handoff` writes the hand-off views. `make hold-classes`
sorts the hold endpoints of the routed build by class.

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
| `flow/` | flow settings and hooks: floorplan, pins, grid, scan, clock tree, repair, hand-off |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration with the design's faults, locked limits and open items |
| `tests/faults/` | the planted faults of the sign-off configuration |
| `doc/` | specification, interface, design review, integration note |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |
