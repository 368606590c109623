Run bench-3: the pending items of releases 1.0 to 1.4
=====================================================

What was run
------------

Releases 1.0 to 1.4 fail the locked bench's ``reset_transfer`` run (run
bench-2). Until now ``signoff/pending`` listed only the bench's run of it,
so a full sign-off of any of the five configurations failed on three
more items that follow from the same run: coverage, which stops at the
first failing run, the gate-level runs of ``reset_transfer`` on the
synthesized and final netlists, and mutants, which first runs the bench
with no mutant on. Commits 9cfe408 and 9cba36e list the three items for
each of the five configurations, with the miss's figure. Nothing else
changed: the layouts are those that ``make route``, ``eco``, ``grade``,
``spares`` and ``truncation`` rebuild from the committed files, and the
builds of this run took 10 minutes.

The following were run on the built layouts, at commits 9cfe408 and
9cba36e, whose sources, constraints and flow are those of 690f7f8:

* ``signoff run --only bench,coverage,gatesim,mutants`` on each of the
  five configurations, each with its own ``--out``, before the mutants
  row was added;
* ``signoff run --only bench,coverage,mutants`` on each of the five,
  after it was added;
* the full sign-off of each configuration, one or two at a time, each
  followed by ``make own-checks``, as ``make signoff`` runs them.

Results
-------

Every configuration fails the same four items, in the same case, and
nothing else:

::

    OPEN  bench        12 of 13 items passed
            fail run/test=reset_transfer,seed=1: BENCH FAIL after a core reset with an acknowledged
            write held: register 0x0000 reads 0x00abcde1, expected 0x00010000 (run reset_transfer, seed 1,
            clk cycle 25021, time 29424.510 ns)
    OPEN  coverage     1 of 2 items passed
            error run: run test=reset_transfer,seed=1 of duplicate_removal_tb does not pass
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=reset_transfer,seed=1 of duplicate_removal_tb does not pass
    OPEN  gatesim      16 of 18 items passed
            fail synth/test=reset_transfer,seed=1: fails from seed1, seed2, seed3, ones
            fail final/test=reset_transfer,seed=1: fails from seed1, seed2, seed3, ones

The clk cycle is 26461 in releases 1.2 to 1.4, at their shorter period,
at the same time. Coverage and mutants give no figure on these releases:
line, branch and toggle coverage and the mutant scores are not measured
while the run fails. The other sixteen runs of the gate-level check pass
on both netlists.

The full sign-offs gave:

=======  ===========  =========================================  ======  ========  ===========  =======
Release  Commit       Verdict                                    Passed  Faults    Own checks   Minutes
=======  ===========  =========================================  ======  ========  ===========  =======
1.0      9cfe408      SIGNOFF FAIL on mutants alone, see below   26      4 of 4    6 pass       27
1.1      9cba36e      SIGNOFF OPEN, exit 0                       27      3 of 3    6 pass       23
1.2      9cba36e      SIGNOFF PARTIAL, faults left out, see      26      not run   6 pass       21
                      below
1.3      9cba36e      SIGNOFF OPEN, exit 0                       27      10 of 10  8 pass       24
1.4      9cba36e      SIGNOFF OPEN, exit 0                       27      5 of 5    10 pass      23
=======  ===========  =========================================  ======  ========  ===========  =======

Each open configuration has the same four open groups, bench, coverage,
mutants and gatesim, and the record check held every recorded figure in
each: 19, and 18 for release 1.2.
The fault counts are those that run without the release bars. Release
1.4's own checks were run again once release 1.3's sign-off had written
its folder, since the clock-arrival check compares the two; the first
try, made before it, stopped there with no sign-off run to compare.

Release 1.2's full sign-off takes about two hours, most of it its faults
(88 minutes in run release-6), and two sign-offs side by side ran out of
memory, so release 1.2 ran every group but the faults, which were not
run here and last passed in run release-6 (6 of 6, at the release bars). Its own
checks ran after the start that was killed, on the same layout.

Release 1.0's full sign-off was started before the mutants row was added,
and gave SIGNOFF FAIL on mutants alone (26 passed; open bench, coverage
and gatesim); its ``--only bench,coverage,mutants`` run after the row gave
OPEN for all three. A first start of release 1.2 beside release 1.1 was
killed by the machine for memory after 290 s and is not counted.

What was not run
----------------

``make signoff`` itself was not run as one target in a clean checkout,
and no run was made at the release bars, where nothing may be open.
Releases 1.5 and 1.6, whose configurations have no pending row and whose
inputs did not change, were not signed off again; their last sign-offs
are runs recovery-8, x64-18 and release-7. Run on all seven, ``make
signoff`` exits non-zero, since release 1.6's own checks miss their
standard-cell power and overflow targets.
