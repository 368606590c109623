Run checks-1: flow checks that can fail
=======================================

What changed
------------

Four steps of the build could pass over a failure (commit 6f33bb8).

- The final layout's reserved-track step piped ``flow/check_reserved.tcl``
  into ``grep``, so it took grep's exit status. It now writes a log and
  fails on the script's status, then shows the summary line.
- The router's marker counts were piped into ``tail``. They now go to a
  report, and the step fails when the log holds no count.
- ``make signoff`` ran the own checks only where ``make -q own-checks``
  did not return 2. It now runs them after every sign-off run, and fails
  if they fail.
- ``scripts/check_reserved_tracks.py`` passed a layout without routed
  nets with a note, and the own checks fell back to ``3_place.def`` where
  no final layout existed. Both reserved-track checks now fail on a
  layout without routed nets, and the own checks read only the layout
  that the sign-off configuration names, failing without it.

The own checks are now make targets of their own (``check-scan``,
``check-reset``, ``check-vt``, ``check-layout``, ``check-reserved``,
``check-macros``), which the sign-off configuration's faults call. A flow
setting that the recipes read and find empty stops the build, and
``tools/bench.sh`` counts the simulator's exit status in each run's
verdict, where it had only read the log.

Each seen failing
-----------------

The placed database, which has no routed nets::

    check_reserved: 886 of 2658 M7 tracks reserved, 0 signal and 0 supply shapes on them, 0 routed nets
    (exit status 1)

The placed layout of signoff-3::

    check_reserved_tracks: FAIL, .../3_place.def holds no routed signal net

``make -o route signoff SIGNOFF=true FINAL_DEF=build/none.def``::

    own-checks: FAIL, no final layout at build/none.def
    make: *** [Makefile:181: signoff] Error 1

The marker count step on a log without counts gives grep's exit status
1. ``make -n check-scan FLOW_RUN=true``::

    Makefile:255: *** flow setting SCAN_CHAINS is empty.  Stop.

The bench verdict of a log that ends in ``BENCH PASS``, with the exit
status 139 of a crashed simulator::

    FAIL  verilator demo  (/tmp/bench_pass.log, exit status 139)

A wire on a reserved track fails the layout check (run faults-1).

On the routed layout of hold-1 each passes::

    check_reserved: 886 of 2658 M7 tracks reserved, 0 signal and 0 supply shapes on them, 64311 routed nets

Not checked
-----------

The marker count and bench verdict were shown on hand-made logs, not on
a failing router or simulator run.
