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
level in ASAP7 at 850 MHz, with about 48,000 standard cells, two compare
lanes and a candidate store of eight `fakeram_256x128` macros. No 256x256
macro is used.

![Routed layout](runs/signoff-4.png)

The bank pairs stand in the corners with their pin channels hatched, and
the centre column holds the pass engine and the merge unit.

## Targets and results

The following table gives each target of the specification against the
figure measured. Figures come from run signoff-4, `make signoff` in a clean
checkout of commit cd7223c, which gave SIGNOFF PASS with the project's own
checks passing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +38.3 ps | signoff-4 |
| Hold at FF (func and shift) | slack >= 0 | +8.4 ps | signoff-4 |
| Setup and hold uncertainty, derates | 35 ps, 8 ps, 5% (10% on SRAM) | as limited | signoff-4 |
| Port budgets (fw, out, csr) | 470 ps, 590 ps, 4 ns | met | signoff-4 |
| Starting utilization | 52% | 52.2% | signoff-4, own checks |
| SLVT share of cells | at most 32% | 22.5% | signoff-4, own checks |
| Static IR drop per rail | within 3% | 1.59% | signoff-4 |
| Signal layers, power layers | M1 to M7, M8 and M9 | met | signoff-4 |
| Every third M7 track free | no block wire or via | 0 on 886 tracks | signoff-4, own checks |
| 256x256 instances | none | none | signoff-4, own checks |
| Decision latency | at most 8 cycles | 8 | signoff-4, bench workload |
| Merge latency | at most 14 cycles | 13 | signoff-4, bench workload |
| Admission interval, no merge pending | at most 4 cycles | 4 | signoff-4, bench workload |
| Router and DRC markers | 0 | 0 | signoff-4 |
| Scan chains | 16, one on reg_clk | 16, shift simulation passes | signoff-4, own checks |

The die is 170.100 um by 219.780 um and the core 165.780 um by
215.460 um. Power on the testbench workload is 54.0 mW at TT, 47.8 mW of it
in the SRAMs at the specification's 3.5 mW estimate each.

## Status

The design is **signed off**: the installed sign-off command gave SIGNOFF
PASS on the layout of commit cd7223c, built from a clean checkout, and the
project's own checks passed on it. The RTL is frozen (doc/spec.rst,
section 1.1). `signoff/pending` is empty.

Closed:

* RTL of every unit, with the reference model and the testbench, which pass
  with 100% of lines and branches and 29 of 30 mutants (20 of 20 in control
  logic).
* Layout to GDS with timing met in both modes at every corner, router and
  deck checks clean, grid, power and drop within limits.
* The project's own checks: scan shift through all 16 chains, reset from an
  unknown state, SLVT share, floorplan, pins, reserved tracks and the
  absence of the 256x256 macro.
* Hand-off views (`make handoff`, doc/integration.rst).

Open and weak points:

* One mutant survives: a stuck `released` flop of the register reset chain,
  which no input that the specification allows can show (tb/README.rst).
* The SRAM clock advance at FF is 15 to 37 ps, below the planned 36 ps, and
  hold at FF has 8.4 ps of slack (run cts-2).
* RVT, not LVT, is the largest flavour after hold repair (57.5% of cells).
  The specification limits only SLVT.
* SRAM timing and power rest on the typical-only macro model and are
  estimates. The drop analysis feeds each rail at all of its M9 pins,
  because no bump positions are given, and the DRC deck runs on a sample of
  80 of the 396 windows.
* The LEF abstract obstructs all of M7, reserved tracks included
  (doc/integration.rst).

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
