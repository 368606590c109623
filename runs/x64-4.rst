Run x64-4: one tap a level, with the sized write gates
======================================================

What was run
------------

``make x64`` with one SRAM tap for each bank and stack level (run x64-2),
the store write gates sized to ICGx4 and the address and enable
registers in the channels (run x64-3).

Results
-------

The following table gives the figures against runs x64-2 and x64-3.

==============================  ==============  ==============  ==============
Figure                          x64-2           x64-3           x64-4
==============================  ==============  ==============  ==============
Setup at SS, flow               +27.0 ps        +11.1 ps        +17.0 ps
Hold at FF, flow                +9.6 ps         +9.6 ps         +9.1 ps
Hold repair cells               1,961           1,652           1,429
Port input, scan, SRAM, other   6, 187, 40,     399, 182, 354,  8, 215, 209,
                                1,728           717             997
SRAM advance at FF, flow        22.1 to 53.2    -12.9 to 30.0   1.8 to 41.7
                                ps              ps              ps
Overflow after repair           75 tracks       74 tracks       77 tracks
==============================  ==============  ==============  ==============

The taps reached their aims within 2.2 ps, except bank 2's outer one
(10.3 ps), but the inner taps lost up to 27 ps by the end of repair:
legalization after tuning moved them out of the crowded rows at the joint
of each stack. The lanes' stage-2 registers took 585 hold cells (320 and
265), and bank 0's write registers 80.
