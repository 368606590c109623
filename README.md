<!-- ---------------------------------------------------------------- -->
<!-- README.md : duplicate_removal block overview and status           -->
<!-- ---------------------------------------------------------------- -->

# duplicate_removal

`duplicate_removal` is the duplicate-removal stage of a track-trigger
processor, one block per phi sector. It takes Kalman-fitted track
candidates as 256-bit records from four fit workers, compares the
candidates of each seed by a chi-square distance and by shared stubs,
merges duplicates by an information-weighted refit, and sends the
survivors of each event to the track output formatter. The block is one
flat hardened level in ASAP7 at 850 MHz, with two compare lanes and a
candidate store of eight `fakeram_256x128` macros. No 256x256 macro is
used. Release 1.1 makes the event counters saturate, release 1.2 is a
900 MHz grade in the same slot, release 1.3 is release 1.2 with
groups of spare cells for fixes in the metal layers alone, and release
1.4 flags truncated events in bit 254 of the marker record, made from
those spares in the metal layers alone. Release 1.5 lays release 1.4's
function out anew in the same slot, with clock gates on rarely loaded
registers and its own clock tree, for less power, fewer cells and fewer
hold repair cells. Release 1.6 is release 1.5 with a store of sixteen
`fakeram_256x64` macros, two in each of release 1.5's columns, for a
memory set without the 256x128 macro. In releases 1.5 and 1.6 the
register port performs a request once even when the host holds it across
a reset after its acknowledge, a mend made by ECO on their signed-off
layouts.

