Run spares-3: the SLVT share over its limit
===========================================

What was run
------------

``make GRADE=900 SPARES=1 route`` with the port buffer of run spares-2,
then the project's threshold check on the routed layout. Two attempts to
give slack back through the flow's own power recovery followed. The run
decided the threshold recovery step of release 1.3.

Findings
--------

One buffer on scan_out[3] after the tree moved the SLVT share by more
than a point::

    check_vt_share: ok, SLVT 31.8% of standard cells, limit 32%
    check_vt_share: FAIL, SLVT 32.8% of standard cells without spares, limit 32%

The spares do not disturb placement: the detailed placer moved cells by
0.7 um on average and 42.1 um at most in both releases, and the legalized
wire length differs by 0.16%. Timing repair starts from nearly the same
state (WNS -97.1 ps over 92 endpoints against -98.3 ps over 97 in release
1.2) and then takes a different course, which decides the share. Over the
runs of this release it came out between 30.1% and 31.8% with the spares,
against 25.8% in release 1.2. Most of the difference is in the merge unit,
where 9,448 of 14,529 cells were SLVT against 7,419 of 14,701.

The repair command's power recovery did not help. With a 60 ps margin it
counted every end under 60 ps as a miss and repaired setup instead, and
with a 20 ps margin, the fix-site units held, it took every change back::

    [INFO RSZ-9930] The repair is taken back (WNS 23.786, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

It weighs area, which a change of threshold does not save. Release 1.3
therefore recovers thresholds with a step of its own after the tree
(``flow/spares/recover_vt.tcl``). Each combinational SLVT cell outside
the clock network, with at least 60 ps of setup slack on every path
through it and through the drivers of its inputs, goes to its LVT twin,
in order of falling slack. A swap that leaves any of those paths under
60 ps is taken back. Flip-flops and dont_touch cells are left alone.

Result
------

On the next layout the step put 5,766 of 8,497 candidates back to LVT and
kept 2,731 in 30 s. The SLVT share fell to 24.5% with the spares and
25.2% without them (run spares-4), and the router's setup at SS rose from
+20.0 to +32.7 ps.
