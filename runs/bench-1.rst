Run bench-1: latency measured at the SRAM pins, unit benches, mutants
=====================================================================

What was run
------------

The testbench of commit 17cbe5e measures the decision and merge latency
itself in RTL runs. Monitors placed on the eight ``sram_256x128`` wrappers
and on the decision register of ``dedup_control`` report every access and
decision, and the admission windows that follow a merge are those that the
monitors observed (tb/README.rst, section 2). The following were run on
that commit, with the RTL frozen at cd7223c:

* ``make bench``: the nine runs of ``design.json`` in Verilator and in the
  four-state simulator, with the monitors, in 9 s,
* ``make unit-bench``: the compare lane and merge unit benches in both
  simulators,
* ``signoff run signoff/duplicate_removal.toml --only
  lock,design,bench,coverage,mutants --out build/signoff/bench -j 4``, the
  checks of ``make mutants`` in a folder of their own, which build the
  design's bench without the monitors, in 7 minutes,
* the ``directed`` and ``workload`` runs on the routed netlist
  (``6_final.v``) in the four-state simulator with the kit's cell models,
  where no monitor can attach.

Key report lines
----------------

``make bench``, Verilator workload run::

    latency: measured at the pins of the 8 SRAM wrappers and at the decision register
    latency: 5522 decisions and 1210 merge writes measured at the SRAM pins, largest 8 and 13; MAX_DECISION_LATENCY reads 8, MAX_MERGE_LATENCY 13
    FIGURE admission_interval_cycles 4
    FIGURE decision_latency_cycles 8
    FIGURE merge_latency_cycles 13
    FIGURE cycles 55089
    workload: 4312 admitted, 1210 merges, 53 overflow drops, 0 duplicate drops, 0 singular blocks, 2906 intervals measured
    BENCH PASS

The four-state workload run measured 5689 decisions and 1283 merge writes,
with the same figures and 2937 intervals. All 18 runs passed.

``make unit-bench``::

    PASS  verilator unit compare_lane  (20055 passed, 0 failed)
    PASS  verilator unit merge_unit  (6514 passed, 0 failed)

The second simulator's lines, with the same counts, are in
``tools/logs/bench-1.txt``.

Sign-off checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  bench        13 of 13 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 221 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    figures: bench_admission_interval_cycles=4 bench_decision_latency_cycles=8 bench_merge_latency_cycles=13 bench_cycles=55089

    lines_percent 100.0, branches_percent 100.0
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The nine runs took 4.3 s of processor time together. The design check
found no place where the bench reaches inside the design, because the
monitors are not among the bench's files.

Routed netlist, workload run::

    latency: no monitor in this build (netlist or port-only bench), so the latency registers are held to 8 and 13 and the merge windows are estimated from the model
    FIGURE admission_interval_cycles 4
    FIGURE decision_latency_cycles 8
    FIGURE merge_latency_cycles 13
    workload: 4406 admitted, 1283 merges, 69 overflow drops, 0 duplicate drops, 0 singular blocks, 849 intervals measured
    BENCH PASS

Results
-------

The following table compares the bench before and after the change.

==================================  ============================  ============================
Item                                Before (11ac9b6)              After (17cbe5e)
==================================  ============================  ============================
Decision latency figure             MAX_DECISION_LATENCY          measured at the SRAM pins
Merge latency figure                MAX_MERGE_LATENCY             measured at the SRAM pins
Latency registers checked against   8 and 13                      the measurement
Admission windows after a merge     estimated, 16-cycle margin    observed
Intervals measured, workload        936                           2,906 (Verilator)
Decisions, merges measured          none                          5,522 and 1,210 (Verilator)
Unit benches                        no target                     ``make unit-bench``
Mutants, all and control            29 of 30, 20 of 20 (a)        30 of 30, 20 of 20
Lines and branches                  100%, 100% (a)                100%, 100%
==================================  ============================  ============================

(a) From a sign-off run on the RTL of commit f34acb6, before cd7223c
changed ``reset_sync``. No record of that run was kept. Its mutant list
is the source of the survivor below.

