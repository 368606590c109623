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
level in ASAP7 at 850 MHz, with about 47,000 standard cells, two compare
lanes and a candidate store of eight `fakeram_256x128` macros. No 256x256
macro is used.

![Routed layout](runs/route-2.png)

The bank pairs stand in the corners with their pin channels hatched, and
the centre column holds the pass engine and the merge unit.

## Targets and results

The following table gives each target of the specification against the
figure measured. Figures come from the full sign-off run signoff-1 on the
layout of run route-2 (commit a0170ad, netlist of commit c5c3669) and from
the testbench at commit c89eaed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +41.1 ps | signoff-1 |
| Hold at FF (func, shift) | slack >= 0 | +3.5 ps, +1.9 ps | signoff-1 |
| Setup and hold uncertainty | 35 ps, 8 ps | as limited | signoff-1 |
| Port budgets (fw, out, csr) | 470 ps, 590 ps, 4 ns | met | signoff-1 |
| Starting utilization | 52% | 52.0% | place-4 |
| SLVT share of cells | at most 32% | 22.2% | own checks on route-2 |
| Static IR drop per rail | within 3% | 1.43% | signoff-1 |
| Signal layers, power layers | M1 to M7, M8 and M9 | met | signoff-1 |
| Every third M7 track free | no block wire | 0 shapes on 886 tracks | route-2 |
| 256x256 instances | none | none | own checks |
| Decision latency | at most 8 cycles | 8 | bench, workload |
| Merge latency | at most 14 cycles | 13 | bench, workload |
| Admission interval, no merge pending | at most 4 cycles | 4 | bench, workload |
| Router violations | 0 | 0 | signoff-1 |
| DRC (kit deck) | no marker | 185 markers in the grid | signoff-1 |

## Status

The design is **not signed off**. The last full run of the sign-off
command gave SIGNOFF OPEN: every check passes but drc, whose two failing
rules lie in the via stacks of the power grid (signoff/pending).

Closed:

* RTL of every unit, with the reference model and the testbench, which pass
  with 100% of lines and branches and 29 of 30 mutants (20 of 20 in control
  logic).
* Layout to GDS with timing met in both modes at every corner, router and
  antenna checks clean, grid, power and drop within limits.
* The project's own checks: scan shift through all 16 chains, reset from an
  unknown state, SLVT share, floorplan, pins, reserved tracks and the
  absence of the 256x256 macro.

Open:

* The power grid's M6 width and V7 enclosure markers (signoff/pending).
* The hold margin at FF is thin, and the SRAM clock advance at FF is 15 to
  37 ps, below the planned 36 ps (run cts-2).
* One mutant survives: a stuck `released` flop of the register reset chain,
  which no input that the specification allows can show (tb/README.rst).
* SRAM timing and power rest on the typical-only macro model and are
  estimates. The drop analysis feeds each rail at all of its M9 pins,
  because no bump positions are given.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and mutants, the flow through
placement with its stage checks, the equivalence check of the placed
netlist against the RTL, and the early sign-off run. `make route` builds
the layout to GDS, and `make signoff` rebuilds everything from a clean
checkout and runs the full sign-off and the project's own checks.

The project needs the installed `signoff` command, which is its sign-off,
the OpenROAD flow scripts with the ASAP7 platform, and the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Only SIGNOFF PASS counts as signed off.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, unit benches and gate-level benches |
| `constraints/` | SDC of the func and shift modes and of the flow |
| `flow/` | flow settings and hooks: floorplan, pins, grid, scan, clock tree, routing |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |
