Run checks-5: release 1.6's own checks and proofs seen failing
==============================================================

Each check, bench and proof that release 1.6 adds was run once on an
input that must fail it. Bad inputs were made in build folders and are
not part of the repository, except the wrapper fault, which sign-off
plants (``tests/faults/x64_write_bits_swapped.patch``). The following
table gives the input and the result.

===============================  ====================================  ==================================================
Check                            Bad input                             Result
===============================  ====================================  ==================================================
``check-census``                 a DEF with one macro renamed          ``check_macro_census: FAIL``, naming
                                 ``fakeram_256x128``                   ``u_bank2.u_sram_low.u_macro_hi``
``check-census``                 a netlist with one macro removed;     FAIL (15 of 16); FAIL; FAIL
                                 a DEF without COMPONENTS; a missing
                                 file
``check-layout`` (stacks)        a 2 um gap in a stack, a macro        FAIL for each
                                 mirrored, lo and hi swapped, a stack
                                 off the tracks or off release 1.5's
                                 corner, a stack through the core's
                                 edge, a 256x128 master
``check-spares`` (stacks)        b0w0 and b0w1 swapped; b2w1           FAIL (not beside their pins); FAIL (3 groups,
                                 removed; old two-group names          needs 4); FAIL
``check-recovery`` (bounds of    release 1.5's layout with an SLVT     ``FAIL`` (3,829 SLVT cells, at most 3,000)
a derivative)                    bound of 3,000
route target                     run x64-1's route log (8 markers)     ``route: FAIL, the router left violations``
``x64-slot``                     a DEF cut off inside its nets         ``slot_def: FAIL``
``x64-unit-bench``               the wrapper with the write-data       0 passed, 11,789 failed, both simulators
                                 halves swapped
``x64-unit-bench``               a write passed straight to the read   12, 183, 4,006 and 3,782 checks failed, both
                                 data; read data not held; a two-      simulators
                                 cycle read; one address bit of one
                                 macro inverted
locked bench                     ``x64_write_bits_swapped``            all 18 runs fail (``BENCH FAIL output record
                                                                       differs``)
``x64-rtl-equivalence``          one bit of a constant in              not equivalent, both ways
                                 ``csr_file.sv``; ``chip_enable``
                                 driven from ``write_enable``
``x64-rtl-equivalence``          an extra port on the wrapper          the port check fails; the proof gives no answer
                                                                       (exit 2), which fails the target
``x64-wrapper-equivalence``      write halves swapped; a model that    not equivalent in each
                                 returns the written word
===============================  ====================================  ==================================================

Weakness found: a wrapper that swaps both the write and the read halves
passes the proof on the macro models (each macro then holds the other's
bits, and the outputs agree) and fails only the proof with the macros cut
at their pins and the unit bench's placement check. Removing a channel
group left no functional cell beyond 11 um in release 1.6's layout, so
only the four-group rule of the spare check finds it.

Every changed script gave byte-identical output and exit codes on the
layouts of releases 1.0 to 1.5 before and after the change, in 21 cases.