![Release 1.6's layout with its spare groups](runs/x64-14.png)

The bank pairs stand in the corners, each column a stack of two 256x64
macros, with the logic in grey and release 1.6's 124 spare groups in red,
yellow where a group holds a spare clock gate, four in each pin channel
(run x64-14, to which the mend added six cells beside the register
bridge, run x64-18). Run recovery-6 shows release 1.5's layout
([picture](runs/recovery-6.png)), and run truncation-4 the 16 spares that
release 1.4 puts to use in release 1.3's layout
([picture](runs/truncation-4-spares.png)).

## Targets and results

The following table gives each target of the specification against the
figure measured for each release. Release 1.0's figures come from run
signoff-5 (commit 2088e07), release 1.1's from run eco-2 (commit ff8851d)
release 1.2's from run grade-4 (commit ed4b75b), release 1.3's from
run spares-4 (commit 59979d2), release 1.4's from run truncation-4
(commit 2aea186), and release 1.5's and 1.6's from runs recovery-8 and
x64-18 (commit f3b7dd4), the sign-off of the register port's mend made
by ECO on the layouts of runs recovery-6 and x64-14. Run release-7
(commit 6080262) gave the same figures for releases 1.5 and 1.6 at the
release bars in a clean checkout. Runs release-2 (commit ba9e588), release-3 (commit
bad46a1), release-4 (commit 59979d2), release-5 (commit 948c366) and
release-6 (commit 47e3235) gave the same figures at the release bars.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Release 1.6 |
|---|---|---|---|---|---|---|---|---|
| Outline, fixed at RTL freeze | die at most 37,385 um2 | 170.100 x 219.780 um (37,385 um2) | the same, frozen | the same, frozen | the same, frozen | the same, frozen | the same, frozen | the same, frozen |
| Core clock period | 1.176 ns; 1.111 ns for releases 1.2 to 1.6 | 1.176 ns | 1.176 ns | 1.111 ns (900 MHz) | 1.111 ns (900 MHz) | 1.111 ns (900 MHz) | 1.111 ns (900 MHz) | 1.111 ns (900 MHz) |
| Setup at SS (func) | slack >= 0 | +49.6 ps | +49.4 ps | +42.3 ps | +42.3 ps | +42.3 ps | +21.7 ps | +26.9 ps |
| Hold at FF, func and shift | slack >= 0 | +9.4 ps, +6.8 ps | +9.4 ps, +7.2 ps | +8.9 ps, +8.9 ps | +8.1 ps, +8.1 ps | +8.1 ps, +8.1 ps | +8.1 ps, +8.1 ps | +9.1 ps, +9.1 ps |
| Setup and hold uncertainty, derates | 35 ps, 8 ps, 5% (10% on SRAM) | as limited | as limited | as limited | as limited | as limited | as limited | as limited |
| Port budgets (fw, out, csr) | 470 ps, 590 ps, 4 ns | met | met | met | met | met | met | met |
| Starting utilization | 52% | 52.2% | 52.2% (54.6% final) | 52.6% (55.0% final) | 52.6% (55.9% final) | 52.6% (55.9% final, no cell added) | 52.4% (55.3% final) | 52.4% (54.7% final) |
| SLVT share of cells | at most 32% | 23.3% | 23.8% | 25.8% | 24.5% (25.2% without spares) | 24.5% (25.2% without spares) | 6.6% (6.8% without spares) | 6.2% (6.4% without spares) |
| Power at TT on the workload | none (estimate) | 54.0 mW | 54.0 mW | 55.6 mW | 55.8 mW | 55.8 mW | 53.7 mW | 102.6 mW, 97.3 mW of it in the sixteen SRAM models |
| Static IR drop per rail | within 3% | 0.48% | 0.48% | 0.51% | 0.58% | 0.58% | 0.57% | 0.79% |
| Signal layers, power layers | M1 to M7, M8 and M9 | met | met, M8 and M9 frozen | met, M8 and M9 frozen | met, M8 and M9 frozen | met; only M1 to M7 and V1 to V6 changed | met, M8 and M9 frozen | met, M8 and M9 frozen |
| Every third M7 track free | no block wire or via | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks | 0 on 886 tracks |
| 256x256 instances | none | none | none | none | none | none | none | none |
| Decision latency | at most 8 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Merge latency | at most 14 cycles | 13 | 13 | 13 | 13 | 13 | 13 | 13 |
| Admission interval, no merge pending | at most 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| Router and DRC markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Scan chains | 16, one on reg_clk | 16, shift simulation passes | the same chains, shift simulation passes | 16 of its own, shift simulation passes | 16 of its own, spares off the chains, shift simulation passes | release 1.3's with chains 7, 9 and 10 one flip-flop longer, shift simulation passes | 16 of its own, ordered by clock branch, chain 15 one flip-flop longer with the mend, shift simulation passes | 16 of its own, ordered by clock branch, chain 15 one flip-flop longer with the mend, shift simulation passes |
| Register request held by the host across a reset after its acknowledge | performed once, acknowledged once (block specification 8.2) | performed and acknowledged again: bench's reset_transfer run fails (pending) | the same | the same | the same | the same | once; reset_transfer passes in RTL and gate-level runs | once; reset_transfer passes in RTL and gate-level runs |
| Event counters | hold at all ones (release 1.1 on) | wrap | hold; directed saturation case passes | hold; directed saturation case passes | hold; directed saturation case passes | hold; directed saturation case passes | hold; directed saturation case passes | hold; directed saturation case passes |
| Spare cells | about 100 groups of about 15 cells; every functional cell within 11 um | none | none | none | 1,769 in 116 groups; farthest cell 10.71 um | 16 used, 1,753 left | 1,769 in 116 groups, placed again; farthest cell 10.73 um | 1,891 in 124 groups, four in each channel; farthest cell 10.56 um |
| Setup at SS at the fix sites (control, slot table, arbiter, drain, register bank) | at least 60 ps, release 1.3 | n/a | n/a | +83.6 ps | +85.0 ps | +84.8 ps | +84.4 ps | +70.0 ps |
| ECO cells added, removed | 852 to 1,100 and 764 for release 1.1; none for release 1.4 | n/a | 1,009; 764 | n/a | n/a | 0; 0 | n/a | n/a |
| ECO cells resized, moved | none | n/a | 0, 0 | n/a | n/a | 0, 0, fill included | n/a | n/a |
| Truncated-event flag, bit 254 of a marker | release 1.4 | 0 | 0 | 0 | 0 | set on an overflow drop; directed cases pass | as release 1.4; directed cases pass | as release 1.4; directed cases pass |
| ECO nets rerouted | at most 2,500 for release 1.1; 60 for release 1.4 | n/a | 2,165 | n/a | n/a | 39 | n/a | n/a |
| Standard-cell power at TT (release 1.5 against 1.4, release 1.6 against 1.5) | at least 8% below 6.90 mW; at most 5% above 4.90 mW | n/a | n/a | n/a | 6.90 mW | 6.90 mW | 4.90 mW (-29.0%) | 5.27 mW (+7.6% against release 1.5's 4.90 mW, where 5% is allowed): missed |
| Hold repair cells, not counting the 1,004 fit-worker port buffers of releases 1.5 and 1.6, HB4xp67 delay cells that carry the port-input hold | at most 1,200 for releases 1.5 and 1.6 | 3,837 | 3,834 | 4,094 | 3,453 | 3,453 | 992 | 1,171 |
| Standard cells without spares, their area | 1,500 fewer than release 1.4, area not above; release 1.6 at most 1% above release 1.5 | n/a | n/a | n/a | 58,798, 8,279.9 um2 | 58,798, 8,279.9 um2 | 56,449, 8,047.1 um2 | 56,258, 8,067.6 um2 (at most 57,013) |
| SLVT cells without spares | not above release 1.4's; release 1.6 at most 4,300 | n/a | n/a | n/a | 14,821 | 14,821 | 3,829 | 3,610 (at most 4,300) |
| SRAM clock advance at FF | at least 23 ps a bank, release 1.5; a macro, release 1.6 | n/a | n/a | n/a | 14.5 to 27.5 ps | 14.5 to 27.5 ps | 29.8 to 37.2 ps | 29.8 to 48.9 ps, each of sixteen macros |
| Leaf clock slew at TT with one more SDFHx1 and 11 um | at most 60 ps, releases 1.5 and 1.6 | n/a | n/a | n/a | 67.2 ps | 67.2 ps | 57.0 ps (registers alone 35.0 ps) | 54.5 ps (registers alone 37.4 ps) |
| Store macros | none but the store's | 8 `fakeram_256x128` | 8 `fakeram_256x128` | 8 `fakeram_256x128` | 8 `fakeram_256x128` | 8 `fakeram_256x128` | 8 `fakeram_256x128` | 16 `fakeram_256x64` and no other, in netlist and layouts |
| Global-route overflow after repair | at most 97 tracks (release 1.3's), releases 1.5 and 1.6 | not recorded | n/a | not recorded | 97 | n/a | 64 | 98: missed by one track |

## Status

**Release 1.0 is signed off** on commit ad42825. In a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at the release
bars, with all faults caught and the project's own checks passing (run
release-1).

**Release 1.1 is signed off** on commit ba9e588. It is an ECO on release
1.0's routed layout, and the same command gave SIGNOFF PASS at the
release bars for both releases (run release-2).

**Release 1.2 is signed off** on commit bad46a1. Its sign-off, run alone
in a clean checkout, gave SIGNOFF PASS at the release bars in 107 minutes
(run release-3).

**Release 1.3 is signed off** on commit 59979d2. In a clean checkout of
that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt all four
releases byte for byte and gave SIGNOFF PASS at the release bars for each,
with every fault caught and the own checks passing, the spare check and
the fix-site margin among them. The whole target took 187 minutes, 109 of
them for release 1.2 and 27 for release 1.3, and `make handoff` then
wrote every release's views (run release-4).

**Release 1.4 is signed off** by its own configuration on commit 2aea186
(run truncation-4), and at the release bars on commit 948c366: in a clean
checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt
all five releases byte for byte and gave SIGNOFF PASS at the release bars
for each, with every fault caught and the own checks passing, and `make
handoff` wrote every release's views (run release-5). `make signoff` took
231 minutes, 119 of them for release 1.2 and 27 for release 1.4. It flags
truncated events in bit
254 of the marker record, built from 16 of release 1.3's spares in the
metal layers alone: no cell added, removed, resized or moved, 39 nets
rerouted, only M1 to M7 and V1 to V6 changed, every existing clock sink
within 1.39 ps of release 1.3's, and setup and hold as in release 1.3.

**Releases 1.0 to 1.4 fail the current locked testbench.** Its
`reset_transfer` run holds a register request across a reset after its
acknowledge, and these releases perform and acknowledge it again: after a
core reset with a write of 0x00ABCDE1 held, CHI2_CUT reads 0x00ABCDE1
against its reset value 0x0001_0000. The run fails on the RTL and on the
synthesized and final netlists from all four starts, and coverage and
mutants, which need every run to pass, are not measured on these
releases. The four items (the bench run, coverage, gate-level runs and
mutants) stand in `signoff/pending` for each of their five
configurations, so their sign-off gives SIGNOFF OPEN, not PASS, and none
of them can pass at the release bars. They are not mended, and their
layouts and views are unchanged (runs bench-2 and bench-3; release notes,
section 5.8).

**Release 1.5 is signed off** with the register port's mend on commit
f3b7dd4 (run recovery-8). The mend is an ECO on the layout of run
recovery-6, which was signed off on commit 900d9ee and at the release
bars on commit 47e3235 (run release-6): six cells, 13 new or changed nets routed,
nothing else moved. Sign-off gave SIGNOFF PASS with all ten faults
caught, and all thirteen own checks pass with release 1.5's figures:
standard-cell power of 4.90 mW against release 1.4's 6.90 mW, 992 hold
repair cells against 3,453, 56,449 standard cells against 58,798 with
less area, and 3,829 SLVT cells against 14,821, at the same period and
slot. In a clean checkout of commit 6080262, `make signoff
SIGNOFF_FLAGS=--release` for releases 1.5 and 1.6 rebuilt both layouts
byte for byte and gave SIGNOFF PASS at the release bars for each, with
every fault caught and the record held (run release-7).

**Release 1.6 is not released.** Its layout is that of run x64-14 with
the register port's mend added by ECO (run x64-18, commit f3b7dd4): the
locked testbench passes on its RTL in both simulators, its wrapper's own
bench checks every bit of both macros, its RTL outside the wrapper and
its wrapper on the macro models are proved equal to release 1.5's, and
its netlists to its RTL. Sign-off passes every check that the sign-off
command makes, with all twelve faults caught, and twelve of its fourteen
own checks pass. Two targets are missed, as before the mend:
standard-cell power is 5.27 mW, 7.6% above release 1.5's 4.90 mW where
5% is allowed, because the sixteen SRAM clock pins and their taps add
about 0.28 mW of clock power, and global-route overflow after repair is
98 tracks against 97. Its sign-off at the release bars passes (run
release-7). Its own checks there passed up to the fix sites and stopped
at the standard-cell power, and the checks after it ran in run x64-18.

The release run of all seven releases was not made: releases 1.0 to 1.4
cannot pass at the release bars with the current testbench. Without the
release bars, `make signoff` gives SIGNOFF OPEN for releases 1.0 to 1.4
and SIGNOFF PASS for releases 1.5 and 1.6, and it exits non-zero while
release 1.6 misses its two own targets.

Closed are the RTL, reference model and testbench, the layout of every
release with timing met in both modes at every corner, the project's own
checks and the hand-off views, release 1.3's spare groups with 60 ps
of setup at every fix site, release 1.5's cuts in power, cells, hold
repair and SLVT against release 1.4, and the held-request mend of the
register port in releases 1.5 and 1.6. Open are thin hold margins in shift mode, SRAM
clock advances short of the 60 ps aimed at, power and SRAM timing that
rest on an estimated SRAM model, a sign-off RTL comparison that is not a
full proof, a DRC deck that reads part of the die, counter saturation
checked only in RTL runs, 30 lane and merge endpoints of release 1.3
under the fix-site margin, abstracts that no top-level route has read
yet, for release 1.4 drain and slot-table margins reduced by loading
two register outputs directly, and for release 1.5 a
hold count that moves by hundreds of cells with small changes of the
tree, and 518 lane and merge endpoints under 60 ps. Releases 1.0 to 1.4
perform a register request again that the host holds across a reset
after its acknowledge, and every release loads `csr_rdata` when a read's
acknowledge returns during a reset, while `csr_ack` stays low. Release
1.6 misses its standard-cell power and overflow targets, and its stacked macros
stand 96 nm apart rather than abutting, since abutting macros broke the
kit's spacing beside wide metal, and 18 of its 40 address and enable
registers stand beside the pin channels rather than in them.

The [release notes](doc/release_notes.rst) give each release's status in
detail, every open and weak point and the make targets.

## Using the repository

The test command, which CI runs, is

    make ci

The project needs the installed `signoff` command, which is its sign-off,
the OpenROAD flow scripts with the ASAP7 platform, and the synthesis,
layout, simulation and equivalence tools listed in
[Tools](tools/README.rst), which also gives the tool that runs each step.
Only SIGNOFF PASS counts as signed off.
