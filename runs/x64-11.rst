Run x64-11: the space between stacked macros closed to M1 to M4
===============================================================

What was run
------------

``make x64`` in a separate checkout as run x64-10, with routing
obstructions on M1 to M4 over the 96 nm between the two macros of each
stack, since that space serves only the spacing of their obstructions.

Results
-------

The router left eight M4 spacing markers again: the new M4 obstruction
stood 48 nm from each outer macro's ``rd_out[0]`` pin, as the inner
macro's had. Hold repair took 748 cells (port input 2, scan 180, SRAM 0,
other 566), standard cells were 56,079 and SLVT cells 4,337, above the
bound of 4,300. Overflow after repair was 90 tracks, setup +19.6 ps at SS
and hold +9.8 ps at FF (flow figures), and the advance 25.7 to 40.5 ps
at FF. The obstruction was kept on M1 to M3 alone.