The figures are unchanged: an admission interval of 4 cycles, a decision
latency of 8 and a merge latency of 13 cycles, within the specification's
bounds of 4, 8 and 14. Every pass decided exactly 8 edges after its first
read address, and every merged record was written exactly 13 edges after
its merge start. In the workload and the second random run, made again with
``+verbose``, each of the 1,210 and 130 cascade passes started at the edge
of its merged record's write.

Checks seen to fail
-------------------

Each new check was run once on a bad input, in a copy of the sources with
one edit, built and run by ``tools/bench.sh`` with the monitors. The
checkout was not changed. The following table gives each edit and the
line that the run failed with.

====================================  ==================================================  ==========================================
Check                                 Edit in the copy                                    Failure
====================================  ==================================================  ==========================================
Merge register agreement              ``dedup_control.sv``: ``merge_latency <=            ``MAX_MERGE_LATENCY reads 12, the monitors
                                      edge_count - merge_stamp`` (extra edge dropped)     measured 13 to 13 since its last clear``
                                                                                          (workload and registers runs)
Decision register agreement           ``dedup_control.sv``: ``read_stamp`` loaded with    ``MAX_DECISION_LATENCY reads 7, the
                                      ``edge_count + 5'd2``                               monitors measured 8 to 8 since its last
                                                                                          clear``
Merge latency at the SRAM pins        ``dedup_control.sv``: the merge write waits one     ``merge latency 14 at the SRAM pins for the
                                      more cycle after ``merge_done``                     merge started at edge 298, the
                                                                                          specification gives 13``
Admission windows                     ``duplicate_removal_tb.sv``: no edge marked as      ``admission interval of 31 cycles with a
                                      within a merge window (``if (1'b0)``)               candidate waiting and no merge pending``
Unit bench verdict                    ``compare_lane.sv``: distance taken one bit lower   ``FAIL cycle 3 (due 3): distance
                                      (``form[DISTANCE_SHIFT - 1 +: ...]``)               46ab1d2c/23558e96 ...``, in both
                                                                                          simulators
====================================  ==================================================  ==========================================

A window that leaves out the replays alone still passed. No candidate is
admitted while a merge, cascade or replay is pending, so every gap that
overlaps such a window also holds the merge's decision edge.

The surviving mutant
--------------------

The earlier mutant list held one survivor: ``released`` of
``u_reg_reset`` stuck at 1 in ``second_stage & released``, at
``reset_sync.sv`` line 29 of commit f34acb6. The port enable of the
register domain then follows ``second_stage`` alone and opens two
``reg_clk`` edges early. The enable reaches only ``csr_ack``, which is
``ack_seen`` and the enable of both chains, and ``ack_seen`` is cleared at
every edge at which the domain is in reset. In functional mode
``released`` is low only in the cycle after one in which ``third_stage``
was low, and in that cycle the domain was in reset, so ``ack_seen`` is
low whenever the mutant's enable differs.

This was checked with SymbiYosys (smtbmc, z3) on a scratch copy of
``csr_bridge``, ``sync_2ff`` and ``reset_sync`` with the three chains
connected as in the top level, both clocks free and the chains' stages and
``ack_seen`` brought out to ports. The mutant's ``csr_ack`` was formed from
those and compared with the design's from the first ``reg_clk`` edge on:

* with ``test_mode`` held at 0, k-induction proved them equal,
* with ``test_mode`` free, a bounded check found a difference one edge
  after ``test_mode`` falls while the chain still fills, with
  ``second_stage`` set, ``released`` clear and an acknowledge arriving.

``test_mode`` is a static input, and the outputs are defined only after a
reset, so no input that the specification allows reveals the mutant. In
the draw on cd7223c the mutant of the same expression is ``second_stage``
stuck at 1, which the ``resets`` run catches.

Not checked
-----------

* Sign-off runs the bench without the monitors, on the RTL, on the
  netlists and for mutants, so its recorded figures come from the latency
  registers. A configuration that adds the monitored bench as an extra
  bench was tried in a scratch copy: the monitors attached in the coverage
  runs, but not in the mutant runs, which simulate a flattened copy of the
  RTL. It would add run time and no caught mutant, so it was not kept.
* Sign-off's gate-level check (three random starts and all ones on both
  netlists, in Verilator) was not run here. Only the two runs above were
  made on the routed netlist, in the four-state simulator.
* The survivor proof is not part of the repository or of any target.
