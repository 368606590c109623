Run x64-7: taps 4 um from their pins
====================================

What was run
------------

``make x64`` as run x64-6, with each SRAM tap placed 4 um from its clock
pins instead of 1 um, in rows of the channel that held no cells.

Results
-------

The inner taps were again legalized beyond the high column (bank 1's at
(163.08, 171.72) um), which showed that the partial blockage, not the
crowding, kept them out. Hold repair took 1,934 cells (port input 464,
scan 218, SRAM 174, other 1,078), the advance was 11.6 to 45.3 ps at FF
and setup +35.2 ps at SS (flow figures). The next run cut the blockage
where the taps go.
