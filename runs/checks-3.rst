Run checks-3: the checks of release 1.4 seen failing
====================================================

What was run
------------

Each check that release 1.4 adds or changes was run once on a bad input
and once on a good one. The layout checks were developed on release 1.3's
own layout, which must pass each of them unchanged, and on hand-edited
copies of its DEF and GDS. The testbench's new cases were run against
changed copies of the patched RTL in a scratch folder outside the
repository, with the model comparison of bit 254 turned off so that each
case's own check had to catch the change.

Results
-------

The following table gives each check, the bad input and the line that it
failed with.

=============================  ==================================  ============================================================
Check                          Bad input                           Failure
=============================  ==================================  ============================================================
Digest check                   DEF copy with one character         ``layout_digests: FAIL  DEF ...: sha256 05bd6ba8154d5854,
                               changed                             md5 413ea25b... differ from the recorded ...``
Mask list                      GDS with one filler moved by one    ``layout_digests: FAIL  mask GATE 7/0 changed, ... outside
                               site (``filler_moved.py``)          M1 to M7 and V1 to V6`` (12 layers; M1 listed as allowed)
Rerouted nets                  signal net ``_1067_`` shifted       ``FAIL  rerouted: _1067_ was rerouted but its connections
                                                                   did not change``
Rerouted nets                  clock leaf shifted                  ``FAIL  clock net: clknet_leaf_0_clk was rerouted without
                                                                   gaining a flip-flop clock pin``
Rerouted nets                  filler moved 54 nm in the DEF       ``FAIL  component: FILLER_0_2985: ... -> ... ( 163404 2160 )``
Rerouted nets                  one VDD stripe changed              ``FAIL  special nets: VDD differs from its line 3``
Clock arrival                  table with one value 3 ps later     ``FAIL  clock arrival: gen_lane[0].u_lane.stage1_weights[41]
                                                                   $_DFF_P_/CLK (clk) late arrival moved +3.000 ps, bound 2 ps``
Clock arrival                  release 1.4 with three flip-flops   ``FAIL  clock arrival: u_csr_file.counter[2][1]$_SDFF_PP0_/CLK
                               on one leaf (run truncation-2)      (clk) late arrival moved +5.774 ps, bound 2 ps``
Spare check, used list         used list naming a functional cell  ``FAIL  used list: u_dedup_control.state_reg is not a spare
                                                                   instance of the layout``
Scan check, used list          spare stitched, no used list        ``FAIL  1 flip-flops excluded by name are on the chains,
                                                                   such as spare_b0a_dff0``
Scan check, used list          used list naming a missing cell     ``FAIL  used spare spare_zz_dff0 is not in the layout``
Directed run, ``t_a``          flag set in the other half          ``case t_a_overflow_in_each_half: marker of event 0 of the
                                                                   case has bit 254 = 0, expected 1``
Directed run, ``t_b``          set in both halves                  ``t_b``: event 0 has bit 254 = 1, expected 0
Directed run, ``t_c``          skid register drops bit 254         ``t_c``: event 0 has bit 254 = 0, expected 1
Directed run, ``t_c``          head register drops bit 254         ``t_c``: the marker held at the port has bit 254 = 0
Directed run, ``t_d``          flag never cleared                  ``t_d``: event 2 has bit 254 = 1, expected 0
Directed run, ``t_e``          reset does not clear a flag         ``t_e_reset_mid_event``: event 0 has bit 254 = 1, expected 0
Directed run, whole            ``t1_flag_never_cleared.patch``     ``BENCH FAIL output record differs  expected marker 0400...
                               with the model comparison on        received marker 4400...`` in ``r2_full_seed_refit``
Equivalence                    flag clocked from the head          sign-off ``equiv`` fails (fault
                               register's gated leaf               ``truncation_flag_on_gated_leaf``, run truncation-4)
=============================  ==================================  ============================================================

On the good inputs every check passed: the digest check and the mask list
on release 1.3 (all 47 layers equal, 34 s each), the routing comparison
and the clock arrival of release 1.3 against itself (largest change 0.000
ps at SS and FF), the spare and scan checks on release 1.3 without a used
list (output unchanged), and the testbench on the patched copy (18 of 18
runs in both simulators).

Not seen failing
----------------

Some checks of the new cases were never triggered by any change: the
check that no record carries bit 255 (the model comparison fires first),
the marker count, the ``out_valid`` checks of ``t_c``, the coverage
checks of ``t_b`` that the drain timing reaches every offset, and the
guards of ``t_e``. A set that wins over the reset clear (review finding
J1) is not visible at the ports, because a reset held for several cycles
clears the flag again. The assertion in the patched RTL and equivalence
carry that case.
