Run x64-9: one M4 pitch between the macros of a stack
=====================================================

What was run
------------

``make x64`` in a separate checkout, with the outer macro of each stack
moved out by one M4 pitch (``SRAM_STACK_GAP = 0.048``), so that its
``rd_out[0]`` pin stands 96 nm from the inner macro's obstruction.

Results
-------

The router again left eight M4 spacing markers, now between the two
macros' obstructions themselves, 48 nm apart against the 72 nm that wide
metal needs. Global-route overflow after repair was 113 tracks. The run
was not signed off, and the next one moved the macros two pitches apart.
