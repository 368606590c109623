Run equivalence-1: what the equivalence pass claims
===================================================

What was run
------------

The equivalence check proves the placed netlist, without its scan
outputs, equal to a reference written from the RTL of commit 11ac9b6, with
the eight SRAM macros compared at their pins. Its job lets off four
things, each of which the checker marks as claiming less:

- registers compared free and one way, not paired one to one
- no rule against pulses on clocks and clears, or against crossings
- the reference read as word-level cells, whose controls are not
  examined for their form
- scan enable held low

Each trial dropped one of them from the job and kept the rest, at 4
threads with a wall budget of 1,800 s, in a build folder of its own.
Trials 1 to 7 used a copy of the placed database then in the build,
which was placed from the netlist before commit cd7223c. That commit
changed the RTL only in the reset selects, now kit cells of the same
function.
Trial 8 ran the final job on the placed database of a clean build of
11ac9b6, and trial 9 was ``make equivalence`` on a later placement in the
build, with the placed database marked current (``make -o``) so that no
layout stage could run again. Tools, section 4, names the job's keys.

Trials
------

The following table gives the outcome of each trial. The checker's own
verdict lines, the job's keys and the resources of each trial are kept
in the file named in the last column, under ``tools/logs/equivalence-1/``.
Only exit status 0 is a pass, and status 2 is no answer.

=====  =====================================  ======  ========  =================  ==============================
Trial  Job                                    Status  Wall (s)  Outcome            Excerpt
=====  =====================================  ======  ========  =================  ==============================
1      all four kept                          0       33.3      equivalent         1-base.txt
2      registers paired by name               2       68.2      no answer          2-without-mode.txt
3      pulse and crossing rule on             2       120.8     no answer          3-without-control-rule.txt
4      reference not read as word cells       4       0.8       reference refused  4-without-coarse-cells.txt
5      scan enable free                       1       67.4      differs            5-without-constants.txt
6      rule on, crossings taken best effort   2       115.0     no answer          6-crossings-best-effort.txt
7      final job                              0       35.1      equivalent         7-final-job.txt
8      final job, clean build of 11ac9b6      0       35.2      equivalent         8-final-job-clean-build.txt
9      ``make equivalence``, final job        0       31.9      equivalent         9-make-equivalence.txt
=====  =====================================  ======  ========  =================  ==============================

Diagnosis
---------

Paired registers (trial 2) need names that match in both designs. The
reference is one flat module of word-level cells with generated names,
so no register of the netlist found a partner and the register-port
acknowledge could not be decided.

With the pulse and crossing rule on (trial 3), the checker gives no
answer for a design with more than one clock unless the registers are
paired or the crossings are taken as best effort. The design has two
asynchronous clocks (``clk`` and ``reg_clk``). Taking the crossings as
best effort (trial 6) still left the address flip-flops of the register
bridge without a partner of their own in the reference, so the rule
cannot be met while the registers are free.

The reference holds parameterized word cells, and the checker refused it
at the first of them in under a second (trial 4) when told to read plain
cells.

With scan enable free (trial 5), the placed netlist, whose flip-flops are
scan cells, differs from the RTL at ``csr_rdata[11]`` in the second frame,
with a scan flip-flop of the register bridge among the suspects. This
is the check seen to fail on a bad input. Any status but 0 fails
``make equivalence``.

No combination of drops was tried, because none of the four could be
dropped alone.

Final job
---------

All four settings stay. The final job pins the checker at 4 threads and
sets its wall budget to 600 s, from 8 threads and 3,600 s, and the
reference and the netlist copy are written at 4 threads too. The proof
took 35 s in trials 7 and 8, and ``make equivalence`` took 31.9 s from an
empty folder, 30.7 s of it in the proof.

Not checked
-----------

A pass claims that each power-up of the placed netlist behaves at every
output and SRAM pin as some state of the RTL, in functional mode with
scan enable low and test mode free. It does not pair registers one to
one, nor show that every behaviour of the RTL occurs in the netlist. It
does not look for pulses on clocks and clears or check the crossings
between the two clocks, which the sign-off run's crossing check and
timing cover. Shift mode, the chains and the scan outputs are not
compared, and the scan shift simulation covers the chains. The form of
the reference's clocks, clears and enables is not examined. The
hints from synthesis guide the search only and are not believed.
