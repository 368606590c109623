Run x64-13: a tap for each level, with the space closed to M1 to M3
===================================================================

What was run
------------

``make x64`` in a separate checkout as run x64-11 (a tap for each stack
level), with the obstruction over the space between the stacked macros
on M1 to M3 only.

Results
-------

The router left two end-of-line keep-out markers on M2 at a flip-flop of
the merge unit (``u_merge_unit.adjugate_u[1][37]``), far from the macros,
and the route target, which now stops on any marker, stopped there. The
layout was not finished, and run x64-12's structure went on.
