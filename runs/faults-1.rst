Run faults-1: the design's own faults at sign-off
=================================================

What was run
------------

The sign-off configuration plants six faults of this design in a copy of
the project and its build (``tests/faults/``). Four damage the final
layout or the platform and must make an own check fail. Two are the RTL
patches of review findings R1 and S1 and must make the directed run of the
testbench fail. The RTL faults are planted only at a release, because each
rebuilds and reruns the whole testbench.

The checks were run on commit 7c341be with

::

    signoff run signoff/duplicate_removal.toml --only faults -j 1 --out build/signoff/faults -v

once as committed and once from a copy of the configuration without the
release flags, since ``--release`` does not combine with ``--only``. The
final layout was that of ``files.def``, with 64,311 routed signal nets.
Before that, ``make bench`` ran on exported copies of commit 5b095ee, clean
and with each patch applied by ``patch -p1``.

Key report lines
----------------

All six faults, from the configuration without release flags:

::

    PASS  faults       6 of 6 items passed, 245 s
      pass restored_256x256_views: the command exited with 2 and printed 'check_no_256x256: FAIL'
      pass wire_on_reserved_track: the command exited with 2 and printed 'check_reserved_tracks: FAIL'
      pass bank_256x256_in_layout: the command exited with 2 and printed 'check_no_256x256: FAIL'
      pass cut_scan_input: the command exited with 2 and printed 'FAIL  scan chain'
      pass r1_cascade_own_slot: caught by bench:run/test=directed: BENCH FAIL output record differs,
           after: CASE r1_r10_distinct_run_during_drain PASS
      pass s1_dropped_older_pair: caught by bench:run/test=directed: BENCH FAIL output record differs,
           after: CASE r3_last_squashed PASS

The committed configuration:

::

    PASS  faults       4 of 4 items passed, 54 s
      note: 2 faults are planted only at a release

Lines that the damaged copies printed:

::

    wire_on_reserved_track: net _0020_ has a M7 wire from y = 92240 to 92560 on track 1212 (x = 77584), beside its own on track 1213
    FAIL  net _0020_ on the reserved track at x = 77.584 um
    check_reserved_tracks: FAIL, 1 shapes of 1 nets on reserved M7 tracks

    check_no_256x256: FAIL, build/platform/lef/fakeram7_256x256.lef holds a 256x256 view
    check_no_256x256: FAIL, build/platform/lib/NLDM/fakeram7_256x256.lib holds a 256x256 view

    check_no_256x256: FAIL, build/flow_route/results/asap7/duplicate_removal/base/6_final.def names a 256x256 macro:
    120459:    - u_bank0.u_sram_high.u_macro fakeram7_256x256 + FIXED ( 42880 133584 ) N ;

    cut_scan_input: net _0001_ from u_dedup_control.port_passed\[0\]$_SDFF_PP0_ QN no longer reaches u_dedup_control.port_passed\[1\]$_SDFF_PP0_ SI
    FAIL  scan chain  2: ends at net _0001_ reaches 0 scan inputs or ports after 203 flip-flops
    FAIL  276 of 7266 scan flip-flops on no chain, such as gen_lane\[0\].u_lane.stage1_residual\[0\]\[0\]$_DFF_P_

The testbench with the R1 patch stops in ``r2_three_way_refit``, where B
comes out unmerged because the refitted record matched its own slot and
was freed. With the S1 patch it stops in
``review_a_limit0_dropped_probe``, where B is dropped with A:

::

    R1  expected seed 7 count 2 chi2 3010 x (1003 2005 3000 3993) rphi (3000 300 3000) ...
        received seed 7 count 0 chi2 3012 x (1000 2016 3000 4000) rphi (1000 100 1000) ...
    S1  expected seed 40 count 0 chi2 5002 x (1000 2000 3000 4000) ... stubs (7 8 9 4 5 6)
        received marker 0400000000000000000000000000000000000000000000000000000000000000

Results
-------

The following table gives each fault, the check that caught it, and the
check's verdict on the clean copy and on the damaged one. Times are those
of the damage step and the check in the run of all six, without the copy
of the project.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 16 16 6

   * - Fault
     - Damage
     - Check
     - Clean copy
     - With the fault
     - Time (s)
   * - ``wire_on_reserved_track``
     - M7 wire of a net copied one track over, onto the nearest reserved
       track of the DEF's grid
     - ``make check-reserved``
     - ok, every reserved M7 track free
     - FAIL, 1 shape of 1 net
     - 21
   * - ``restored_256x256_views``
     - the kit's four views of the withdrawn macro copied back into
       ``build/platform``
     - ``make check-macros``
     - ok
     - FAIL, 4 views
     - 1
   * - ``bank_256x256_in_layout``
     - one bank macro of the final DEF on the withdrawn master
     - ``make check-macros``
     - ok
     - FAIL, the final DEF
     - 1
   * - ``cut_scan_input``
     - the first chain link from flip-flop to flip-flop in the final DEF,
       cut at its scan input
     - ``make check-scan``
     - 16 chains traced, ``scan_shift: PASS``
     - FAIL, chain 2 open after 203 flip-flops
     - 3
   * - ``r1_cascade_own_slot``
     - a cascade pass no longer masks its own slot
     - testbench, directed run
     - 9 of 9 runs pass
     - 9 of 9 runs fail
     - 62
   * - ``s1_dropped_older_pair``
     - the fold keeps pairs from a dropped older candidate
     - testbench, directed run
     - 9 of 9 runs pass
     - 7 of 9 runs fail
     - 58

The clean copy took 19 s for ``make check-reserved``, 1 s for
``make check-macros``, 3 s for ``make check-scan`` and 58 s for the
testbench. The whole check took 245 s with all six faults and 54 s with
the four that every run plants, with ``-j 1``.

``make bench`` on the exported copies, in both simulators, gave the
following.

=========  ================  =============================================================
Copy       Runs failed       First failing case of ``+test=directed``
=========  ================  =============================================================
clean      0 of 18           none
R1 patch   18 of 18          ``r2_three_way_refit``
S1 patch   14 of 18          ``review_a_limit0_dropped_probe`` (workload and
                             ``reset_transfer`` pass in both simulators)
=========  ================  =============================================================

Notes and what went unchecked
-----------------------------

The damage scripts take the M7 track grid and the chain link from the
layout, and the reserved stride from ``flow/config.mk``. The final layout
was routed again between an earlier run of these faults and this one, and
the faults followed it (nets ``_0018_`` and ``_0002_`` before, ``_0020_``
and ``_0001_`` now).

The cut chain link is caught by the chain trace, so the shift simulation
behind it is not reached and is not shown failing by this fault.

The R1 patch is caught by ``r2_three_way_refit``, the first case with a
cascade pass. The two ``r1_*`` cases have no cascade and pass with it.

In a copy, ``make check-macros`` reads only the netlists and layouts that
the copy holds: the synthesized netlist (through ``needs``), the files that
the configuration names, and build files under 1 MB. The final netlist
``6_final.v`` and the larger files of the placement build are checked in
the checkout itself but not in the copies.

The release-only faults were shown here from a configuration copy, and a
release run of the full sign-off has not yet planted them.
