Run recovery-8: the held-request mend in release 1.5's layout, by ECO
=====================================================================

What was run
------------

``make recovery`` at commit f3b7dd4 rebuilt the layout of run recovery-6
from the sources without the mend (DEF md5 d79c18d5, byte for byte) and
carried the mend into it as the flow variant ``held``: ``flow/held/patch.tcl``
and release 1.1's place, route and fill stages, in 43 seconds.
``signoff run signoff/duplicate_removal_recovery.toml --record`` judged it
in 24 minutes and wrote release 1.5's rows of ``runs/signoff.csv``. ``make
-k own-checks OWN_CONFIG=signoff/duplicate_removal_recovery.toml
RECOVERY=1`` ran the project's checks in 11 minutes, and ``make
recovery-held-equivalence`` proved the mended netlist equal to the mended
RTL in 34 seconds.

Key report lines::

    held patch: scan link from request_level to rebuffer1523/A
    held patch: take condition u_csr_bridge._296_ from u_csr_bridge._565_ (AND4x2_ASAP7_75t_L)
    held patch: csr_req gated at D
    held patch: 6 cells added
    eco route: 13 nets touched, 7 of them had wires
    SIGNOFF PASS duplicate_removal_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  faults       10 of 10 items passed
    own-checks: 13 checks passed on build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def

The ECO
-------

The patch finds the nets by structure, so that it serves both releases:
``request_level``'s pins, the gate that makes the take condition, which
selects the held access registers' inputs, and the logic side of the
``csr_req`` and ``csr_ack`` port buffers. It adds:

==============================  ============================================
Cell                            Function
==============================  ============================================
``request_acked``, SDFHx1       the flag, on ``request_level``'s clock leaf,
                                after it on the ``reg_clk`` scan chain
INVx1, OA21x2                   next flag: ``csr_req & (flag | csr_ack)``
AND2x2                          ``csr_req`` into the take condition, gated by
                                the flag
NOR2x1, OA21x2                  ``request_level``'s next value, held low by a
                                core reset while the flag is set
==============================  ============================================

No cell moved, and route repair added none. The seven nets that changed
pins lost their wires and were routed again with the six new ones, without
a router marker. ``make recovery`` compares the two DEFs with
``scripts/compare_routing.py`` (commit 3fa1bed): leaving fill out, the
other 66,004 cell statements, the pins and the special nets are equal,
only the 13 nets of the patch have new wires, and the one clock leaf that
changed gained only the flag's flip-flop. A copy with one cell moved by a
site fails the comparison.

A first attempt
---------------

The first sign-off of the ECO failed on two checks. ``electrical`` found
``csr_req`` driving logic beside its port buffer, since the new OA21 took
the port's net, and the project's faults found no spare groups beside the
ECO's DEF and no netlist in the copies they run in. The patch now taps the
nets behind the input buffer and ahead of the output buffer, the start
stage copies the spare groups, and the macro fault names the netlist that
``check-macros`` reads. The flow's written constraints list the registers
of their day, so the stages read the block's own, which time the new
flip-flop as every other one.

Results
-------

The following table gives the figures of sign-off and the own checks
against run recovery-6.

==========================================  ==================  ==================
Figure                                      Run recovery-6      Run recovery-8
==========================================  ==================  ==================
Setup at SS, func                           +21.7 ps            +21.7 ps
Hold at FF, func and shift                  +8.1 ps             +8.1 ps
Power at TT, standard cells                 53.75, 4.90 mW      53.75, 4.90 mW
Standard cells without spares, area         56,443, 8,046.3     56,449, 8,047.1
SLVT cells                                  3,829               3,829
Hold repair cells                           992                 992
SRAM advance at FF                          29.8 to 37.2 ps     29.8 to 37.2 ps
Leaf slew at TT with the added load         57.0 ps             57.0 ps
Fix sites, worst                            84.4 ps             84.4 ps
Spare reach                                 10.73 um            10.73 um
Overflow after repair (global route)        64 tracks           64 tracks
Chain 15                                    83, inverting       84, non-inverting
Instances, all and without fill             149,771 / 58,220    149,781 / 58,226
==========================================  ==================  ==================

Overflow is that of the layout's own global route, which the ECO's
incremental route does not report anew. The gate-level runs of sign-off
pass the locked bench's ``reset_transfer`` run on the routed netlist. The
signed-off DEF has the md5 3a8c3655, and a clean checkout of commit
6080262 rebuilt it byte for byte (run release-7).
