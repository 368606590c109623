Run bench-2: a held request across a reset, on every release
=============================================================

What was run
------------

The locked testbench gained the case ``reset_with_write_held`` in its
``reset_transfer`` run: a host that keeps ``csr_req`` high 8 to 17
``reg_clk`` cycles after ``csr_ack`` rose, while a core or a register
reset falls 0 to 20 ns after the acknowledge, ten trials each. The host
must see one acknowledge for the request, ``CHI2_CUT`` must read its
reset value after a core reset, and the next read of ``MERGE_LIMIT`` must
return 3. The following were run at commit fd6bbe8:

* ``make bench``, ``eco-bench``, ``truncation-bench``, ``recovery-bench``
  and ``x64-bench``: the nine runs of each release's bench in both
  simulators (releases 1.2 and 1.3 run release 1.1's RTL),
* ``make mutants`` on release 1.0's configuration, and then on release
  1.6's, which ``make mutants`` now reads,
* the bridge's own bench ``tb/unit/csr_bridge_held`` (``make
  held-unit-bench``) on the mended bridge and on release 1.5's bridge
  without the mend, at the commit of run recovery-8.

Results
-------

The following table gives the ``reset_transfer`` run of each release.

===========  ====================  ==========================================
Release      Other runs            ``reset_transfer``, both simulators
===========  ====================  ==========================================
1.0          8 of 8 pass           fails: register 0x0000 reads 0x00abcde1
                                   after a core reset, expected 0x00010000
1.1 to 1.3   8 of 8 pass           fails in the same case
1.4          8 of 8 pass           fails in the same case
1.5, mended  8 of 8 pass           passes
1.6, mended  8 of 8 pass           passes
===========  ====================  ==========================================

The first trial of the core-reset case fails on releases 1.0 to 1.4, and
the run stops there. The mend of ``eco/held/rtl.patch`` passes all twenty
trials of both resets.

``make mutants`` on release 1.0 gave::

    OPEN  bench        12 of 13 items passed
    ERROR coverage     run test=reset_transfer,seed=1 of duplicate_removal_tb does not pass
    ERROR mutants      with no mutant on, run test=reset_transfer,seed=1 ... does not pass

so coverage and mutants cannot run on any release without the mend, and
``make mutants`` now reads release 1.6::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed       lines 99.7%, branches 99.3%
    PASS  mutants      2 of 2 items passed       all 100.0%, control 100.0%

The bridge's own bench, with two reset chains and a register file around
the bridge, passed every check of a held request on the mended bridge
(1,315 checks in Verilator, 1,305 in the four-state simulator) and failed
on the bridge without the mend with 65 and 70 failures: two acknowledges
and two core accesses for each acknowledged write held across either
reset, and the written value where the reset value was due.

A miss found by the bridge's bench
----------------------------------

One check of the bridge's bench fails on every release, mended or not.
When a read's acknowledge reaches the ``reg_clk`` side after a reset has
closed the port, the bridge loads ``csr_rdata`` with the read's value
while ``csr_ack`` stays low::

    FAIL 13985.000 ns: csr_rdata is 5a020122 after a write's acknowledge, csr_ack 0, ports_open 0 (read not acknowledged, held across the register reset)
    1315 passed, 1 failed

The read is performed and acknowledged once after the reset, as the
specification asks, and the top-level bench, which reads ``csr_rdata``
only while ``csr_ack`` is high, does not see it. It breaks the rule that
``csr_rdata`` is zero from a write's acknowledge until the next read's
acknowledge: for one or two cycles after a register reset, and through a
core reset. The RTL is not changed for it. ``make held-unit-bench`` passes
while this is the bench's one failure and failed on the unmended bridge.
